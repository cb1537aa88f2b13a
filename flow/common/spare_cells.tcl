# ===========================================================================
# spare_cells.tcl : spare gate and flop groups for metal-only changes
# ===========================================================================

# One group: a scan flop on the ungated clock and six gates, with every
# input on the group's own tie cell. The flop is clocked so that the timer
# sees no unclocked register, and its D, SI and SE are tied low, so it
# launches and captures nothing. Its scan pins let a later change stitch it.
set spare_group {
  flop  SDFHx1_ASAP7_75t_R
  nand0 NAND2xp5_ASAP7_75t_R
  nand1 NAND2xp5_ASAP7_75t_R
  nor0  NOR2xp33_ASAP7_75t_R
  nor1  NOR2xp33_ASAP7_75t_R
  aoi   AOI22xp5_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------

# Points of the standard-cell area, one per window of a columns x rows grid
# over the box that holds the free area: the free point nearest the
# window's centre, where a point is free when it lies in a row and outside
# every block and macro with its halo. At the top the free area is the
# spine, so the grid lies along it. Windows without a free point get no
# group.
proc spare_sites {columns rows halo} {
  set block  [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]

  # Blocks and macros with their own halo, or the given one
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL"} {
      lassign [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]] left bottom right top
    } else {
      lassign [list $margin $margin $margin $margin] left bottom right top
    }
    lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                          [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }

  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Free area
  set core [$block getCoreArea]
  set coarse [ord::microns_to_dbu 2.16]
  lassign {1e18 1e18 -1e18 -1e18} free_x0 free_y0 free_x1 free_y1
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $coarse} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $coarse} {
      if {![point_in_boxes $x $y $blocked]} {
        set free_x0 [expr {min($free_x0, $x)}]
        set free_y0 [expr {min($free_y0, $y)}]
        set free_x1 [expr {max($free_x1, $x + $coarse)}]
        set free_y1 [expr {max($free_y1, $y + $coarse)}]
      }
    }
  }
  if {$free_x1 < $free_x0} {
    error "spare cells: no free standard-cell area"
  }

  puts "spare cells: free area [expr {$free_x0 / 1000.0}] [expr {$free_y0 / 1000.0}] [expr {$free_x1 / 1000.0}] [expr {$free_y1 / 1000.0}]"

  # One site a window
  set step   [ord::microns_to_dbu 1.08]
  set width  [expr {($free_x1 - $free_x0) / double($columns)}]
  set height [expr {($free_y1 - $free_y0) / double($rows)}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {int($free_x0 + $column * $width)}]
      set y0 [expr {int($free_y0 + $row * $height)}]
      set center_x [expr {$x0 + $width / 2.0}]
      set center_y [expr {$y0 + $height / 2.0}]
      set candidates {}
      for {set x $x0} {$x < $x0 + $width} {incr x $step} {
        for {set y $y0} {$y < $y0 + $height} {incr y $step} {
          if {![point_in_boxes $x $y $blocked]} {
            lappend candidates [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $x $y]
          }
        }
      }
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[point_in_boxes $x $y $row_spans]} {
          lappend sites [list $x $y]
          break
        }
      }
    }
  }
  return $sites
}

proc point_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Creates one group at each site, named spare_<n>_<member>, with the cells
# set beside each other for detailed placement to make legal. The gates and
# the tie nets are dont_touch, so repair neither removes nor buffers them.
# The flops stay free, because the tree builder must reach their clock pin.
proc place_spare_groups {sites clock_net} {
  global spare_group spare_tie
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    error "spare cells: no net $clock_net"
  }
  set pitch [ord::microns_to_dbu 0.54]

  set count 0
  set index 0
  foreach site $sites {
    lassign $site x y
    set tie_master [$db findMaster $spare_tie]
    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr count

    set offset 1
    foreach {member master_name} $spare_group {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${index}_$member]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {$x + $offset * $pitch}] $y
      $inst setPlacementStatus PLACED
      if {$member ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr offset
      incr count
    }
    $tie_net setDoNotTouch 1
    incr index
  }
  puts "spare cells: $index groups, $count cells"
  return $index
}
