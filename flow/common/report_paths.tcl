# ===========================================================================
# report_paths.tcl : slack summary and worst paths by unit
# ===========================================================================

# Writes WNS, TNS and one line for each of the worst endpoints: slack,
# logic depth, the units that the path crosses, start and end.
proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc report_paths {file count {from {}}} {
  set out [open $file w]
  set search [list -path_delay max -group_path_count $count -sort_by_slack]
  if {[llength $from] > 0} {
    lappend search -from $from
    puts $out "paths from [llength $from] startpoints only"
  } else {
    puts $out [format "wns %.1f ps" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
    puts $out [format "tns %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  }
  puts $out ""
  puts $out [format "%8s %5s  %-28s %s" slack depth units "start -> end"]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  foreach path_end [find_timing_paths {*}$search] {
    # The path lists its pins from the end back to the clock source. The
    # start is the first register clock pin or data port after the clock.
    set pins  [lreverse [[$path_end path] pins]]
    set start ""
    set cells {}
    set units {}
    foreach pin $pins {
      if {$start eq ""} {
        if {[get_property $pin is_register_clock]} {
          set start [get_full_name [get_cells -of_objects $pin]]
        } elseif {[get_property $pin is_port] && [lsearch -exact $clock_ports [get_full_name $pin]] < 0} {
          set start [get_full_name $pin]
        }
        if {$start eq ""} {
          continue
        }
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
      set unit [unit_of $name]
      if {$unit ne "" && [lsearch -exact $units $unit] < 0} {
        lappend units $unit
      }
    }
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts $out [format "%8.1f %5d  %-28s %s -> %s" [expr {[$path_end slack] * 1e12}] $depth \
      [join [lsort $units] ,] $start [get_full_name [lindex $pins end]]]
  }
  close $out
}
