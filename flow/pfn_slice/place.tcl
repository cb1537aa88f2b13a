# ===========================================================================
# place.tcl : slice repair, detailed placement and placed views
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/report_paths.tcl

read_db $build_dir/4_3_spares.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so the level's edge
# timing does not depend on the logic behind the port.
buffer_ports -inputs -outputs

# Builds the buffer tree of scan_en (one load on every scan flop) and mends
# the long scan wires between bands along with slew and load limits.
estimate_parasitics -placement
repair_design

# Timing-driven placement sizes cells only twice, and synthesis left the
# sizing of its late paths to the layout. One setup repair before
# legalization takes that up, so the paths still late after it are the
# ones to shorten in the RTL.
repair_timing -setup

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and views
# ---------------------------------------------------------------------------

file mkdir $build_dir/reports
estimate_parasitics -placement
report_paths $build_dir/reports/place_paths.txt 30
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/reports/place_checks.txt
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/5_place.odb
write_def $build_dir/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/placed.v
