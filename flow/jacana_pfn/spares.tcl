# ===========================================================================
# spares.tcl : top spare cell groups after global placement
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl
source flow/common/spare_cells.tcl

read_db $build_dir/4_2_scan_stitch.odb

# 72 groups of eight cells, about 1% of the top's cells, in three lines
# along the spine: the windows of a 24 x 3 grid over the core, each moved
# to the free point nearest its centre, which for the outer windows lies at
# the spine's edge beside the slices
set spare_columns 24
set spare_rows    3
set sites [spare_sites $spare_columns $spare_rows $slice_halo_x]
place_spare_groups $sites clk

write_db $build_dir/4_3_spares.odb
