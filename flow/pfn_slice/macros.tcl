# ===========================================================================
# macros.tcl : slice SRAM placement and halos
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_1_floorplan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core_width  [expr {double([$die xMax]) / $dbu}]
set core_height [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# SRAMs by master and role
# ---------------------------------------------------------------------------

# Channels 0 to 31 go west and 32 to 63 east. Every SRAM has its pins on its
# left edge (M4), so the west column is mirrored (MY) to face east.
#   role          master            instance name                     x       orientation
set roles {
  queue_lo      fakeram7_64x256   {u_row_queue.u_low}               west    MY
  tile0_lo      fakeram7_64x256   {u_tile_buffer.g_bank\W+0\W+u_low}  west    MY
  tile1_lo      fakeram7_64x256   {u_tile_buffer.g_bank\W+1\W+u_low}  west    MY
  queue_hi      fakeram7_64x256   {u_row_queue.u_high}              east    R0
  tile0_hi      fakeram7_64x256   {u_tile_buffer.g_bank\W+0\W+u_high} east    R0
  tile1_hi      fakeram7_64x256   {u_tile_buffer.g_bank\W+1\W+u_high} east    R0
  weight        fakeram7_64x256   {u_mac_array.u_weight}            centre  R0
  point0        fakeram_256x64    {u_point_buffer.u_point0}         left    R0
  point1        fakeram_256x64    {u_point_buffer.u_point1}         right   MY
}

set found [dict create]
foreach {role master_name pattern column orient} $roles {
  set hits {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend hits $inst
    }
  }
  if {[llength $hits] != 1} {
    error "macros: $role matches [llength $hits] instances of $master_name by '$pattern'"
  }
  dict set found $role [lindex $hits 0]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [dict size $found]} {
  error "macros: the netlist has $macro_count macros, the plan places [dict size $found]"
}

# ---------------------------------------------------------------------------
# Positions
# ---------------------------------------------------------------------------

# Each column stands flush with the north edge. Its SRAMs stand 0.96 um
# apart, since the router cannot reach a pin at the joint of two abutting
# SRAMs without touching the other's obstruction. The y values are whole M4 tracks
# (0.048 um), so the SRAM pins line up with the routing grid. The weight SRAM
# sits in the middle of the north edge above the MAC array. The two point
# SRAMs stand back to back in the middle, on the strip above the dispatch
# pins, each pin face about 50 um from the column that it faces.
set tall_height  46.8
set stack_gap    0.96
set tall_width   33.25
set short_width  16.72
set strip        [expr {$core_height - 3 * $tall_height - 2 * $stack_gap}]
set site         0.054
set middle       [expr {$site * round($core_width / 2 / $site)}]

set rows {queue_lo 0 tile0_lo 1 tile1_lo 2 queue_hi 0 tile0_hi 1 tile1_hi 2}
foreach {role master_name pattern column orient} $roles {
  set inst [dict get $found $role]
  switch $column {
    west   { set x 0.0 }
    east   { set x [expr {$core_width - $tall_width}] }
    centre { set x [expr {$site * round(($core_width - $tall_width) / 2 / $site)}] }
    left   { set x [expr {$middle - $short_width}] }
    right  { set x $middle }
  }
  if {[dict exists $rows $role]} {
    set row [dict get $rows $role]
    set y [expr {$core_height - ($row + 1) * $tall_height - $row * $stack_gap}]
  } elseif {$role eq "weight"} {
    set y [expr {$core_height - $tall_height}]
  } else {
    set y $strip
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-9s %-40s %8.3f %8.3f %s" $role [$inst getName] $x $y $orient]
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

# Every SRAM keeps a halo of 8 rows (2.16 um) free of cells, so its pins can
# be reached from M3 and M5 without cells beneath the first vias. No
# placement blockage is needed, since every SRAM stands flush with an edge or
# with another SRAM and leaves no narrow channel for the placer to fill.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [dict values $found] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

write_db $build_dir/2_2_macros.odb
