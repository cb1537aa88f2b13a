# ===========================================================================
# scan_swap.tcl : slice stage that swaps flops for scan flops
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_2_macros.odb
read_sdc $::env(FLOW_SDC)

source flow/common/scan_swap.tcl

write_db $build_dir/2_3_scan_swap.odb
