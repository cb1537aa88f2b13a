# ===========================================================================
# route.tcl : top global route, repair and detailed route
# ===========================================================================

source flow/jacana_pfn/settings.tcl
read_db $build_dir/6_cts.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl
source flow/common/port_references.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths
set_routing_layers -signal $signal_layers -clock $clock_layers
set_top_wire_rc
file mkdir $build_dir/reports

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# M2 and M3 carry the cells' pin access, so they keep more room back than
# the layers above.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-$top_layer 0.15

global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# The port budgets' reference register is picked again on the routed
# estimate of the wires (see cts.tcl)
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths
reference_top_ports
estimate_parasitics -global_routing
report_paths $build_dir/reports/grt_paths.txt 30

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_paths $build_dir/reports/grt_repaired_paths.txt 30
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/7_1_global_route.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $build_dir/reports/route_drc.rpt \
  -verbose 1

global_connect
write_db $build_dir/7_2_route.odb
