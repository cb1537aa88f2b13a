# ===========================================================================
# pdn.tcl : top power grid from the slices to the bumps
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_4_taps.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

# Bumps stand on a 50 um grid centred on the outline, VDD where column plus
# row is even and VSS where it is odd. Each bump column has a VDD and a VSS
# M9 strap under it, 6.4 um apart, so both lie under a 16 um pad, and each
# bump row the same pair on M8. A second pair half-way between bumps halves
# the current in each strap.
set bump_pitch   50.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows    [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

set mesh_width   1.6
set pair_offset  3.2
set mesh_pitch   [expr {$bump_pitch / 2}]
set mesh_spacing [expr {2 * $pair_offset - $mesh_width}]

# The offset places the centre of the first VDD strap
proc pair_offset_from {first_bump} {
  upvar pair_offset pair_offset mesh_pitch mesh_pitch
  set centre [expr {$first_bump - $pair_offset}]
  return [expr {$centre - floor($centre / $mesh_pitch) * $mesh_pitch}]
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Layers of the grid
#   M1, M2  rails along the spine rows
#   M5, M6  spine straps, cut back around the slices by their halo
#   M7      over the whole outline, crossing every slice's M6 straps
#   M8, M9  mesh under the bumps
#
# Straps run in VDD/VSS pairs every 10.8 um, the slices' own strap pitch.
# In the spine the pair takes 3 % of the M5 tracks and 7 % of the M6
# tracks that carry the readout word east, and over the slices 11 % of the
# M7 tracks that carry the south ports north.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 5.28  -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [pair_offset_from $bump_y0]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [pair_offset_from $bump_x0]

# pdngen's default via arrays above M6 break the kit's cut spacing, so those
# connections get their own cut pitch (V6 cuts 0.045 um apart, V8 arrays at
# 0.114 um).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices, whose M6 straps are their supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pfn_slice \
  -halo [list $slice_halo_x $slice_halo_y]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# The platform gives M8 and M9 no resistance, without which the grid check
# stops; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ---------------------------------------------------------------------------
# Bump list
# ---------------------------------------------------------------------------

# Three feed points a bump, 6 um apart along its own net's M9 strap, as the
# sign-off power sources. Every point must lie on a strap of its net.
proc on_strap {net x y} {
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
          && $point_x > [$box xMin] && $point_x < [$box xMax]
          && $point_y > [$box yMin] && $point_y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - $pair_offset}]
    } else {
      set net VSS
      set strap_x [expr {$x + $pair_offset}]
    }
    foreach dy {-6.0 0.0 6.0} {
      set point_y [expr {$y + $dy}]
      if {![on_strap $net $strap_x $point_y]} {
        error [format "bump feed point %.3f %.3f is off the %s straps" $strap_x $point_y $net]
      }
      lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
    }
  }
}

set bump_file [open $build_dir/bumps.txt w]
puts $bump_file "# Generated by flow/jacana_pfn/pdn.tcl from the placed outline; do not edit."
puts $bump_file [format "# %d x %d bumps, pitch %.1f um, first at (%.3f, %.3f) um" \
  $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0]
foreach net {VDD VSS} {
  puts $bump_file "sources.$net = \[[join $points($net) {, }]\]"
}
close $bump_file

write_db $build_dir/3_1_pdn.odb
