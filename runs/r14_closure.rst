.. ===========================================================================
.. r14_closure.rst : spares, top clock offsets and the closing sign-off
.. ===========================================================================

==============================================
R14 to R23 Spare cells, top clocking, closure
==============================================

1 Spare cells
=============

Flow run r14 adds the spare cell stage of the specification (section 9.3)
to the slice: 66 groups of eight cells, 528 in all. The slice routed at
setup +21.5 ps and hold +8.1 ps with no router marker, against +17.4 ps and
+8.3 ps in r09. The first version of the stage left the spare flops' clock
pins open, because the kit's LEF types them CLOCK and the stage connected
SIGNAL pins only. The floorplan check's new spares item failed on it::

   FAIL spares   462 spare cells, 66 flops, 66 inputs not tied spare_0_flop/CLK ...

The top's stage places 72 groups along the spine. Every top run below has
them, except where the table says otherwise.

2 Egress clock after the slice changed
======================================

With the slice of r14 and no other change, the top's egress outputs missed
setup by 36 to 40 ps (runs r15 and r16). The egress port registers got
their early clock from a buffer each, beside the latest ungated tree net
within 40 um, and the nets that the new tree left near the east end came
late, so the registers no longer led the mean. The same code had led them
by 34 ps in r13, only because of where that tree's feeds fell.

Three other ways of building the lead were tried before the one kept:

#. Groups of six registers, each with its own feed and two or three buffers
   at its centre (r17). The few ungated feeds near the east end lie far
   apart in time, and the groups missed the aim by -86 to +93 ps at the
   clock tree stage. It was not routed.
#. One root buffer for each cluster of the registers, with the groups below
   it. The roots could only take feeds that left the registers 4 to 36 ps
   late, at the clock tree stage.
#. A clock latency of minus the lead on each register's clock pin, which
   the tree builder turns into skew on purpose and removes (r18 onward).
   This follows the aim to within the builder's few ps, whatever the tree.

The lead trades the outputs' setup against the port registers' skew limit
of 35.7 ps, and cv_tready's hold against both, as the table shows. A
routed hold aim of 10 ps padded the outputs with hold buffers, about 33 ps
each at SS (r20), so the aim is now 8 ps.

====  ==========  =============================  =========  ========  ==========  ========  ===========
Run   Commit      Change                         Setup      Hold      Port skew   Overflow  Flat setup
====  ==========  =============================  =========  ========  ==========  ========  ===========
r13   5c23772     slice of r09, no spares        +13.4 ps   +11.9 ps  34.0 ps     19        +1.2 ps
r15   pre 9563516 r13's clock code, spares       -36.5 ps   +2.8 ps   --          2         --
r16   pre 9563516 r13's clock code, no spares    -40.4 ps   +9.5 ps   --          1         --
r18   pre 9563516 latency, lead 24 ps            -32.3 ps   -3.3 ps   --          18        --
r19   pre 9563516 lead 40 ps                     +2.6 ps    +9.5 ps   41.9 ps     3         --
r20   pre 9563516 lead 32 to 40 ps, hold aim 10  -27.4 to   +3.8 to   37.0 ps     4 to 41   --
                                                 +1.8 ps    +10.7 ps
r21   pre 9563516 lead 34 ps, hold aim 8         +10.8 ps   +6.2 ps   37.0 ps     7         -0.6 ps
r22   pre 9563516 lead 33 ps                     +14.3 ps   +9.4 ps   29.8 ps     16        -2.7 ps
r23   9563516     lead 33 ps, slices +8 ps       +6.5 ps    +10.1 ps  30.0 ps     6         +6.2 ps
====  ==========  =============================  =========  ========  ==========  ========  ===========

Setup and hold are the router's extraction after the last repair, port skew
is the clock report's spread at SS, overflow is the tracks over the
adjusted capacity in global routing, and flat setup is flat timing at SS.
The top's placement is routability-driven in r19, r21 to r23 and part of
r20. Run r20 stands for seven variants side by side, with and without the
routability-driven placement and some with a higher price of area in
repair, which gave no consistent gain and was dropped. Its best setup,
+1.8 ps at a lead of 34 ps, came with 37.0 ps of port skew. The egress
figures move by 10 to 20 ps between runs that differ only in such
settings, so no single run decided a setting alone.

3 Slices against the top
========================

Flat timing now reports the mean clock arrival at the slices' registers
against the top's. With the tree builder balancing each slice by its
view's insertion delay, r22 put the slices 8.5 ps early, and flat setup on
the egress outputs read -2.7 ps, because flat timing counts the port
budgets from the mean over both. The slices' clock pins are now built 8 ps
later, again as a latency that the tree builder turns into skew::

   Mean clock arrival of clk at register clock pins, func
     top        ...
     slices     ...
     slices minus top +3.5 ps

Run r23 reads flat setup +6.2 ps at SS and hold +8.1 ps at FF. An earlier
reading of -22.8 ps came from timing the r13 top with a slice rebuilt
after it, and is not a figure of any built pair.

4 Global routing
================

The top's global placement is routability-driven in r23. Global
routing of r13 left 19 tracks over the adjusted capacity, at the east end
of the spine and in the ingress. The runs since left 1 to 41, 6 in r23,
with the ingress buffers' gated clock nets near x = 244 um the densest
place left. None is over the full capacity, and detailed routing ends
without a marker. Drawing the egress output cone toward the east pins
after global placement took overflow to 99 and 190 tracks and was
dropped. The aim of no track over the adjusted capacity is not met.

5 Closing sign-off
==================

CLOSING_SIGNOFF

6 Not run or not met
====================

CLOSING_OPEN
