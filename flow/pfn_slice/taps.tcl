# ===========================================================================
# taps.tcl : slice tap and end cells
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_3_scan_swap.odb
read_sdc $::env(FLOW_SDC)

# Every cell must lie within 30 um of a tap along both of its wells. Rows are
# cut at the SRAM halos, and no row piece beside an SRAM is left under 14 um,
# since every SRAM stands flush with an edge or another SRAM.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       25 \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

write_db $build_dir/2_4_taps.odb
