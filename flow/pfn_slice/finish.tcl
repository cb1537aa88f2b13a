# ===========================================================================
# finish.tcl : slice repair on extracted wires, fill and routed database
# ===========================================================================

source flow/pfn_slice/settings.tcl
read_db $build_dir/7_2_route.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_scan_paths
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

source tools/hooks/routed_repair.tcl

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/routed_drc.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef

report_paths $build_dir/reports/routed_paths.txt 30
report_tree_arrivals $build_dir/reports/routed_clock.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ---------------------------------------------------------------------------
# Routed database
# ---------------------------------------------------------------------------

# The views that the top is built against come from here, and the ECO stage
# makes the final layout from it.
write_db $build_dir/routed.odb
