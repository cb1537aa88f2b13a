# ===========================================================================
# ports.sdc : jacana_pfn port drivers, loads and budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The SoC's timing views are written without the driver, which would
# otherwise be counted into every arc of the view (timing_view = 1 then).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Mean clock arrival
# ---------------------------------------------------------------------------

# Budgets count from the mean arrival at the registers, so this comes after
# the clocks, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# ---------------------------------------------------------------------------
# Point stream
# ---------------------------------------------------------------------------

set point_delay  [expr {$point_share * $clk_period}]
set point_inputs [get_ports {pt_tdata* pt_tvalid pt_tlast pt_tuser}]

set_input_delay  {*}$clk_outside -max $point_delay $point_inputs
set_input_delay  {*}$clk_outside -min 0            $point_inputs
set_output_delay {*}$clk_outside -max $point_delay [get_ports pt_tready]
set_output_delay {*}$clk_outside -min 0            [get_ports pt_tready]

# ---------------------------------------------------------------------------
# Canvas stream
# ---------------------------------------------------------------------------

set canvas_delay   [expr {$canvas_share * $clk_period}]
set canvas_outputs [get_ports {cv_tdata* cv_tvalid cv_tlast cv_tuser}]

set_input_delay  {*}$clk_outside -max $canvas_delay [get_ports cv_tready]
set_input_delay  {*}$clk_outside -min 0             [get_ports cv_tready]
set_output_delay {*}$clk_outside -max $canvas_delay $canvas_outputs
set_output_delay {*}$clk_outside -min 0             $canvas_outputs

# ---------------------------------------------------------------------------
# TAP
# ---------------------------------------------------------------------------

set tap_delay   [expr {0.5 * 20000}]
set tap_inputs  [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]

set_input_delay {*}$tck_outside -max $tap_delay $tap_inputs
set_input_delay {*}$tck_outside -min 0          $tap_inputs

# TDO and its enable change on the falling edge of TCK (IEEE 1149.1), and
# the next device samples them on the rising edge. Their budget is taken
# against the falling edge that launches them, because against the rising
# edge a 50% output delay would leave no time inside.
set_output_delay {*}$tck_outside -clock_fall -max $tap_delay $tap_outputs
set_output_delay {*}$tck_outside -clock_fall -min 0          $tap_outputs

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_delay  [expr {0.5 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]

set_input_delay  {*}$clk_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$clk_outside -min 0           $scan_inputs
set_output_delay {*}$clk_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0           [get_ports scan_out*]
