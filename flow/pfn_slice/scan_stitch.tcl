# ===========================================================================
# scan_stitch.tcl : slice stage that stitches the scan chains
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/4_1_global.odb
read_sdc $::env(FLOW_SDC)

source flow/common/scan_stitch.tcl

write_db $build_dir/4_2_scan_stitch.odb
