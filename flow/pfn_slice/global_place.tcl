# ===========================================================================
# global_place.tcl : first timing-driven global placement of the slice
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/3_2_pins.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The cells fill about 40% of the rows left between the SRAMs. A target of
# 0.6 keeps them near their nets and leaves room for repair buffers.
global_placement -timing_driven -virtual_cts -density 0.6

write_db $build_dir/4_1_global.odb
