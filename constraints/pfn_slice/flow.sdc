# ===========================================================================
# flow.sdc : pfn_slice constraints for synthesis and placement
# ===========================================================================

# The functional clock and budgets, with scan_en and scan_mode left free,
# so the flow also times and repairs the shift paths. Sign-off holds them
# by case analysis in each mode. rst_n reaches only its edge register in
# every mode, so the timing views give it one register's setup.

set here [file dirname [info script]]

set clk_period 714.0

source [file join $here clocks.sdc]
source [file join $here ports.sdc]

# ---------------------------------------------------------------------------
# Test mode select
# ---------------------------------------------------------------------------

# scan_mode is set before a test starts and held through it, and every
# sign-off mode holds it by case analysis, so its own paths are not timed.
set_false_path -from [get_ports scan_mode]
