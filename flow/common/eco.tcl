# ===========================================================================
# eco.tcl : routed-database changes that the repair does not make
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan hold buffers
# ---------------------------------------------------------------------------

# Hold repair before routing pads the scan hops (flip-flop output to the
# next scan input) against estimated wires, and on extracted wires many of
# them keep more hold slack than a buffer's delay. The repair never takes
# a hold buffer out, so this does, on register-to-register hops alone, and
# never behind a register that launches a path to an output port, whose
# clock-to-output delay would move with its load. The paths that the level
# above times through this one keep their cells.
#
# Buffers go one at a time, in name order, while the worst hold slack
# through each stays at the aim or above once its early delay is gone. The
# merged net is timed without wire until it is extracted again, so hold
# reads early, the safe side, and the delay taken off is the larger of
# rise and fall. Times are in ps. Returns the names removed.
proc remove_scan_hold_buffers {hold_aim_ps} {
  set removed {}
  foreach name [scan_hold_buffer_names] {
    set inst [get_cells $name]
    if {![string match BUF* [get_property $inst ref_name]]} {
      continue
    }
    set input  [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set hold   [get_property $output slack_min]
    if {![string is double -strict $hold]} {
      error "eco: no hold slack at [get_full_name $output]"
    }
    if {$hold - [buffer_hold_delay $input $output] < $hold_aim_ps} {
      continue
    }
    remove_buffers $inst
    lappend removed $name
  }
  return $removed
}

# True if the buffer stands on hold buffers alone between a flip-flop's
# output and scan inputs (SI) of flip-flops, and the first flip-flop is not
# among the keys of the dictionary skipped
proc scan_hop_buffer {inst skipped} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      if {[dict exists $skipped [$driver getName]]} {
        return 0
      }
      break
    }
    if {![string match hold* [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match hold* [$sink getName]]} {
        lappend pending [[$sink findITerm Y] getNet]
      } elseif {![string match SDF* [[$sink getMaster] getName]] || [[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

# Larger of a buffer's early rise and fall delays, from input to output
proc buffer_hold_delay {input output} {
  set delay -1e9
  foreach edge {rise fall} {
    set from [get_property $input arrival_min_$edge]
    set to   [get_property $output arrival_min_$edge]
    if {[string is double -strict $from] && [string is double -strict $to]} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  if {$delay == -1e9} {
    error "eco: no early arrival at [get_full_name $input] or [get_full_name $output]"
  }
  return $delay
}

# ---------------------------------------------------------------------------
# Scan hold chains
# ---------------------------------------------------------------------------

# A hop whose hold buffers are left after the pass above gets the same delay
# from less area: a chain of two becomes one delay cell where hold keeps the
# aim, and then each buffer takes the smallest cell of the list (ordered by
# area) that keeps it. The platform keeps its xp67 cells out of repair for
# their weak drive, but a hold cell drives one scan input nearby, which is
# what these delay cells are made for. Returns the count of cells changed.
proc shrink_scan_hold_chains {hold_aim_ps cells long_cell} {
  set changed 0

  # Chains of two
  foreach name [scan_hold_buffer_names] {
    set first [get_cells -quiet $name]
    if {$first eq ""} {
      continue
    }
    set output [get_pins -of_objects $first -filter "direction == output"]
    set loads  [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    set second [get_cells -of_objects [lindex $loads 0]]
    if {![string match hold* [get_name $second]]} {
      continue
    }
    set old_master [get_property $first ref_name]
    replace_cell $first $long_cell
    set second_input  [get_pins -of_objects $second -filter "direction == input"]
    set second_output [get_pins -of_objects $second -filter "direction == output"]
    set hold [get_property $second_output slack_min]
    if {$hold - [buffer_hold_delay $second_input $second_output] >= $hold_aim_ps} {
      remove_buffers $second
      unroute_instance_nets $name
      incr changed 2
    } else {
      replace_cell $first $old_master
    }
  }

  # Smallest cell each
  foreach name [scan_hold_buffer_names] {
    set inst       [get_cells $name]
    set old_master [get_property $inst ref_name]
    set old_area   [cell_area $old_master]
    set output     [get_pins -of_objects $inst -filter "direction == output"]
    set kept       0
    foreach cell $cells {
      if {[cell_area $cell] >= $old_area} {
        break
      }
      replace_cell $inst $cell
      if {[get_property $output slack_min] >= $hold_aim_ps} {
        set kept 1
        unroute_instance_nets $name
        incr changed
        break
      }
    }
    if {!$kept} {
      replace_cell $inst $old_master
    }
  }
  return $changed
}

# Hold buffers on scan hops, by name
proc scan_hold_buffer_names {} {
  set skipped [output_launch_registers]
  set names {}
  foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    if {[scan_hop_buffer [[ord::get_db_block] findInst $name] $skipped]} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# Registers that launch a path to an output port, by their layout names
proc output_launch_registers {} {
  set found {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  if {[dict size $found] == 0} {
    error "eco: no register launches a path to an output port"
  }
  return $found
}

# Area of a library cell, from the first library that holds it
proc cell_area {master} {
  get_property [lindex [get_lib_cells */$master] 0] area
}

# A changed cell's pins move, so the wires of its nets are taken off and
# the router draws them again
proc unroute_instance_nets {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
