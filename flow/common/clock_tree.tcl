# ===========================================================================
# clock_tree.tcl : clock tree settings and helpers for both levels
# ===========================================================================

set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_slew    45
set clock_max_skew    20

# SRAM clock pins lead the registers of their level by this much, in ps
set macro_clock_lead  30

# Repair aims, in ps. Hold keeps a few ps for the flat timing of the
# hierarchy, which reads hold inside a block a little worse than alone. On
# extracted wires the aims are those of sign-off, with a little held for the
# fill and the differences between the router's and sign-off's extraction.
# A level's settings may set its own.
foreach {name value} {setup_margin 5 hold_margin 8 routed_setup_margin 3 routed_hold_margin 5} {
  if {![info exists $name]} {
    set $name $value
  }
}

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# scan_en, scan_in and scan_out switch only in scan shift, at 200 MHz (seven
# functional periods), where sign-off times them in their own mode. The
# flow gives their paths three functional periods, which leaves less inside
# each level than shift does (slice 1.68 against 1.75 ns, top 1.79 against
# 2.5 ns), so setup repair still keeps their buffer trees short. Hold stays
# at the launching edge. The sign-off shift mode, at its own period, is the
# check of these paths, and this only steers the repair.
#
# The top keeps scan_out at one period (outputs 0): the last flip-flop of
# each slice chain toggles in functional operation too, and the path from it
# across the top to the south edge is timed against the functional clock in
# every mode.
proc relax_scan_paths {{outputs 1}} {
  set inputs [get_ports {scan_en scan_in*}]
  set_multicycle_path 3 -setup -from $inputs
  set_multicycle_path 2 -hold  -from $inputs
  if {$outputs} {
    set_multicycle_path 3 -setup -to [get_ports scan_out*]
    set_multicycle_path 2 -hold  -to [get_ports scan_out*]
  }
}

# ---------------------------------------------------------------------------
# Macro clock advance
# ---------------------------------------------------------------------------

# Mean latest arrival at the clock pins of the registers, macros left out
proc register_clock_mean {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {![string match fakeram* $master]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Takes the clock pins of the given masters off their net before the tree is
# built, so the tree balances the registers alone. Returns the pins.
proc detach_macro_clocks {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      set pin [$inst findITerm clk]
      lappend pins [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
  return $pins
}

# True if a clock gate drives the net or any net ahead of it
proc behind_clock_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
}

# Gives each detached macro clock pin a buffer of its own, fed from a tree
# net that is not gated, so that the macro arrives about lead ps ahead of
# the registers' mean. The candidate feeds are the nets at the inputs of tree
# buffers, and the buffer stands beside the tree buffer whose input it
# shares, so the tree sees one more small load where its wire already runs.
# The wire from there to the macro adds delay: each macro is measured after
# joining and its buffer moves to an earlier or later feed by what it missed,
# twice at most, and keeps the feed that came nearest.
proc attach_macro_clocks {pins lead buffer} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set mean  [register_clock_mean]
  set taps  {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[llength [get_property [get_pins $name/A] clocks]] == 0 || [behind_clock_gate [$input getNet]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list [$input getNet] [get_property [get_pins $name/A] arrival_max_rise] $x $y]
  }

  set buffers {}
  set kept    {}
  set aims    {}
  foreach entry $pins {
    lappend aims [expr {$mean - $lead}]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set index 0
    set joined {}
    foreach entry $pins aim $aims {
      set pin [lindex $entry 0]
      set macro [[$pin getInst] getName]
      lassign [$pin getAvgXY] found pin_x pin_y
      set best ""
      set best_cost 1e12
      foreach tap $taps {
        lassign $tap net arrival x y
        # One micron from the macro counts as a third of a picosecond off
        # the aim, to favour feeds nearby
        set cost [expr {abs($x - $pin_x) + abs($y - $pin_y) + 3000.0 * abs($arrival - $aim)}]
        if {$cost < $best_cost} {
          lassign [list $net $arrival $x $y $cost] best best_arrival best_x best_y best_cost
        }
      }
      if {$pass == 0} {
        $pin connect $best
        set new [insert_buffer -buffer_cell $buffer -load_pins [get_pins $macro/clk] \
          -location [list [expr {$best_x / 1000.0}] [expr {$best_y / 1000.0}]] \
          -buffer_name sram_clock_buffer -net_name sram_clock]
        lappend buffers [$block findInst [get_full_name $new]]
      } else {
        set inst  [lindex $buffers $index]
        set input [$inst findITerm A]
        $input disconnect
        $input connect $best
        $inst setLocation $best_x $best_y
      }
      lappend joined [list $best $best_x $best_y]
      incr index
    }
    estimate_parasitics -placement
    set mean [register_clock_mean]
    set next {}
    set worst 0.0
    set index 0
    foreach entry $pins aim $aims feed $joined buffer_inst $buffers {
      set pin  [lindex $entry 0]
      set name [[$pin getInst] getName]
      set miss [expr {[get_property [get_pins $name/clk] arrival_max_rise] - ($mean - $lead)}]
      set worst [expr {max($worst, abs($miss))}]
      if {![dict exists $kept $index] || abs($miss) < [lindex [dict get $kept $index] 0]} {
        dict set kept $index [list [expr {abs($miss)}] {*}$feed]
      }
      incr index
      lappend next [expr {$aim - $miss}]
      puts [format "pass %d: %s through %s from %s, %+.1f ps from the aim" $pass $name \
        [$buffer_inst getName] [[[$buffer_inst findITerm A] getNet] getName] $miss]
    }
    set aims $next
    if {$worst < 6.0} {
      break
    }
  }

  # Each buffer goes back to the feed that came nearest to the aim
  set index 0
  foreach inst $buffers {
    lassign [dict get $kept $index] miss net x y
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    $inst setLocation $x $y
    incr index
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Tree arrivals
# ---------------------------------------------------------------------------

# Latest rising arrival at register and macro clock pins at the slow corner,
# with the spread around the registers' mean, then both corners' latency
# and skew as the timer gives them.
proc report_tree_arrivals {file} {
  set out [open $file w]
  set registers {}
  set macros    {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match fakeram* $master]} {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  set count [llength $registers]
  set mean  [expr {[tcl::mathop::+ {*}$registers] / $count}]
  puts $out [format "registers %d  min %.1f  mean %.1f  max %.1f ps" $count \
    [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]
  foreach macro $macros {
    lassign $macro name arrival
    puts $out [format "macro %-50s %.1f ps (%+.1f)" $name $arrival [expr {$arrival - $mean}]]
  }
  foreach corner {SS FF} {
    puts $out "\n$corner"
    with_output_to_variable latency {report_clock_latency -corner $corner}
    with_output_to_variable skew {report_clock_skew -corner $corner}
    puts $out $latency
    puts $out $skew
  }
  close $out
}
