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

# Bumps stand on a 50 um grid centred on the outline, as many as fit with
# each 16 um pad 2 um inside the die, VDD where column plus row is even and
# VSS where it is odd.
set bump_pitch   50.0
set pad_size     16.0
set pad_edge     2.0
set bump_reach   [expr {2 * ($pad_size / 2 + $pad_edge)}]
set bump_columns [expr {int(floor(($die_width - $bump_reach) / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor(($die_height - $bump_reach) / $bump_pitch)) + 1}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# M9 straps alternate VDD and VSS every 3.125 um, eight pairs to a bump
# pitch, with each bump column between a VDD strap on its west and a VSS
# strap on its east. Every pad so lies over two straps of its own net.
# 1.9 um is the widest strap under the kit's 2 um limit on M8 and M9.
set mesh_width  1.9
set mesh_pitch  [expr {$bump_pitch / 8}]
set mesh_offset [expr {$mesh_pitch / 4}]

# Offset of the first VDD strap's centre
proc strap_offset {first_bump} {
  upvar mesh_offset mesh_offset mesh_pitch mesh_pitch
  set centre [expr {$first_bump - $mesh_offset}]
  return [expr {$centre - floor($centre / $mesh_pitch) * $mesh_pitch}]
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Layers of the grid
#   M1, M2  rails along the spine rows
#   M5, M6  spine straps, cut back around the slices by their halo
#   M7      pairs over the spine, and dense pairs over each slice
#   M8, M9  mesh under the bumps, over the whole outline
#
# The top's sign-off model draws each slice's current at the midpoints and
# ends of its M6 supply straps, all tied together, so the whole slice
# current leaves along three lines across it. A VDD/VSS pair of M7 straps
# therefore straddles each slice's centre line, in the spine and over the
# slice, and the slices' M7 pairs stand every 2.8 um, where the top routes
# only the few wires that cross a slice row.
#
# Spine M5 pairs every 5.4 um keep the rails short beside the egress
# drivers; at 10.8 um a cell row there dropped 15 mV. M7 in the spine, a
# pair every 11.2 um, holds 10 % of the M7 area, M5 4 % and M6 5 %.
set slice_inst   [$block findInst u_slice_0]
set slice_box    [$slice_inst getBBox]
set slice_centre [expr {[ord::dbu_to_microns [$slice_box xMin]] + [ord::dbu_to_microns [$slice_box dx]] / 2}]
set column_pitch [expr {$die_width / 4}]

set m7_width       0.544
set m7_gap         0.8
set m7_pitch       [expr {$column_pitch / 20}]
set m7_slice_width 0.544
set m7_slice_gap   0.8
set m7_slice_pitch [expr {$column_pitch / 80}]

# Offset of a VDD strap's centre half a pair west of a slice centre
proc pair_offset {centre gap pitch} {
  set first [expr {$centre - $gap / 2}]
  return [expr {$first - floor($first / $pitch) * $pitch}]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_gap - $m7_width}] \
  -pitch $m7_pitch -offset [pair_offset $slice_centre $m7_gap $m7_pitch]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 1.1 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [strap_offset $bump_x0]

# pdngen's default via arrays above M6 break the kit's cut spacing, so those
# connections get their own cut pitch (V6 cuts 0.045 um apart, V8 arrays at
# 0.114 um).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices, whose M6 straps are their supply pins. The slice grid's M7 takes
# the place of the top's over each slice and its halo.
set slice_offset [expr {[ord::dbu_to_microns [$slice_box dx]] / 2}]
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pfn_slice -starts_with POWER \
  -halo [list $slice_halo_x $slice_halo_y]
add_pdn_stripe -grid slice -layer M7 -width $m7_slice_width -spacing [expr {$m7_slice_gap - $m7_slice_width}] \
  -pitch $m7_slice_pitch -offset [pair_offset $slice_offset $m7_slice_gap $m7_slice_pitch]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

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

# Each bump feeds every strap of its net under its pad, at five points 3 um
# apart, as the sign-off power sources. Every point must lie on a strap of
# its net.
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
set pad_reach [expr {$pad_size / 2 - $mesh_width / 2}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - $mesh_offset}]
    } else {
      set net VSS
      set strap_x [expr {$x + $mesh_offset}]
    }
    for {set step -2} {$step <= 2} {incr step} {
      set point_x [expr {$strap_x + $step * $mesh_pitch}]
      if {abs($point_x - $x) > $pad_reach} {
        continue
      }
      foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
        set point_y [expr {$y + $dy}]
        if {![on_strap $net $point_x $point_y]} {
          error [format "bump feed point %.3f %.3f is off the %s straps" $point_x $point_y $net]
        }
        lappend points($net) [format {["M9", %.3f, %.3f]} $point_x $point_y]
      }
    }
  }
}

set bump_file [open $build_dir/bump_sources.toml w]
puts $bump_file "# Generated by flow/jacana_pfn/pdn.tcl from the placed outline; do not edit."
puts $bump_file [format "# %d x %d bumps, pitch %.1f um, first at (%.3f, %.3f) um" \
  $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0]
foreach net {VDD VSS} {
  puts $bump_file "sources.$net = \["
  for {set index 0} {$index < [llength $points($net)]} {incr index 4} {
    puts $bump_file "  [join [lrange $points($net) $index [expr {$index + 3}]] {, }],"
  }
  puts $bump_file "\]"
}
close $bump_file

write_db $build_dir/3_1_pdn.odb
