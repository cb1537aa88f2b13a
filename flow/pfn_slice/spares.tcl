# ===========================================================================
# spares.tcl : slice spare cell groups after global placement
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/spare_cells.tcl

read_db $build_dir/4_2_scan_stitch.odb

# 66 groups of eight cells, about 1% of the slice's cells, one in each
# window of a 12 x 7 grid that holds rows between the SRAMs
set spare_columns 12
set spare_rows    7
set sites [spare_sites $spare_columns $spare_rows $macro_halo]
place_spare_groups $sites clk

write_db $build_dir/4_3_spares.odb
