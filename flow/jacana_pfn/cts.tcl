# ===========================================================================
# cts.tcl : top clock trees balanced against the slices, and repair
# ===========================================================================

source flow/jacana_pfn/settings.tcl
read_db $build_dir/5_place.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl
source flow/common/port_references.tcl

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_top_wire_rc
relax_top_scan_paths

# ---------------------------------------------------------------------------
# Early clock for the egress port registers
# ---------------------------------------------------------------------------

# The egress registers that capture cv_tready or launch the canvas outputs
# sit at the east end of the tree and are clocked ahead of the mean. The
# outputs gain what cv_tready can spare, and its capture registers need
# fewer hold buffers. The tree builder turns a negative latency on their
# clock pins into skew; buffers of their own beside nearby feeds missed the
# aim by tens of ps and made the top's worst static drop.
set egress_clock_lead 18

set egress_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_egress\\?/(ready_q|ready_lane_q|lane_sel_q|ready_port_q|valid_q|first_q|last_q)(\\?\[|\$)} [$inst getName]]} {
    lappend egress_clock_pins [get_pins [$inst getName]/CLK]
  }
}
if {[llength $egress_clock_pins] != 56} {
  error "[llength $egress_clock_pins] egress port registers found, not 56"
}
set_clock_latency [expr {-$egress_clock_lead}] $egress_clock_pins

# The east reset synchroniser drives only the cv_tvalid gate, and rst_n
# reaches it with time to spare, so it leads further.
set reset_clock_lead 25

set reset_clock_pins [get_pins -of_objects [get_cells {u_reset_sync_east/stage2*}] -filter "name == CLK"]
if {[llength $reset_clock_pins] != 1} {
  error "[llength $reset_clock_pins] east reset synchronisers found, not 1"
}
set_clock_latency [expr {-$reset_clock_lead}] $reset_clock_pins

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------

# The tree builder balances each slice by the insertion delay of its view.
# Flat timing counts the port budgets from the mean over the slices' and the
# top's registers, so the slices' clock pins are built later by a value
# that the builder meets in coarse steps: 8 ps left the slices' registers
# 9 ps before the top's at SS, and 11 ps sets them 9 ps after, which keeps
# flat setup at cv_tready and flat hold at the canvas outputs both positive.
set slice_clock_delay 11

set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == pfn_slice" *] -filter "name == clk"]
if {[llength $slice_clock_pins] != $slice_count} {
  error "[llength $slice_clock_pins] slice clock pins, not $slice_count"
}
set_clock_latency $slice_clock_delay $slice_clock_pins
set clock_latency_as_skew 1

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The slices' views carry their own insertion delay, so the trunk reaches
# each slice's clock pin that much ahead of the top's registers. Flat timing
# reports the mean arrival at the slices' registers against the top's. tck
# gets a small tree of its own.
source tools/hooks/clock_tree.tcl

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
reference_top_ports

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
