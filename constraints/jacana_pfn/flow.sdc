# ===========================================================================
# flow.sdc : jacana_pfn constraints for synthesis and placement
# ===========================================================================

# The functional clocks and budgets, with scan_en and scan_mode left free,
# so the flow also times and repairs the shift and bypass paths. Sign-off
# holds them by case analysis in each mode.

set here [file dirname [info script]]

set clk_period   714.0
set point_share  0.40
set canvas_share 0.65

source [file join $here clocks.sdc]
source [file join $here ports.sdc]
source [file join $here async.sdc]

# ---------------------------------------------------------------------------
# Test mode select
# ---------------------------------------------------------------------------

# scan_mode is set before a test starts and held through it, and every
# sign-off mode holds it by case analysis. Its own paths, which reach the
# stream ports through the reset bypass, are therefore not timed here.
set_false_path -from [get_ports scan_mode]
