# ===========================================================================
# async.sdc : jacana_pfn asynchronous resets and clock crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through the two reset
# synchronisers, so it has no input delay and its delay is bounded to one
# core cycle. In shift the synchronisers are bypassed and the same bound
# covers the paths through the bypass.
set_max_delay $clk_period -from [get_ports rst_n]

# rst_n reaches pt_tready and cv_tvalid only through the asynchronous clear
# of their own synchronisers' second flops. The timer checks recovery and
# removal at those pins and does not trace clear-to-output arcs, so no
# bound is set to the ports; the testbench checks that both fall in the
# cycle in which rst_n falls.

# ---------------------------------------------------------------------------
# TAP reset
# ---------------------------------------------------------------------------

# tap_trst_n clears the TAP registers asynchronously and is released without
# a synchroniser while TMS is high, which keeps the controller in
# Test-Logic-Reset. Only its delay is bounded, to half a TCK period.
set_max_delay $tap_delay -from [get_ports tap_trst_n]

# ---------------------------------------------------------------------------
# Core clock and TAP clock
# ---------------------------------------------------------------------------

# clk and tck are asynchronous. Every crossing ends in a two-flop
# synchroniser, or is data that stays still until a synchronised flag
# selects it, so each keeps a bound of one core cycle and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
