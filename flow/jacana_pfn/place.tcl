# ===========================================================================
# place.tcl : top repair, detailed placement and placed views
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl
source flow/common/report_paths.tcl

read_db $build_dir/4_3_spares.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_top_wire_rc

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so the level's edge
# timing does not depend on the logic behind the port.
buffer_ports -inputs -outputs

# Builds the buffer tree of scan_en and mends slew and load limits on the
# long spine nets.
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Repair buffers join the supplies, and every cell and slice must then reach
# the grid (M8 and M9 get the extraction rules' resistance for the check)
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

file mkdir $build_dir/reports
estimate_parasitics -placement
report_paths $build_dir/reports/place_paths.txt 40

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/reports/place_checks.txt
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/5_place.odb
write_def $build_dir/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/placed.v
