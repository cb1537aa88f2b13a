# ===========================================================================
# floorplan.tcl : slice outline, rows, tracks and routing layers
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc $::env(FLOW_SDC)

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The height holds one column of three 64x256 SRAMs (3 x 46.8 um) over a
# 15.12 um strip for the registers at the south pins: 155.52 um, which is
# 576 rows of 0.27 um and a whole number of 0.048 um M4 tracks.
#
# The width follows from the area at 62% utilization:
#   SRAMs      7 x 33.25 x 46.8 + 2 x 16.72 x 42.0        = 12,297 um2
#   cells      synthesized area, plus the scan swap of every DFFHQN to its
#              SDFH twin (counted exactly below), plus 10% for what the
#              layout adds: port buffers and the clock tree 3.5%, hold and
#              repair buffers 5%, tap cells 1.5%
#   core       (SRAMs + cells) / 0.62, over the fixed height
# and is rounded up to the 0.432 um step that suits both the 0.054 um site
# and the 0.048 um M5 track, so pins on the south edge sit on tracks. The
# allowance is 10% because the routed slice holds about 10.9% more cell area
# than its scan netlist. An allowance of 4.5% gives 63.0%, over the 62.5%
# bound.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set macro_area 0.0
set cell_area  0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

set placed_area [expr {$macro_area + ($cell_area + $scan_area) + 0.10 * $cell_area}]
set core_area   [expr {$placed_area / $target_utilization}]
set step        0.432
set core_width  [expr {$step * ceil($core_area / $core_height / $step)}]

puts [format "outline: SRAMs %.0f um2, cells %.0f um2, scan swap %.0f um2" $macro_area $cell_area $scan_area]
puts [format "outline: %.3f x %.3f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]

# The die is the core: the slice abuts its neighbours at the top level, and
# the straps run to the edge to serve as supply pins.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/2_1_floorplan.odb
