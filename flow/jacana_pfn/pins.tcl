# ===========================================================================
# pins.tcl : top pins on the west, east and south edges
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/3_1_pdn.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]

# The spine's stretch of an edge lies between the south and north slice rows
set spine_low  [expr {double([[[$block findInst u_slice_1] getBBox] yMax]) / $dbu}]
set spine_high [expr {double([[[$block findInst u_slice_0] getBBox] yMin]) / $dbu}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Point stream in on the west edge and canvas stream out on the east edge,
# each packed around the middle of the spine, so its first and last
# registers sit together next to the pins. At one track apart M4 and M6 give
# 36.5 pins a micron: the 515 canvas pins need 14 um and the 131 point pins
# 4 um, and the stretches below leave room for the straps. Clock and reset
# take the middle channel of the south edge, between slices 3 and 5, with
# the TAP and the scan controls beside them. Each column's scan chain ports
# (its two slices' and one of the top's four chains, which is stitched in
# that column's quarter of the spine) lie below that column, so no chain end
# runs far along the edge. All south ports reach the spine over the south
# slices on M7.
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
set canvas_span  24.0
set point_span   8.0

set edges [list \
  [ports {^pt_}]                  [format "left:%.3f-%.3f" \
                                    [expr {$spine_middle - $point_span / 2}] [expr {$spine_middle + $point_span / 2}]] \
  [ports {^cv_}]                  [format "right:%.3f-%.3f" \
                                    [expr {$spine_middle - $canvas_span / 2}] [expr {$spine_middle + $canvas_span / 2}]] \
  [ports {^(clk|rst_n)$}]         [format "bottom:%.3f-%.3f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]] \
  [ports {^(tap_|scan_en|scan_mode)}] \
                                  [format "bottom:%.3f-%.3f" [expr {$middle - 30.0}] [expr {$middle + 30.0}]]]

for {set column 0} {$column < 4} {incr column} {
  set chains [list [expr {$scan_first_chain + $column}]]
  for {set chain [expr {8 * $column}]} {$chain < 8 * $column + 8} {incr chain} {
    lappend chains $chain
  }
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set box [[$block findInst u_slice_[expr {2 * $column + 1}]] getBBox]
  lappend edges $names [format "bottom:%.3f-%.3f" \
    [expr {double([$box xMin]) / $dbu + 10.0}] [expr {double([$box xMax]) / $dbu - 10.0}]]
}

set placed 0
foreach {names region} $edges {
  set_io_pin_constraint -pin_names $names -region $region
  incr placed [llength $names]
}
if {$placed != [llength [ports .]]} {
  error "pins: $placed of [llength [ports .]] ports have a place on the edge"
}

# Pins come after the grid, so the pin placer sees the straps
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

write_db $build_dir/3_2_pins.odb
