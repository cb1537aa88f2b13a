# ===========================================================================
# cts.tcl : top clock trees balanced against the slices, and repair
# ===========================================================================

source flow/jacana_pfn/settings.tcl
read_db $build_dir/5_place.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_top_wire_rc
relax_top_scan_paths

# ---------------------------------------------------------------------------
# Early clock for the egress port registers
# ---------------------------------------------------------------------------

# The egress registers that drive the canvas stream's outputs sit at the
# east edge, at the far end of the tree, which clocks them about 20 ps after
# the registers' mean. ready_lane_q (the ready registered once for each group
# of 32 data bits) selects between the two data words at cv_tdata, lane_sel_q
# steers the words' lanes, and ready_port_q, valid_q, first_q and last_q give
# cv_tvalid, cv_tlast and cv_tuser. The outputs want these registers early,
# and cv_tready, which ready_lane_q and ready_port_q capture, wants them near
# the mean: its hold budget is zero, so a late capture costs hold buffers,
# and an early one costs setup. They come off the clock before the tree is
# built, and each gets a buffer of its own from an ungated tree net, aimed
# at egress_clock_lead ps ahead of the registers' mean. With all of them at
# 35 ps ahead, cv_tready missed setup by 37 ps; at 10 ps both sides meet.
set egress_clock_lead   10
set egress_clock_buffer BUFx4_ASAP7_75t_SL

proc detach_register_clocks {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set pin [$inst findITerm CLK]
      lappend pins [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
  if {[llength $pins] == 0} {
    error "no register matches $pattern"
  }
  return $pins
}

# As attach_macro_clocks does for SRAMs: the candidate feeds are the nets at
# the inputs of ungated tree buffers, each register's buffer stands beside
# the tree buffer whose input it shares, and each register is measured after
# joining and moved to an earlier or later feed by what it missed, twice at
# most, keeping the feed that came nearest.
# Feeds lie within 40 um of their register where any does: over longer
# wires the buffer's delay was misjudged, and one register came out 79 ps
# before the mean, where port registers may lie 35.7 ps from it.
proc attach_register_clocks {pins lead buffer} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 40.0]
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
      set pin  [lindex $entry 0]
      set name [[$pin getInst] getName]
      lassign [$pin getAvgXY] found pin_x pin_y
      set best ""
      set best_cost 1e12
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {$distance + 3000.0 * abs($arrival - $aim)}]
        if {$distance > $reach} {
          set cost [expr {$cost + 1e9}]
        }
        if {$cost < $best_cost} {
          lassign [list $net $arrival $x $y $cost] best best_arrival best_x best_y best_cost
        }
      }
      if {$pass == 0} {
        $pin connect $best
        set new [insert_buffer -buffer_cell $buffer -load_pins [get_pins -of_objects [get_cells $name] -filter "name == CLK"] \
          -location [list [expr {$best_x / 1000.0}] [expr {$best_y / 1000.0}]] \
          -buffer_name egress_clock_buffer -net_name egress_clock]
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
    set mean  [register_clock_mean]
    set next  {}
    set worst 0.0
    set index 0
    foreach entry $pins aim $aims feed $joined buffer_inst $buffers {
      set pin  [lindex $entry 0]
      set name [[$pin getInst] getName]
      set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
      set miss [expr {[get_property $clock_pin arrival_max_rise] - ($mean - $lead)}]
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
    if {$worst < 4.0} {
      break
    }
  }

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

set egress_pins [detach_register_clocks {^u_egress\\?/(ready_lane_q|lane_sel_q|ready_port_q|valid_q|first_q|last_q)(\\?\[|\$)}]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The slices' views carry their own insertion delay, so the trunk reaches
# each slice's clock pin that much ahead of the top's registers, and the
# spine's registers meet the slices' edge registers in step. tck gets a
# small tree of its own.
source tools/hooks/clock_tree.tcl
attach_register_clocks $egress_pins $egress_clock_lead $egress_clock_buffer

# ---------------------------------------------------------------------------
# Repair on the built trees
# ---------------------------------------------------------------------------

# The port budgets count from the register that lies nearest the mean clock
# arrival when the SDC is read, as sign-off picks it on extracted wires, so
# the SDC is read with the tree's wires estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths

estimate_parasitics -placement
report_tree_arrivals $build_dir/reports/cts_clock.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_tree_arrivals $build_dir/reports/cts_clock_repaired.txt
report_paths $build_dir/reports/cts_paths.txt 30
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/6_cts.odb
