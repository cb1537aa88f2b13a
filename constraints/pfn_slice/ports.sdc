# ===========================================================================
# ports.sdc : pfn_slice port drivers, loads and budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The timing views are written without the driver, which would otherwise be
# counted into every arc of the view (timing_view = 1 while they are made).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

# A top register reaches a slice register in about 640 ps of the 714 ps
# cycle, once uncertainty and the derate on about 400 ps of unshared clock
# are taken off. The top takes 65% of it for its register, its wires and the
# spine hop, and the slice keeps 35%, about 220 ps, for its input buffer and
# first register, or for its last register and output buffer. In the
# slice's own terms that is a port delay of 65% of the cycle, which leaves
# 250 ps inside before its uncertainty and setup. Every input is registered
# at the slice edge and every output leaves a register, so that is ample.
# Budgets count from the mean clock arrival at the registers, so this comes
# after the clock, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set edge_delay [expr {0.65 * $clk_period}]

# Reset
set_input_delay  {*}$outside -max $edge_delay [get_ports rst_n]
set_input_delay  {*}$outside -min 0           [get_ports rst_n]
set_output_delay {*}$outside -max $edge_delay [get_ports rst_done]
set_output_delay {*}$outside -min 0           [get_ports rst_done]

# Dispatch
set dispatch_inputs  [get_ports {dp_valid dp_kind* dp_addr* dp_data*}]
set dispatch_outputs [get_ports {dp_credit dp_idle}]

set_input_delay  {*}$outside -max $edge_delay $dispatch_inputs
set_input_delay  {*}$outside -min 0           $dispatch_inputs
set_output_delay {*}$outside -max $edge_delay $dispatch_outputs
set_output_delay {*}$outside -min 0           $dispatch_outputs

# Readout
set readout_inputs  [get_ports {rd_req_valid rd_req_cell* rd_req_sel}]
set readout_outputs [get_ports {rd_data* rd_tile_done rd_merge_latency*}]

set_input_delay  {*}$outside -max $edge_delay $readout_inputs
set_input_delay  {*}$outside -min 0           $readout_inputs
set_output_delay {*}$outside -max $edge_delay $readout_outputs
set_output_delay {*}$outside -min 0           $readout_outputs

# BIST
set bist_outputs [get_ports {bist_done bist_fail*}]

set_input_delay  {*}$outside -max $edge_delay [get_ports bist_start]
set_input_delay  {*}$outside -min 0           [get_ports bist_start]
set_output_delay {*}$outside -max $edge_delay $bist_outputs
set_output_delay {*}$outside -min 0           $bist_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]

set_input_delay  {*}$outside -max $edge_delay $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs
set_output_delay {*}$outside -max $edge_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
