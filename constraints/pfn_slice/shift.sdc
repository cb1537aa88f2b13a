# ===========================================================================
# shift.sdc : pfn_slice constraints in scan shift at 200 MHz
# ===========================================================================

set here [file dirname [info script]]

set clk_period 5000.0

source [file join $here clocks.sdc]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# The slice's reset comes from its edge register, which is on a chain, so
# scan_mode has no load inside the slice. scan_en stays free and is timed
# as an input, so both shift and capture paths are checked.
set_case_analysis 1 [get_ports scan_mode]

source [file join $here ports.sdc]
