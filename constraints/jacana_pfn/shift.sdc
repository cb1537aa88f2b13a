# ===========================================================================
# shift.sdc : jacana_pfn constraints in scan shift at 200 MHz
# ===========================================================================

set here [file dirname [info script]]

set clk_period   5000.0
set point_share  0.50
set canvas_share 0.50

source [file join $here clocks.sdc]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Scan test mode bypasses the reset synchronisers. scan_en stays free and is
# timed as an input, so both shift and capture paths are checked.
set_case_analysis 1 [get_ports scan_mode]

source [file join $here ports.sdc]
source [file join $here async.sdc]
