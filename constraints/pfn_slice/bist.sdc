# ===========================================================================
# bist.sdc : pfn_slice constraints in memory BIST at speed
# ===========================================================================

set here [file dirname [info script]]

set clk_period 714.0

source [file join $here clocks.sdc]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Scan shift and scan test mode are off in memory BIST, so the reset
# comes through its edge register and the clock gates work as in the field.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $here ports.sdc]
