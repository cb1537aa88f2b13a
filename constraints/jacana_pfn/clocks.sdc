# ===========================================================================
# clocks.sdc : jacana_pfn clocks, uncertainty and derates
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000       [get_ports tap_tck]

set_clock_uncertainty -setup 21 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# Latencies come from the tree once it is built. Before that, a zero
# latency keeps synthesis from charging an estimated tree against the port
# budgets, which count from the registers' mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0 [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
