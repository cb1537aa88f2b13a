# ===========================================================================
# abstract.tcl : slice abstract LEF for the top
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

# The routed database before the ECO gives the view that the top is built
# against (VIEW_DB routed), the final one the view of the hand-off (final)
set view_dir $::env(VIEW_DIR)
read_db $build_dir/$::env(VIEW_DB).odb

# The slice uses every layer up to M6 over its whole area, so the abstract
# blocks those layers over the inside. Within 2 um of the edge it keeps the
# real shapes, unbloated, since a top wire that ends on a pin needs room for
# its end beyond the pin, which a solid or grown blockage would short.
#
# Those real shapes include the slice's own wire on each pin, which the top's
# wire lands on: scripts/abstract_pins.py moves that metal from the
# obstructions into the pins, so that the top's design-rule check reads it
# as the pin's net and not as an obstruction at the end of the top's wire.
file mkdir $view_dir
write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $view_dir/$design.raw.lef
puts [exec python3 scripts/abstract_pins.py $view_dir/$design.raw.lef $view_dir/$design.lef]
