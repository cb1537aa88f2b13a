# ===========================================================================
# finish.tcl : slice repair on extracted wires, fill and final views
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
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_paths $build_dir/reports/final_paths.txt 30
report_tree_arrivals $build_dir/reports/final_clock.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# One line a figure, for the routed-slack check
set summary [open $build_dir/reports/final_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set markers [open $build_dir/reports/final_drc.rpt]
puts $summary "router_violations [regexp -all -line {^violation type} [read $markers]]"
close $markers
close $summary

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $build_dir/final.v
source tools/hooks/write_gds.tcl
