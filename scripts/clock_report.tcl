# ===========================================================================
# clock_report.tcl : clock insertion and skew at ports and boundary
# ===========================================================================

set_thread_count 8

source flow/common/libraries.tcl
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set level       $::env(MEASURE_LEVEL)
set out_dir     $::env(MEASURE_DIR)
set stage       $::env(MEASURE_STAGE)
set sdc_dir     $::env(MEASURE_SDC_DIR)
set modes       {func shift bist}
set corners     {SS TT FF}
set report_file $out_dir/${level}_clock.rpt

# Registers on port paths stay within 5% of the period or 30 ps of the
# mean arrival, whichever is wider
set spread_share 0.05
set spread_least 30.0

set spread_key ${level}_port_clock_spread_ps
set skew_key   boundary_clock_skew_ps
set keys [expr {$level eq "jacana_pfn" ? [list $spread_key $skew_key] : [list $spread_key]}]
file mkdir $out_dir
foreach key $keys {
  file delete $out_dir/$key.txt
}

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc finish {status} {
  global lines report_file
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  exit $status
}

proc figure {key value} {
  global out_dir
  set out [open $out_dir/$key.txt w]
  puts $out "$key $value"
  close $out
}

if {$level ni {pfn_slice jacana_pfn}} {
  say "FAIL clock report: unknown level $level"
  finish 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The top is timed flat, with each slice linked from its own netlist
set files [dict create \
  slice_netlist $::env(MEASURE_SLICE_NETLIST) \
  slice_spef    $::env(MEASURE_SLICE_SPEF)]
if {$level eq "jacana_pfn"} {
  dict set files top_netlist $::env(MEASURE_TOP_NETLIST)
  dict set files top_spef    $::env(MEASURE_TOP_SPEF)
}
foreach mode $modes {
  dict set files sdc_$mode $sdc_dir/$level/$mode.sdc
}
dict for {name path} $files {
  if {![file readable $path]} {
    say "FAIL $spread_key: no $name at $path"
    finish 1
  }
}

proc load_design {} {
  global level files
  if {![link_design $level]} {
    error "$level does not link"
  }
  if {$level eq "pfn_slice"} {
    read_spef [dict get $files slice_spef]
    return {}
  }
  set slices [get_cells -quiet -filter "ref_name == pfn_slice" *]
  if {[llength $slices] == 0} {
    error "jacana_pfn holds no pfn_slice"
  }
  read_spef [dict get $files top_spef]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [dict get $files slice_spef]
  }
  return $slices
}

# Drivers of loaded nets that no SPEF annotates
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  return $missing
}

if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_libraries $libdir $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $libdir/fakeram7_64x256.lib
    read_liberty -corner $corner $libdir/fakeram_256x64.lib
  }
  read_verilog [dict get $files slice_netlist]
  if {$level eq "jacana_pfn"} {
    read_verilog [dict get $files top_netlist]
  }
} message]} {
  say "FAIL $spread_key: cannot read the views: $message"
  finish 1
}

say "level        $level[expr {$level eq "jacana_pfn" ? ", flat" : ""}], stage $stage, clocks propagated"
dict for {name path} $files {
  say [format "%-12s %s" $name $path]
}

# ---------------------------------------------------------------------------
# Registers and arrivals
# ---------------------------------------------------------------------------

# At the top, the level's own registers are those outside the slices
proc own {name} {
  global level
  return [expr {$level eq "pfn_slice" || ![string match u_slice_*/* $name]}]
}

# Clock pin of a register, or "" for SRAMs and clock gates, which are no
# sinks of the tree. Linked from Liberty alone, an SRAM is a memory and not
# a macro.
array set clock_pin_of {}
proc clock_pin {inst} {
  global clock_pin_of
  set name [get_full_name $inst]
  if {![info exists clock_pin_of($name)]} {
    set clock_pin_of($name) ""
    if {![get_property $inst is_macro] && ![get_property $inst is_memory] &&
        ![get_property $inst is_clock_gate]} {
      set pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
      if {[llength $pins] == 1} {
        set clock_pin_of($name) [get_full_name $pins]
      }
    }
  }
  return $clock_pin_of($name)
}

# Arrival of the rising clock edge at a clock pin, midway between early and
# late, in ps
array set arrivals {}
proc arrival {pin clock corner} {
  global arrivals
  if {[info exists arrivals($pin,$clock,$corner)]} {
    return $arrivals($pin,$clock,$corner)
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head [string map {( \\( ) \\) ^ \\^} "($clock ^)"]
  foreach edge {r f} {
    if {[regexp "$head $edge (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      set arrivals($pin,$clock,$corner) [expr {($early + $late) / 2.0}]
      return $arrivals($pin,$clock,$corner)
    }
  }
  error "no arrival of $clock at $pin in $corner"
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

# Registers that a clocked input reaches, and those that start a path to
# an output with an output delay. Unclocked inputs (resets under a delay
# bound) are left out.
proc port_registers {sinks} {
  set inputs {}
  foreach port [all_inputs] {
    if {![get_property $port is_clock]} {
      lappend inputs $port
    }
  }
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[own [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  set found [dict create]
  foreach end [find_timing_paths -from $inputs -to $data_pins -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[get_property $end startpoint_clock] eq ""} {
      continue
    }
    set pin [get_full_name [get_property $end endpoint_clock_pin]]
    if {[dict exists $sinks $pin]} {
      dict set found $pin 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[get_property $end endpoint_clock] ne ""} {
      lappend outputs [get_property $end endpoint]
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $sinks $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# ---------------------------------------------------------------------------
# Boundary pairs
# ---------------------------------------------------------------------------

# Launching and capturing register clock pins of every path through a
# slice pin, as {direction launch capture}
proc boundary_pairs {slices} {
  set pairs [dict create]
  set left_out 0
  foreach pin [get_pins -of_objects $slices -filter "is_clock == 0"] {
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        set name [clock_pin [get_cells -of_objects $start]]
        if {$name ne ""} {
          lappend launches $name
        }
      }
    }
    if {[llength $launches] == 0} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "top to slice" : "slice to top"}]
    foreach end [get_fanout -from $pin -endpoints_only] {
      if {[get_property $end is_port] || [get_property $end is_register_clock]} {
        continue
      }
      set capture [clock_pin [get_cells -of_objects $end]]
      if {$capture eq ""} {
        incr left_out
        continue
      }
      foreach launch $launches {
        dict set pairs [list $direction $launch $capture] 1
      }
    }
  }
  return [list [dict keys $pairs] $left_out]
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

set rows           {}
set boundary       {}
set boundary_notes {}
set worst          0.0
set worst_skew     0.0
set mode_worst     [dict create]
set over           {}
foreach mode $modes {
  if {[catch {
    set slices [load_design]
    array unset arrivals
    set ::clock_tree_built 1
    read_sdc [dict get $files sdc_$mode]

    set missing [unannotated]
    if {[llength $missing] > 0} {
      set text "[llength $missing] loaded nets without parasitics in $mode: [lrange $missing 0 4]"
      if {$stage eq "final"} {
        error $text
      }
      say "note: $text"
    }

    foreach clock [all_clocks] {
      if {[get_property $clock is_virtual]} {
        continue
      }
      set clock_name [get_name $clock]
      set period     [get_property $clock period]
      set bar        [expr {max($spread_share * $period, $spread_least)}]

      set sinks [dict create]
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[own $name] && [clock_pin [get_cells -of_objects $pin]] eq $name} {
          dict set sinks $name 1
        }
      }

      # SRAM clock pins are reported apart, since they are placed early on
      # the tree on purpose
      set srams {}
      foreach macro [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
        foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
          set name [get_full_name $pin]
          if {[own $name] && $clock_name in [lmap one [get_property $pin clocks] { get_name $one }]} {
            lappend srams $name
          }
        }
      }
      if {[dict size $sinks] == 0} {
        continue
      }
      set at_ports [port_registers $sinks]

      foreach corner $corners {
        set times [dict create]
        dict for {pin _} $sinks {
          dict set times $pin [arrival $pin $clock_name $corner]
        }
        lassign [stats [dict values $times]] count least mean most

        set spread 0.0
        set spread_pin ""
        set port_times {}
        foreach pin $at_ports {
          set time [dict get $times $pin]
          lappend port_times $time
          if {abs($time - $mean) >= $spread} {
            set spread [expr {abs($time - $mean)}]
            set spread_pin $pin
          }
        }
        lassign [stats $port_times] port_count port_least port_mean port_most

        set sram_times [lmap pin $srams { arrival $pin $clock_name $corner }]
        lassign [stats $sram_times] sram_count sram_least sram_mean sram_most

        lappend rows [list $mode $corner $clock_name $count $least $mean $most \
          $port_count $port_least $port_mean $port_most $spread $bar $sram_count $sram_mean $spread_pin]
        if {$port_count > 0} {
          set worst [expr {max($worst, $spread)}]
          if {![dict exists $mode_worst $mode] || $spread > [lindex [dict get $mode_worst $mode] 0]} {
            dict set mode_worst $mode [list $spread $bar $corner $clock_name]
          }
          if {$spread > $bar} {
            lappend over "$mode $corner $clock_name: $spread_pin [format %.1f $spread] ps from the mean"
          }
        }
      }
      if {$clock_name eq "clk" && [llength $at_ports] == 0} {
        error "no register on a port path of clk"
      }

      # Paths through the slice pins, launched and captured on this clock
      if {$level eq "jacana_pfn" && $clock_name eq "clk"} {
        lassign [boundary_pairs $slices] pairs left_out
        if {[llength $pairs] == 0} {
          error "no register path crosses the slice boundary"
        }
        lappend boundary_notes "$mode: [llength $pairs] pairs, $left_out captures at clock gates or macros left out"
        foreach corner $corners {
          foreach direction {"top to slice" "slice to top"} {
            set launch_times  {}
            set capture_times {}
            set differences   {}
            set worst_pair    ""
            set largest       -1.0
            foreach pair $pairs {
              lassign $pair side launch capture
              if {$side ne $direction} {
                continue
              }
              set launch_time  [arrival $launch $clock_name $corner]
              set capture_time [arrival $capture $clock_name $corner]
              lappend launch_times  $launch_time
              lappend capture_times $capture_time
              set difference [expr {$capture_time - $launch_time}]
              lappend differences $difference
              if {abs($difference) > $largest} {
                set largest    [expr {abs($difference)}]
                set worst_pair "$launch -> $capture"
              }
            }
            lassign [stats $differences] pair_count low_difference - high_difference
            lassign [stats $launch_times] - - launch_mean -
            lassign [stats $capture_times] - - capture_mean -
            lappend boundary [list $mode $corner $direction $pair_count $launch_mean $capture_mean \
              $low_difference $high_difference $worst_pair]
            if {$pair_count > 0} {
              set worst_skew [expr {max($worst_skew, $largest)}]
            }
          }
        }
      }
    }
  } message]} {
    say "FAIL $spread_key: $mode: $message"
    finish 1
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

say ""
say "Clock arrival in ps at register clock pins (midway between early and late)"
say [format "  %-6s %-4s %-5s %7s %7s %7s %7s %7s  %6s %7s %7s %7s %7s %7s %6s  %5s %7s" \
  mode corner clock regs min mean max skew ports min mean max skew spread limit srams mean]
foreach row $rows {
  lassign $row mode corner clock count least mean most port_count port_least port_mean port_most spread bar sram_count sram_mean
  say [format "  %-6s %-4s %-5s %7d %7.1f %7.1f %7.1f %7.1f  %6d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f  %5d %7.1f" \
    $mode $corner $clock $count $least $mean $most [expr {$most - $least}] \
    $port_count $port_least $port_mean $port_most [expr {$port_most - $port_least}] $spread $bar $sram_count $sram_mean]
}

say ""
say "Port registers farthest from the mean"
foreach row $rows {
  lassign $row mode corner clock - - - - port_count - - - spread - - - spread_pin
  if {$port_count > 0} {
    say [format "  %-6s %-4s %-5s %7.1f  %s" $mode $corner $clock $spread $spread_pin]
  }
}

if {$level eq "jacana_pfn"} {
  say ""
  say "Register pairs on paths through the slice pins, capture minus launch arrival in ps"
  say [format "  %-6s %-4s %-13s %6s %12s %12s %8s %8s  %s" mode corner direction pairs "launch mean" "capture mean" min max "largest pair"]
  foreach row $boundary {
    lassign $row mode corner direction count launch_mean capture_mean low high pair
    say [format "  %-6s %-4s %-13s %6d %12.1f %12.1f %8.1f %8.1f  %s" $mode $corner $direction $count \
      $launch_mean $capture_mean $low $high $pair]
  }
  foreach note $boundary_notes {
    say "  $note"
  }
  figure $skew_key [format %.1f $worst_skew]
}

figure $spread_key [format %.1f $worst]

say ""
dict for {mode entry} $mode_worst {
  lassign $entry spread bar corner clock_name
  say [format "%-6s worst port register %.1f ps from the mean at %s on %s, limit %.1f ps" $mode $spread $corner $clock_name $bar]
}
foreach line $over {
  say "over: $line"
}
set where ""
dict for {mode entry} $mode_worst {
  lassign $entry spread bar corner
  if {$spread == $worst && $where eq ""} {
    set where [format "%s at %s, limit there %.1f ps" $mode $corner $bar]
  }
}
say [format "%s %s: %.1f ps (%s; %.0f%% of the period or %.0f ps, whichever is wider)" \
  [expr {[llength $over] == 0 ? "PASS" : "FAIL"}] $spread_key $worst $where [expr {100 * $spread_share}] $spread_least]
if {$level eq "jacana_pfn"} {
  say [format "INFO %s: %.1f ps (no limit; flat timing judges these paths)" $skew_key $worst_skew]
}
finish [expr {[llength $over] == 0 ? 0 : 1}]
