# ===========================================================================
# floorplan.tcl : top outline from the slice size and cell area
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Sizes from the netlist
# ---------------------------------------------------------------------------

set slice_master [$db findMaster pfn_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Cell area counts every DFFHQN at the size of its SDFH twin, since the swap
# comes after the floorplan.
set cell_area 0.0
set slices    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr slices
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$slices != $slice_count} {
  error "floorplan: the netlist holds $slices blocks, the plan $slice_count slices"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Width: four slice columns side by side, a channel of at least two halos
# between columns and one halo at each end. Channels are too narrow for
# rows, so they stay free for the wires from the south-edge ports.
#
# Height: two slice rows and the spine between them, with a halo at the north
# and south edges. The spine (inside its two halos) is the larger of
#   cells  The egress FIFO, the output slots and the last spine stage sit in
#          the east column's stretch of the spine, next to the canvas pins
#          (250 ps inside). They are about half the top's cell area, which
#          grows by about 15 % with taps, repair and the clock tree; at 61 %
#          density there this gives the spine's height, which the die-area
#          goal of 334,430 um2 holds to 208 rows.
#   wires  About 700 wires run east-west past every column (the 512-bit
#          readout word, the 141-bit dispatch bus, the read request and the
#          slices' returns), on M4 and M6 at half of their 36.5 tracks a
#          micron.
#
# Columns repeat on a 0.576 um step, common to the M3, M5 and M7 tracks, so
# the slices' south-edge pins stay on the top's tracks in R0 and MX alike.
# Heights are whole 0.27 um rows.
set x_step        0.576
set row_height    0.27
set column_pitch  [expr {$x_step * ceil(($slice_width + 2 * $slice_halo_x) / $x_step)}]

set spine_cells   [expr {0.5 * $cell_area * 1.15 / (0.61 * $column_pitch)}]
set spine_wires   [expr {700 / (0.5 * (1 / 0.048 + 1 / 0.064))}]
set spine_rows    [expr {int(ceil((max($spine_cells, $spine_wires) + 2 * $slice_halo_y) / $row_height))}]
set spine_height  [expr {$spine_rows * $row_height}]

set die_width  [expr {4 * $column_pitch}]
set die_height [expr {$row_height * ceil((2 * $slice_height + 2 * $slice_halo_y) / $row_height) + $spine_height}]

puts [format "floorplan: slice %.3f x %.3f um, top cells %.0f um2 with scan flops" \
  $slice_width $slice_height $cell_area]
puts [format "floorplan: spine %.2f um (cells %.1f, wires %.1f), outline %.3f x %.3f um" \
  $spine_height $spine_cells $spine_wires $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/2_1_floorplan.odb
