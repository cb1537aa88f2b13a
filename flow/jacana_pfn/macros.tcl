# ===========================================================================
# macros.tcl : eight slices around the spine
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_1_floorplan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Positions
# ---------------------------------------------------------------------------

# Even slices go north of the spine and odd ones south, both rows numbered
# from the west, so the rotation moves east two slices at a time. South
# copies are mirrored about the x axis, so every copy's pin edge faces the
# spine and a bit of the readout word enters the spine at the same x from
# both sides.
#
# Columns start one halo in from the west edge and repeat at the outline's
# column pitch (whole 0.576 um steps). The south row stands one halo above
# the south edge and the north row one halo below the north edge, on whole
# rows.
set x_step     0.576
set row_height 0.27

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfn_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != $slice_count} {
  error "macros: [llength $slices] pfn_slice instances, the plan places $slice_count"
}

foreach inst $slices {
  if {![regexp {^u_slice_(\d)$} [$inst getName] -> index]} {
    error "macros: unexpected slice instance [$inst getName]"
  }
  set master_width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set master_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set column_pitch [expr {$x_step * ceil(($master_width + 2 * $slice_halo_x) / $x_step)}]
  set x [expr {$slice_halo_x + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    set y [expr {$row_height * floor(($die_height - $slice_halo_y - $master_height) / $row_height)}]
    set orientation R0
  } else {
    set y $slice_halo_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-10s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

# The halo keeps cells off the slice edges, where the pins of both rows of
# slices face the spine.
set halo_x [expr {round($slice_halo_x * $dbu)}]
set halo_y [expr {round($slice_halo_y * $dbu)}]
foreach inst $slices {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

write_db $build_dir/2_2_macros.odb
