# ===========================================================================
# report_func.tcl : placed slice timing in functional mode
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/report_paths.tcl

read_db $build_dir/5_place.odb
read_sdc constraints/pfn_slice/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
report_paths $build_dir/reports/place_func_paths.txt 30

# Paths from the registers and the data inputs, without rst_n, which
# reaches only its edge register
set starts [concat [all_registers -clock_pins] [get_ports -quiet {dp_* rd_req_* bist_start}]]
report_paths $build_dir/reports/place_func_paths_no_reset.txt 30 $starts
