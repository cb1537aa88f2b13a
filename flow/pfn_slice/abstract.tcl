# ===========================================================================
# abstract.tcl : slice abstract LEF for the top
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/final.odb

# The slice uses every layer up to M6 over its whole area, so the abstract
# blocks those layers over the inside. Within 2 um of the edge it keeps the
# real shapes, unbloated, since a top wire that ends on a pin needs room for
# its end beyond the pin, which a solid or grown blockage would short.
write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $build_dir/$design.lef
