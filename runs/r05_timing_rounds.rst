.. ===========================================================================
.. r05_timing_rounds.rst : placed timing of both levels after RTL fixes
.. ===========================================================================

======================================
r05 Placed timing after RTL pipelining
======================================

Runs r03 to r05 took the placed functional-mode WNS at SS from -99.8 ps to
-21.1 ps at the slice and from -493.1 ps to -64.0 ps at the top. The aim at
placement is -36 ps (5% of the period), with scan flops, clock gates, 5%
derates and 21 ps of setup uncertainty and ideal clocks.

Slice. Splitting the multiplier and the accumulator into more stages did not
help by itself: synthesis turned the hand-written adders back into full-adder
chains until its own estimate just met, and after the scan swap and the
derate those paths still landed 60 to 90 ps short. What worked was removing
carry chains from every per-cycle loop. The MAC column now multiplies with
radix-4 Booth rows and accumulates into a carry-save pair, resolved only in
the requant units over three stages. The feature unit subtracts through a
prefix tree, BIST compares registered 32-bit groups, and the running maximum
and the row queue read their heads from registers. The slice went from 46,826
to 45,925 cells after synthesis (fewer in the readout, more in requant), with
12,182 registers.

Top. The worst path of r03 ran from ``rst_n`` through the reset synchroniser's
scan bypass to ``pt_tready``, because synthesis had merged the bypass
multiplexer into a gate with a redundant term through ``rst_n``. The bypass
now works through the second flop's asynchronous set and clear, so the output
comes from a flop, and the two stream ports have synchronisers of their own
at their ends (r04: -132.7 ps). The ingress registers ``pt_`` with no enable,
``cv_tready`` reaches a few registers next to the pins, the spine registers
the west word before the byte maximum, and the ``cv_`` and ``pt_`` pins are
packed beside the spine. With the slice's new views (the slice's ``rst_n``
now needs about 50 ps of setup instead of 510 ps) the top reached -64.0 ps.

The worst paths left at the top in r05 are given below.

===========================================================  =========  ======
Path                                                         Slack ps   Depth
===========================================================  =========  ======
``scan_in`` to each north slice's first chain                -64        2
``u_spine_2`` west word to byte maximum                      -34        11
``cv_tready`` to the egress ready register                   -26        2
egress read pointer to output slot data                      -20        12
===========================================================  =========  ======

Open. The scan ports sit on the south edge, so the wire to a north slice
crosses the south row of slices, where no buffer can be placed. Pin
placement in the channels between slices, routing those nets on M7 above the
slices, or one pipeline flop per chain in the spine are the candidates.

r06 (commit 7e4fb7a). The slice abstract blocks M1 to M6, so every long
vertical wire of the top crosses a slice row on M7, and the placement-stage
estimate had timed those wires with the average of the lower layers. A
global route of the r05 placement took ``scan_in[8]`` over the slice on M7,
and that path came out at +2.2 ps against -64 ps in the estimate. The top's
placement estimate now gives vertical wires the resistance of M7 and keeps
the default capacitance (above that of M7), so short vertical hops in the
spine are not estimated lighter than they are. The top then placed at
-34.2 ps (TNS -0.4 ns), inside the aim. The same global route gave -45 ps
(TNS -2.0 ns) on the r05 placement, led by the spine maximum, the egress
ready register and ``cv_tdata``, so those paths need margin before routing.
Using the new estimate in timing-driven global placement as well moved the
``cv_tready`` registers and made that path -100.8 ps, so it is used only
from repair on.

The worst paths left at the top in r06 are given below.

===========================================================  =========  ======
Path                                                         Slack ps   Depth
===========================================================  =========  ======
``u_spine_2`` west word to byte maximum                      -34.2      11
``u_spine_3`` west word to byte maximum                      -25.9      11
``cv_tready`` to the egress ready register                   -24.1      2
egress read pointer to output slot data                      -20.1      12
``scan_in[8]`` to ``u_slice_2``                              -17.5      2
===========================================================  =========  ======

