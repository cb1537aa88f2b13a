# ===========================================================================
# global_place.tcl : first timing-driven global placement of the top
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/3_2_pins.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# cv_tready and the canvas flags have 250 ps between the pins and their
# registers, but the flags' registers, the 18 registers that capture
# cv_tready and the east reset synchroniser are also drawn towards the
# egress control and rst_n, which left them up to 150 um west of the pins.
# For the global placement they are held in a small box at the pins, so
# that one buffer drives every capture register of cv_tready. The placer
# keeps every other cell out of such a box, so it is kept small and is
# taken away once the cells stand in it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set east  [[$block getCoreArea] xMax]
set middle [expr {([[[$block findInst u_slice_1] getBBox] yMax] + [[[$block findInst u_slice_0] getBBox] yMin]) / 2}]
set box_width  8.0
set box_height 40.0

set port_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_egress\\?/(ready_q|ready_lane_q|ready_port_q|valid_q|first_q|last_q|full_q|out_sel_q)(\\?\[|\$)} [$inst getName]] ||
      [regexp {^u_reset_sync_east\\?/} [$inst getName]]} {
    lappend port_cells $inst
  }
}
foreach port {cv_tvalid cv_tuser cv_tlast} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend port_cells [$iterm getInst]
    }
  }
}
set port_cells [lsort -unique $port_cells]
if {[llength $port_cells] != 36} {
  error "[llength $port_cells] canvas port cells found, not 36"
}

set region [odb::dbRegion_create $block canvas_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$east - int($box_width * $dbu)}] [expr {$middle - int($box_height * $dbu / 2)}] \
  $east [expr {$middle + int($box_height * $dbu / 2)}]
set group [odb::dbGroup_create $region canvas_ports]
foreach inst $port_cells {
  $group addInst $inst
}

# The spine's rows are about a quarter full. A target of 0.6 keeps the cells
# close to the slice pin faces and the stream ports they serve, and leaves
# room for repair buffers. Global routing runs over the adjusted capacity
# where the ingress buffers and the egress sit densest, so the placement
# also spreads cells where the routing estimate runs short.
global_placement -timing_driven -routability_driven -virtual_cts -density 0.6

foreach inst $port_cells {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

write_db $build_dir/4_1_global.odb
