.. ===========================================================================
.. r02_first_placement.rst : first placement of both levels
.. ===========================================================================

========================
r02 First placement
========================

Both levels were placed at full size with scan flops, clock gates, 5% derates
and 21 ps of setup uncertainty. The slice reached a WNS of -118.7 ps (TNS
-47.0 ns in the functional mode) after one setup repair before detailed
placement, and the top -398.9 ps (TNS -79.9 ns). The aim for this stage is
-36 ps (5% of the period) at both levels.

The worst slice paths, from the placed report, are given below.

==================================================  =========  ======
Path                                                Slack ps   Depth
==================================================  =========  ======
mac_column weight operand to product (8 x 8)        -119       13
requant_unit operands to partial products           -113       15-17
mac_column accumulate (sum to sum)                  -111       21
feature centre and difference                       -89        20
mbist SRAM output to fail                           -75        10
running_max read to row-queue cell                  -70        17
==================================================  =========  ======

The worst top paths were ``cv_tready`` to the egress output select (-399 ps),
``pt_tvalid`` to the ingress data enables (-301 ps), the spine hops (-119 ps)
and the spine's reset register to the slices' ``rst_n`` (-165 ps, because the
slice did not register ``rst_n`` at its edge).

Diagnosis. These are RTL depths, not floorplan effects: the multiplier and
accumulator sit in one stage each, ``cv_tready`` reached the 512-bit output
select, and ``pt_tvalid`` reached a load enable fanned out to 256 flops.

Run r03 (commit a8f2c00, the first committed RTL) placed the slice at -99.8 ps
after the MAC array's feature broadcast was registered per column group, and
the top at -493.1 ps. The top's new worst path is ``rst_n`` through the
reset synchroniser's scan bypass to ``pt_tready``: synthesis merged the
bypass multiplexer into the logic behind it, so the case analysis on
``scan_mode`` no longer cuts it. The fixes go into the RTL: a multiplier and
accumulator split into two stages, a three-stage requant multiply, a kept
multiplexer cell for the reset bypass, ``cv_tready`` into the slot flags
only, and registered ``pt_`` inputs without a valid-dependent enable.
