# ===========================================================================
# write_gds.tcl : GDS of the final database with the cells' layouts
# ===========================================================================

# The SRAM macros have no layout in the platform and stay empty cells. The
# cells are kept as instances, with the platform's layer map.
set gds_cells [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
if {[info exists block_gds]} {
  lappend gds_cells $block_gds
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $gds_cells -allow_empty {fakeram.*} \
  $build_dir/final.gds
