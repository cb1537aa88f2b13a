# ===========================================================================
# bist.sdc : jacana_pfn constraints in memory BIST at speed
# ===========================================================================

set here [file dirname [info script]]

set clk_period   714.0
set point_share  0.40
set canvas_share 0.65

source [file join $here clocks.sdc]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Scan shift and scan test mode are off in memory BIST, so the
# reset synchronisers and the clock gates work as in the field.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $here ports.sdc]
source [file join $here async.sdc]

# ---------------------------------------------------------------------------
# Slice scan inputs
# ---------------------------------------------------------------------------

# With scan_en held at 0, which the top passes to every slice unchanged and
# the testbench asserts in every run of this mode, a slice's scan inputs
# reach only the scan data pins of scan flip-flops whose select is off. The
# slice's own sign-off leaves them untimed in this mode by that case
# analysis, but its timing view cannot carry the case, so their setup is
# cut here. Scan shift times them, and their hold stays.
set_false_path -setup -through [get_pins u_slice_*/scan_in*]
