# ===========================================================================
# port_picks.tcl : port slack against every mean-arrival reference register
# ===========================================================================

set_thread_count 3

source flow/common/libraries.tcl
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set out_dir    $::env(MEASURE_DIR)
set extraction $::env(PICKS_EXTRACTION)
set mode       $::env(PICKS_MODE)
set corner     $::env(PICKS_CORNER)
set tag        ${extraction}_${mode}_$corner
set report     $out_dir/port_picks_$tag.rpt
set table      $out_dir/port_picks_$tag.tsv

# Setup is judged at the slow corner and hold at the fast one
set side [dict get {SS max FF min} $corner]

# Ports by interface, and the mode that times each
set groups [dict get {
  func  {canvas {cv_tdata* cv_tvalid cv_tlast cv_tuser cv_tready} point {pt_tdata* pt_tvalid pt_tlast pt_tuser pt_tready}
         tap {tap_tms tap_tdi tap_tdo tap_tdo_en}}
  shift {scan {scan_en scan_in* scan_out*}}
} $mode]

file mkdir $out_dir
file delete $report $table

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc finish {status} {
  global lines report
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
  exit $status
}

set files [dict create \
  database $::env(PICKS_DB) \
  spef     $::env(PICKS_SPEF) \
  slice    $::env(PICKS_SLICE_LIB) \
  sdc      $::env(MEASURE_SDC_DIR)/jacana_pfn/$mode.sdc]
dict for {name path} $files {
  if {![file readable $path]} {
    say "FAIL port picks $tag: no $name at $path"
    finish 1
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {[catch {
  foreach file [cell_libraries $libdir $corner] {
    read_liberty $file
  }
  read_liberty $libdir/fakeram7_64x256.lib
  read_liberty $libdir/fakeram_256x64.lib
  read_liberty [dict get $files slice]
  read_db [dict get $files database]

  read_spef [dict get $files spef]

  set ::clock_tree_built 1
  read_sdc [dict get $files sdc]
} message]} {
  say "FAIL port picks $tag: cannot load the design: $message"
  finish 1
}

# Drivers of loaded nets that the extraction leaves out; the spare cells'
# outputs drive nothing and are not counted
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  say "FAIL port picks $tag: [llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]"
  finish 1
}

# ---------------------------------------------------------------------------
# Port delays with a reference register
# ---------------------------------------------------------------------------

# The SDC's own port delays, as the timer holds them. Each pick sets them
# again with its own reference pin and the same values, which replaces the
# delay of the same clock edge. Ports with the same delay share one command.
set written [file join $out_dir port_picks_$tag.sdc]
write_sdc $written
set delays {}
set commands {}
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock]} {
    say "FAIL port picks $tag: no clock in: $line"
    finish 1
  }
  if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> command port]} {
    say "FAIL port picks $tag: no port in: $line"
    finish 1
  }
  regsub { -add_delay} $command {} command
  if {![regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $command {-reference_pin $::pick_pin} command]} {
    say "FAIL port picks $tag: no reference pin in: $line"
    finish 1
  }
  dict lappend delays $clock $port
  dict lappend commands $clock,$command $port
}
close $handle
file delete $written

# Each group's ports, and the clock that its delays count from
set group_ports {}
set group_clock {}
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    say "FAIL port picks $tag: no port matches $group"
    finish 1
  }
  set names [lmap port $ports {get_full_name $port}]
  set clocks {}
  dict for {clock ports} $delays {
    foreach name $names {
      if {$name in $ports} {
        lappend clocks $clock
        break
      }
    }
  }
  if {[llength $clocks] != 1} {
    say "FAIL port picks $tag: $group counts from clocks {$clocks}"
    finish 1
  }
  dict set group_ports $group $patterns
  dict set group_clock $group [lindex $clocks 0]
}

set calls {}
dict for {key ports} $commands {
  regexp {^(\w+),(.*)$} $key -> clock command
  dict lappend calls $clock "$command \[get_ports {$ports}\]"
}

proc apply_reference {clock pin} {
  set ::pick_pin $pin
  foreach call [dict get $::calls $clock] {
    eval $call
  }
}

# Worst slack from a group's inputs and to its outputs, as rows of
# direction, slack, startpoint and endpoint
proc group_worst {patterns side} {
  set rows {}
  foreach {selector direction} {-from input -to output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      continue
    }
    set ends [find_timing_paths $selector $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no timed path [string range $selector 1 end] the [string map {input inputs output outputs} $direction] $patterns"
    }
    set end [lindex $ends 0]
    lappend rows [list $direction [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $rows
}

# ---------------------------------------------------------------------------
# Picks
# ---------------------------------------------------------------------------

# Each register's arrival midway between early and late, and their mean, in
# ps, from the SDC's own measurement. The router's timer and sign-off's each
# carry their own version of it.
proc clock_midpoints {clock} {
  set pins {}
  if {[info commands ::clock_arrival::measure] ne ""} {
    lassign [::clock_arrival::measure $clock] name found means
    dict for {pin corners} $found {
      dict set pins $pin [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  } else {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] > 1} {
      error "$clock has arrivals at corners [dict keys $found]"
    }
    set pins [lindex [dict values $found] 0]
  }
  if {![dict size $pins]} {
    return {{} 0}
  }
  return [list $pins [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]]
}

# The registers within 1 ps of the mean arrival, midway between early and
# late, as the SDC measures them. Picks on one clock net share their clock
# path with every other register up to that net's driver, so they differ
# only by their own arrival: the earliest is the worst reference for setup
# at the outputs and hold at the inputs, the latest for the other two.
# Those two stand for their net unless PICKS_ALL=1 times every pick. A
# reference pin counts its clock's rising edge, so registers on the falling
# edge are left out, as the SDC's own pick leaves them out.
set all_picks [expr {[info exists ::env(PICKS_ALL)] && $::env(PICKS_ALL)}]
set window 1.0
set chosen {}
foreach clock [lsort -unique [dict values $group_clock]] {
  lassign [clock_midpoints $clock] pins mean
  if {![dict size $pins]} {
    say "FAIL port picks $tag: no register arrival on $clock"
    finish 1
  }
  set rising {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set rising [get_full_name $pin] 1
  }
  set nets {}
  set count 0
  dict for {pin time} $pins {
    if {abs($time - $mean) > $window || ![dict exists $rising [get_full_name $pin]]} {
      continue
    }
    incr count
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set net   [get_full_name [get_nets -of_objects $pin]]
    if {$all_picks} {
      dict set nets $pin [list $pin $early $pin $late]
      continue
    }
    if {![dict exists $nets $net]} {
      dict set nets $net [list $pin $early $pin $late]
      continue
    }
    lassign [dict get $nets $net] first first_early last last_late
    if {$early < $first_early} {
      set first $pin
      set first_early $early
    }
    if {$late > $last_late} {
      set last $pin
      set last_late $late
    }
    dict set nets $net [list $first $first_early $last $last_late]
  }
  if {$count == 0} {
    say "FAIL port picks $tag: no $clock register within 1 ps of the mean"
    finish 1
  }
  set representatives {}
  dict for {net entry} $nets {
    lappend representatives [lindex $entry 0] [lindex $entry 2]
  }
  set representatives [lsort -unique $representatives]
  dict set chosen $clock [list $mean $count [dict size $nets] $representatives]
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

say "port picks  $tag: $extraction extraction, mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"
dict for {name path} $files {
  say [format "%-9s %s" $name $path]
}

# The SDC's own pick first
set out [open $table w]
puts $out [join {group direction clock pick net slack startpoint endpoint} \t]
if {[catch {
  dict for {group clock} $group_clock {
    foreach row [group_worst [dict get $group_ports $group] $side] {
      puts $out [join [list $group [lindex $row 0] $clock sdc - {*}[lrange $row 1 end]] \t]
    }
  }

  dict for {clock entry} $chosen {
    lassign $entry mean count net_count representatives
    say [format "%s: mean %.2f ps, %d registers within 1 ps on %d clock nets, %d timed" \
      $clock $mean $count $net_count [llength $representatives]]
    foreach pin $representatives {
      apply_reference $clock $pin
      set net [get_full_name [get_nets -of_objects $pin]]
      dict for {group group_clock_name} $group_clock {
        if {$group_clock_name ne $clock} {
          continue
        }
        foreach row [group_worst [dict get $group_ports $group] $side] {
          puts $out [join [list $group [lindex $row 0] $clock [get_full_name $pin] $net {*}[lrange $row 1 end]] \t]
        }
      }
    }
  }
} message]} {
  close $out
  file delete $table
  say "FAIL port picks $tag: $message"
  finish 1
}
close $out

say "PASS port picks $tag: table $table"
finish 0
