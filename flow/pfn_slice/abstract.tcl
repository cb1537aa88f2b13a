# ===========================================================================
# abstract.tcl : slice abstract LEF for the top
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/5_place.odb

# The slice uses every layer up to M6 over its whole area, so the abstract
# blocks those layers outright and keeps only the pins and M6 straps open.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
