.. ===========================================================================
.. r01_first_synthesis.rst : cell count at the first synthesis
.. ===========================================================================

=========================
r01 First synthesis count
=========================

The first full-size synthesis was run at ``COLUMNS`` = 32 with the slow
corner's LVT, RVT and SLVT cells, registers kept by name, and the SRAMs and
(at the top) the slices as black boxes. The slice came to 42,513 cells and
18,283 um2 with its nine SRAMs (12,296 um2), and the top to 46,995 cells and
8,465 um2 without the slices.

The slice's cells by unit are given below, from the same run.

==================  ======
Unit                Cells
==================  ======
u_mac_array         10,138
u_requant            8,478
u_merge              3,886
u_config             3,606
u_point_buffer       2,770
u_row_queue          2,543
u_feature            2,295
u_running_max        1,840
u_readout            1,678
u_mbist              1,336
u_tile_buffer        1,114
pfn_slice own        2,829
==================  ======

The slice is 12% over the plan's estimate of 38,000 cells. The requant units
alone are 8,478 cells against about 4,000 assumed, because each 20 x 16
multiply-add is split into pipeline stages with wide partial-product
registers. The cell area (about 6,000 um2 without SRAMs) is close to the
plan's 6,500 um2, so the floorplan holds. The top is 57% over its estimate of
30,000 cells: the egress FIFO (15 entries of 512 bits, about 13,000 cells),
the ingress packet buffers (about 8,700) and the four spine stages (about
18,700) are register-heavy. Both counts are inside the sign-off size bar
(1.5 times the planned cells: 76,000 and 60,000).

``COLUMNS`` stays at 32, since the throughput limit needs at least 30 columns
and 30 or 31 do not divide the 32-byte weight word evenly. The documents now
give the measured counts in place of the estimates.
