# ===========================================================================
# finish.tcl : top repair on extracted wires, fill and final views
# ===========================================================================

source flow/jacana_pfn/settings.tcl
read_db $build_dir/7_2_route.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl
source flow/common/port_references.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

# The port budgets' reference register is picked again on extracted wires
# (see cts.tcl), before the repair and again for the reports
extract_parasitics -ext_model_file $rules
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths
reference_top_ports

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

source tools/hooks/routed_repair.tcl

# The repair moves clock arrivals, and with them the register nearest the
# mean, from which the port budgets count. The SDC is read again on fresh
# wires and the repair runs once more against the register so picked.
extract_parasitics -ext_model_file $rules
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths
reference_top_ports
source tools/hooks/routed_repair.tcl

# ---------------------------------------------------------------------------
# Hold at cv_tready
# ---------------------------------------------------------------------------

# Neither timer credits an input delay with a reference pin the clock path
# that the reference shares with the capturing register, and the router's
# extraction reads cv_tready's hold about 4 ps above sign-off's. The
# buffers between the pin and the first fork therefore step to a slower
# threshold voltage, one at a time, until the capture registers keep 13 ps
# of hold here, as long as their setup keeps 5 ps. The flavours share
# outline and pins, so no wire changes.
set ready_hold_aim  13.0
set ready_setup_aim 5.0

set ready_pins [get_pins -of_objects [get_cells {u_egress/ready_q* u_egress/ready_lane_q* u_egress/ready_port_q*}] -filter "name == D"]
if {[llength $ready_pins] != 18} {
  error "[llength $ready_pins] capture registers of cv_tready found, not 18"
}

proc ready_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      error "no $side slack at [get_full_name $pin]"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set trunk {}
set net [[[ord::get_db_block] findBTerm cv_tready] getNet]
while {[llength [$net getITerms]] == 1} {
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUFx[0-9a-z]+|HB[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavour]} {
    break
  }
  lappend trunk $inst
  set net [[$inst findITerm Y] getNet]
}

set slower {SL L L R}
foreach inst $trunk {
  while {[ready_slack $ready_pins min] < $ready_hold_aim} {
    regexp {^(.*)_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavour
    if {$flavour eq "R"} {
      break
    }
    set old_master [[$inst getMaster] getName]
    replace_cell [$inst getName] ${cell}_[dict get $slower $flavour]
    if {[ready_slack $ready_pins max] < $ready_setup_aim} {
      replace_cell [$inst getName] $old_master
      break
    }
    puts "cv_tready: [$inst getName] $old_master -> [[$inst getMaster] getName]"
  }
}
puts [format "cv_tready: hold %.1f ps, setup %.1f ps at its capture registers" \
  [ready_slack $ready_pins min] [ready_slack $ready_pins max]]

# ---------------------------------------------------------------------------
# Clock of the east reset synchroniser
# ---------------------------------------------------------------------------

# The synchroniser's clock leads the tree by 25 ps, and the built tree can
# set it further ahead than the 35.7 ps that a port register may lie from
# the mean. Its own leaf buffer therefore steps to a slower threshold
# voltage while the register lies more than 30 ps ahead of the registers'
# mean and cv_tvalid keeps 5 ps of setup.
set reset_lead_aim 30.0

set reset_clock [get_pins u_reset_sync_east/stage2*/CLK]
if {[llength $reset_clock] != 1} {
  error "[llength $reset_clock] clock pins of the east reset synchroniser found, not 1"
}

set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {![string match fakeram* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set leaf_net  [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $reset_clock]]] findITerm CLK]
set leaf_net  [$leaf_net getNet]
set leaf_buffer {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
if {[llength [$leaf_net getITerms]] != 2 || $leaf_buffer eq ""} {
  puts "reset clock: the leaf buffer drives other registers too and is left as it is"
} else {
  set tvalid [get_ports cv_tvalid]
  foreach step {1 2} {
    set lead [expr {$mean_arrival - [get_property $reset_clock arrival_max_rise]}]
    if {$lead <= $reset_lead_aim} {
      break
    }
    if {![regexp {^(.*)_(SL|L|R)$} [[$leaf_buffer getMaster] getName] -> cell flavour] || $flavour eq "R"} {
      break
    }
    set old_master [[$leaf_buffer getMaster] getName]
    replace_cell [$leaf_buffer getName] ${cell}_[dict get {SL L L R} $flavour]
    if {[get_property $tvalid slack_max] < $ready_setup_aim} {
      replace_cell [$leaf_buffer getName] $old_master
      break
    }
    puts "reset clock: [$leaf_buffer getName] $old_master -> [[$leaf_buffer getMaster] getName]"
  }
}
puts [format "reset clock: the east reset synchroniser leads the mean by %.1f ps" \
  [expr {$mean_arrival - [get_property $reset_clock arrival_max_rise]}]]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $::env(FLOW_SDC)
relax_top_scan_paths
reference_top_ports
read_spef $build_dir/final.spef

report_paths $build_dir/reports/final_paths.txt 30
report_tree_arrivals $build_dir/reports/final_clock.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# One line a figure, for the routed-slack check
set summary [open $build_dir/reports/final_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set markers [open $build_dir/reports/final_drc.rpt]
puts $summary "router_violations [regexp -all -line {^violation type} [read $markers]]"
close $markers
close $summary

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $build_dir/final.v
source tools/hooks/write_gds.tcl
