# ===========================================================================
# taps.tcl : top tap and end cells in the spine
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_3_scan_swap.odb
read_sdc $::env(FLOW_SDC)

# Rows are cut back by the slice halos, which leaves rows in the spine only.
# A 25 um tap pitch keeps every cell within 30 um of a tap along its row.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       25 \
  -halo_width_x   $slice_halo_x \
  -halo_width_y   $slice_halo_y

write_db $build_dir/2_4_taps.odb
