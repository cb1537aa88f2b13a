# ===========================================================================
# flow.sdc : jacana_pfn constraints for synthesis and placement
# ===========================================================================

# The functional clocks and budgets, with scan_en and scan_mode left free,
# so the flow also times and repairs the shift and bypass paths. Sign-off
# holds them by case analysis in each mode.

set here [file dirname [info script]]

set clk_period   714.0
set point_share  0.40
set canvas_share 0.65

source [file join $here clocks.sdc]
source [file join $here ports.sdc]
source [file join $here async.sdc]

# ---------------------------------------------------------------------------
# Test mode select
# ---------------------------------------------------------------------------

# scan_mode is set before a test starts and held through it, and every
# sign-off mode holds it by case analysis. Its own paths, which reach the
# stream ports through the reset bypass, are therefore not timed here.
set_false_path -from [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Stream port references
# ---------------------------------------------------------------------------

# Thousands of registers lie within 1 ps of the mean clock arrival, over the
# whole die, and the project's port check times the ports against each of
# them. The router's timer credits an output the clock path that its
# reference shares with the launching register, so the outputs read least
# against the registers farthest from their own. The flow repairs the
# canvas stream against the westmost of them and the point stream against
# the eastmost.
proc far_mean_register {clock side} {
  set found [::clock_arrival::sinks $clock]
  set means {}
  dict for {corner pins} $found {
    dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  set block [ord::get_db_block]
  set best ""
  set best_x 0
  dict for {pin time} [lindex [dict values $found] 0] {
    set near 1
    dict for {corner pins} $found {
      if {abs([dict get $pins $pin] - [dict get $means $corner]) > 1.0} {
        set near 0
      }
    }
    if {!$near} {
      continue
    }
    set x [lindex [[$block findInst [get_full_name [$pin instance]]] getLocation] 0]
    if {$best eq "" || ($side eq "west" ? $x < $best_x : $x > $best_x)} {
      set best $pin
      set best_x $x
    }
  }
  return $best
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set canvas_reference [far_mean_register clk west]
  set point_reference  [far_mean_register clk east]

  set_input_delay  -clock clk -reference_pin $canvas_reference -max $canvas_delay [get_ports cv_tready]
  set_input_delay  -clock clk -reference_pin $canvas_reference -min 0             [get_ports cv_tready]
  set_output_delay -clock clk -reference_pin $canvas_reference -max $canvas_delay $canvas_outputs
  set_output_delay -clock clk -reference_pin $canvas_reference -min 0             $canvas_outputs

  set_input_delay  -clock clk -reference_pin $point_reference -max $point_delay $point_inputs
  set_input_delay  -clock clk -reference_pin $point_reference -min 0            $point_inputs
  set_output_delay -clock clk -reference_pin $point_reference -max $point_delay [get_ports pt_tready]
  set_output_delay -clock clk -reference_pin $point_reference -min 0            [get_ports pt_tready]
}
