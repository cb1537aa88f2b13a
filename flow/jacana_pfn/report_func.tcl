# ===========================================================================
# report_func.tcl : placed top timing in functional mode
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl
source flow/common/report_paths.tcl

read_db $build_dir/5_place.odb
read_sdc constraints/jacana_pfn/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_top_wire_rc

estimate_parasitics -placement
report_paths $build_dir/reports/place_func_paths.txt 40

# ---------------------------------------------------------------------------
# Worst paths of each interface
# ---------------------------------------------------------------------------

# Clock or data pins of the registers whose names match a pattern
proc registers {pattern kind} {
  set pins {}
  foreach pin [all_registers -$kind] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slice_inputs  [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"]

# Three paths each: the stream ports, the spine's hops and the egress, the
# evictor's requests and every top register into the slices, the slices'
# outputs into the top, and the chain ends at the scan ports
set groups [list \
  point_in        [list -from [get_ports {pt_tdata* pt_tvalid pt_tlast pt_tuser}]] \
  point_ready     [list -to   [get_ports pt_tready]] \
  canvas_out      [list -to   [get_ports {cv_tdata* cv_tvalid cv_tlast cv_tuser}]] \
  canvas_ready    [list -from [get_ports cv_tready]] \
  spine_hops      [list -from [registers u_spine_* clock_pins] -to [registers u_spine_* data_pins]] \
  egress          [list -from [registers u_spine_3* clock_pins] -to [registers u_egress* data_pins]] \
  evictor         [list -from [registers u_evict* clock_pins]] \
  top_to_slices   [list -from [all_registers -clock_pins] -to $slice_inputs] \
  slices_to_top   [list -from $slice_outputs -to [all_registers -data_pins]] \
  scan_out        [list -to   [get_ports scan_out*]] \
  registers       [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]

set interfaces $build_dir/reports/place_func_interfaces.txt
file delete $interfaces
foreach {name selection} $groups {
  set out [open $interfaces a]
  puts $out "=== $name"
  close $out
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
    -digits 1 {*}$selection >> $interfaces
}
