.. ===========================================================================
.. b01_throughput.rst : sustained workload throughput and piece size
.. ===========================================================================

=========================
b01 Sustained throughput
=========================

The sustained workload (``+test=workload``: 19,318 points in three frames on
an 8 x 8-tile canvas, tiles from empty to over 2,048 points) took 2942 cycles
per 1,000 points at commit a8f2c00, against a limit of 2692. Every run of the
bench passed, so the canvas itself was right.

Diagnosis. For long stretches the input took only 20 to 40 beats per 1,000
cycles with no canvas output, which is the rate of one slice. A slice holds
two tile banks, and tiles are evicted in raster order. With pieces of 128
beats (256 points, 5,120 cycles of MAC work), a tile whose last piece sits on
one slice holds its eviction back for up to 5,120 cycles. Meanwhile every
other slice already holds one finished tile and one open tile, so it cannot
take a third, and the stream stops. Uniformly dense traffic passes (2595 to
2635), but light and empty tiles between dense ones expose the stall.

The same run with only the written threshold changed (runs b02 to b05, in the
simulator at commit a8f2c00) gave the figures below.

==========  ==================
Threshold   cycles_per_kpoint
==========  ==================
128         2942
64          2775
32          2690
16          2688
8           2716
==========  ==================

Fix. Smaller pieces bound the imbalance between slices to one chunk (640
cycles at 32 points) while keeping enough work per piece. The reset value of
the threshold moves from 128 to 16 beats, which closes a piece at every full
chunk, and the design review table gains the case. The margin left at 16 is
small (2688 against 2692), so the remaining losses (pipeline fill and drain
of a short run, per-chunk overhead in the slice) are open.
