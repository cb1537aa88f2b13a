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

# Through the bypass, rst_n also reaches pt_tready and cv_tvalid by their
# reset gating. The timer takes a port's output delay off such a bound, so
# it is added back to keep one core cycle at the pin.
set_max_delay [expr {$clk_period + $point_delay}]  -from [get_ports rst_n] -to [get_ports pt_tready]
set_max_delay [expr {$clk_period + $canvas_delay}] -from [get_ports rst_n] -to [get_ports cv_tvalid]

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
