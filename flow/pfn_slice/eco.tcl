# ===========================================================================
# eco.tcl : slice ECO on the routed database, and the final layout
# ===========================================================================

source flow/pfn_slice/settings.tcl
read_db $build_dir/routed.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_scan_paths
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Scan hold buffers
# ---------------------------------------------------------------------------

# The scan hops keep hold buffers that extracted wires no longer need (see
# flow/common/eco.tcl). They come out, or shrink, where hold keeps this aim,
# 4 ps above the project's 8 ps for the difference between this extraction
# and sign-off's, and the changed nets are routed again. No cell on a path
# through the slice's ports changes, so the top is placed and routed against
# the views of the routed database before this stage.
set scan_hold_aim       12
set scan_hold_cells     {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_hold_long_cell HB4xp67_ASAP7_75t_R

remove_fillers
extract_parasitics -ext_model_file $rules -for_timing
global_route -start_incremental
set removed [remove_scan_hold_buffers $scan_hold_aim]
puts "eco: removed [llength $removed] scan hold buffers"
set changed [shrink_scan_hold_chains $scan_hold_aim $scan_hold_cells $scan_hold_long_cell]
puts "eco: changed $changed scan hold cells"
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -verbose 1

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
# Final layout
# ---------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $build_dir/final.v
source tools/hooks/write_gds.tcl
