# ===========================================================================
# port_references.tcl : output budgets against the least favourable register
# ===========================================================================

# Any register within 1 ps of the mean clock arrival can be the reference of
# the port budgets, and the router's timer credits an output only with the
# clock path that its reference shares with the launching register.
# Repaired against the SDC's own pick alone, an output could miss by 20 ps
# against a register that shares only the root of the tree. Each
# interface's output delays are therefore set again from the near-mean
# registers whose clock paths join those of its launching registers
# earliest: setup from the earliest of them at the setup corner, hold from
# the latest at the hold corner. Input delays keep the SDC's pick, since
# no shared clock path is credited to them.

# Parent of each net of the clock network, with the driving instance
proc clock_network_parents {} {
  set parents {}
  set todo {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        dict set parents [$port getNet] {}
        lappend todo [$port getNet]
      }
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set child [$output getNet]
        if {[$output isOutputSignal] && $child ne "NULL" && ![dict exists $parents $child]} {
          dict set parents $child [list $net $inst]
          lappend todo $child
        }
      }
    }
  }
  return $parents
}

# Clock nets from an instance's clock pin up to the clock port
proc clock_path_nets {inst parents} {
  set path {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $parents $net]} {
      while {$net ne ""} {
        lappend path $net
        set net [lindex [dict get $parents $net] 0]
      }
      break
    }
  }
  return $path
}

# Latest arrival at the driver of a clock net, in ps
proc clock_net_arrival {net parents} {
  set inst [lindex [dict get $parents $net] 1]
  if {$inst eq ""} {
    return 0.0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

# Rising-edge registers within 1 ps of the mean arrival at one corner, with
# their arrival midway between early and late, in ps, as the SDC measures
# them. The router's timer and sign-off's each carry their own version of
# the measurement.
proc near_mean_registers {clock corner} {
  set times {}
  if {[info commands ::clock_arrival::measure] ne ""} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
  } else {
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
      dict set times [get_full_name $pin] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

  set near {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $times $name] && abs([dict get $times $name] - $mean) <= 1.0} {
      dict set near $name [dict get $times $name]
    }
  }
  return $near
}

# Of the registers near the mean, those whose clock paths join the given
# clock nets earliest (within 1 ps), and of these the earliest arriving
# (early) or the latest (late)
proc least_shared_register {near launch parents order} {
  set block  [ord::get_db_block]
  set ranked {}
  dict for {name time} $near {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    foreach net [clock_path_nets $inst $parents] {
      if {[dict exists $launch $net]} {
        lappend ranked [list [clock_net_arrival $net $parents] $name $time]
        break
      }
    }
  }
  if {![llength $ranked]} {
    return {}
  }
  set ranked [lsort -real -index 0 $ranked]
  set join   [lindex $ranked 0 0]
  set best   [lindex $ranked 0]
  foreach row $ranked {
    if {[lindex $row 0] > $join + 1.0} {
      break
    }
    if {($order eq "early" && [lindex $row 2] < [lindex $best 2]) ||
        ($order eq "late"  && [lindex $row 2] > [lindex $best 2])} {
      set best $row
    }
  }
  return [list [lindex $best 1] $join [llength $ranked]]
}

# Sets the output budgets of each interface again, setup at setup_corner
# and hold at hold_corner
proc set_port_references {interfaces setup_corner hold_corner} {
  set block   [ord::get_db_block]
  set parents [clock_network_parents]

  # The SDC's output delays that count from a reference pin
  set written [file join $::build_dir port_references.sdc]
  write_sdc $written
  set handle [open $written]
  set commands {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_output_delay .*-reference_pin} $line]} {
      continue
    }
    if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> command ports]} {
      close $handle
      error "no ports in: $line"
    }
    regsub { -add_delay} $command {} command
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $command {-reference_pin $reference} command
    lappend commands $command $ports
  }
  close $handle
  file delete $written

  set near {}
  foreach {interface patterns} $interfaces {
    set ports [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $ports]} {
      error "no output matches $interface"
    }
    set names [lmap port $ports {get_full_name $port}]

    # Clock nets of the registers and blocks that launch the outputs
    set launch {}
    foreach pin [get_fanin -to $ports -startpoints_only] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      foreach net [clock_path_nets [$block findInst [get_full_name $cell]] $parents] {
        dict set launch $net 1
      }
    }
    if {![dict size $launch]} {
      error "no clocked register launches $interface"
    }

    # The clock that the interface's delays count from
    set clock ""
    foreach {command targets} $commands {
      if {[lsearch -exact $targets [lindex $names 0]] >= 0} {
        regexp {\-clock \[get_clocks \{(\w+)\}\]} $command -> clock
      }
    }
    if {$clock eq ""} {
      error "no output delay with a reference pin on $interface"
    }
    foreach corner [list $setup_corner $hold_corner] {
      if {![dict exists $near $clock,$corner]} {
        dict set near $clock,$corner [near_mean_registers $clock $corner]
      }
    }
    lassign [least_shared_register [dict get $near $clock,$setup_corner] $launch $parents early] early early_join count
    lassign [least_shared_register [dict get $near $clock,$hold_corner]  $launch $parents late]  late  late_join
    if {$early eq "" || $late eq ""} {
      error "no register near the mean of $clock for $interface"
    }
    puts [format "port references: %s on %s, setup from %s (joins at %.1f ps), hold from %s (joins at %.1f ps)" \
      $interface $clock $early $early_join $late $late_join]

    # The same delays again, each side from its own reference
    foreach {command targets} $commands {
      set mine {}
      foreach name $names {
        if {[lsearch -exact $targets $name] >= 0} {
          lappend mine $name
        }
      }
      if {![llength $mine]} {
        continue
      }
      set sides {}
      if {![regexp { -min( |$)} $command]} {
        lappend sides -max $early
      }
      if {![regexp { -max( |$)} $command]} {
        lappend sides -min $late
      }
      regsub { -(max|min)( |$)} $command { } base
      foreach {side name} $sides {
        set reference [get_pins $name]
        eval "$base $side \[get_ports \$mine\]"
      }
    }
  }
}
