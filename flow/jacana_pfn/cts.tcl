# ===========================================================================
# cts.tcl : top clock trees balanced against the slices, and repair
# ===========================================================================

source flow/jacana_pfn/settings.tcl
read_db $build_dir/5_place.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_top_wire_rc
relax_scan_paths 0

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The slices' views carry their own insertion delay, so the trunk reaches
# each slice's clock pin that much ahead of the top's registers, and the
# spine's registers meet the slices' edge registers in step. tck gets a
# small tree of its own.
source tools/hooks/clock_tree.tcl

# ---------------------------------------------------------------------------
# Repair on the built trees
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_scan_paths 0

estimate_parasitics -placement
report_tree_arrivals $build_dir/reports/cts_clock.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_tree_arrivals $build_dir/reports/cts_clock_repaired.txt
report_paths $build_dir/reports/cts_paths.txt 30
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/6_cts.odb
