# ===========================================================================
# func.sdc : jacana_pfn constraints in functional mode
# ===========================================================================

set here [file dirname [info script]]

set clk_period   714.0
set point_share  0.40
set canvas_share 0.65

source [file join $here clocks.sdc]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Scan shift and scan test mode are off in functional operation, so the
# reset synchronisers and the clock gates work as in the field.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $here ports.sdc]
source [file join $here async.sdc]
