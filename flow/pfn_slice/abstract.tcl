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
#
# Those real shapes include the slice's own wire on each pin, which the top's
# wire lands on: scripts/abstract_pins.py moves that metal from the
# obstructions into the pins, so that the top's design-rule check reads it
# as the pin's net and not as an obstruction at the end of the top's wire.
write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $build_dir/$design.raw.lef
puts [exec python3 scripts/abstract_pins.py $build_dir/$design.raw.lef $build_dir/$design.lef]
