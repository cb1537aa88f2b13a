# ===========================================================================
# global_place.tcl : first timing-driven global placement of the top
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/3_2_pins.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The spine's rows are about a quarter full. A target of 0.6 keeps the cells
# close to the slice pin faces and the stream ports they serve, and leaves
# room for repair buffers. Global routing runs over the adjusted capacity
# where the ingress buffers and the egress sit densest, so the placement
# also spreads cells where the routing estimate runs short.
global_placement -timing_driven -routability_driven -virtual_cts -density 0.6

write_db $build_dir/4_1_global.odb
