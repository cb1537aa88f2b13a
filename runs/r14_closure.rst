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

====  ============  =============================  =========  ========  ==========  ========  ===========
Run   Commit        Change                         Setup      Hold      Port skew   Overflow  Flat setup
====  ============  =============================  =========  ========  ==========  ========  ===========
r13   5c23772       slice of r09, no spares        +13.4 ps   +11.9 ps  34.0 ps     19        +1.2 ps
r15   pre 9563516   r13's clock code, spares       -36.5 ps   +2.8 ps   --          2         --
r16   pre 9563516   r13's clock code, no spares    -40.4 ps   +9.5 ps   --          1         --
r18   pre 9563516   latency, lead 24 ps            -32.3 ps   -3.3 ps   --          18        --
r19   pre 9563516   lead 40 ps                     +2.6 ps    +9.5 ps   41.9 ps     3         --
r20   pre 9563516   lead 32 to 40 ps, hold aim 10  -27.4 to   +3.8 to   37.0 ps     4 to 41   --
                                                   +1.8 ps    +10.7 ps
r21   pre 9563516   lead 34 ps, hold aim 8         +10.8 ps   +6.2 ps   37.0 ps     7         -0.6 ps
r22   pre 9563516   lead 33 ps                     +14.3 ps   +9.4 ps   29.8 ps     16        -2.7 ps
r23   9563516       lead 33 ps, slices +8 ps       +6.5 ps    +10.1 ps  30.0 ps     6         +6.2 ps
====  ============  =============================  =========  ========  ==========  ========  ===========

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

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` ran in a fresh
clone of commit db40ae9 with an empty build folder and an empty HOME. It
rebuilt both levels to GDS (the top's DEF and GDS byte-equal to flow run
r23's), and both whole runs ended in SIGNOFF PASS, the slice's in about 40
minutes and the top's in about 115::

   SIGNOFF PASS pfn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 6517 s
           note: the deck ran on 684 of the die's 3420 windows; --seed draws others
           note: 1152325 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 6982 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS jacana_pfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in the clone, which has no locked files
beside it; ``signoff lock`` in the working checkout read LOCK PASS with the
die-area goals. The figures before and after this work are given in the
table below.

========================================  ==================  ==================
Figure                                    Before (s04, t08)   After (s05, t09)
========================================  ==================  ==================
Slice setup, hold                         +19.1 ps, +8.4 ps   +15.9 ps, +8.1 ps
Top setup, hold                           +12.9 ps, +11.7 ps  +8.2 ps, +9.7 ps
Top static drop, worst rail               1.66% (11.6 mV)     1.41% (9.9 mV)
Slice static drop                         0.461%              0.461%
Top port register skew                    34.6 ps             31.3 ps
Flat setup at SS, hold at FF              +1.2 ps, +8.3 ps    +6.2 ps, +8.1 ps
Slices' registers against the top's       not measured        +3.5 ps
Global routing over adjusted capacity     19 tracks           6 tracks
Slice utilization                         62.02%              62.52%
Power, slice and block                    105.3, 875.3 mW     106.1, 886.3 mW
Top DRC windows                           684                 684, and 684 more
Spare cells, slice and top                none                528 and 576
========================================  ==================  ==================

``make handoff`` then built the 39 files of the hand-off in the same clone
in 8 minutes. Every hand-off SDC read back alone gave the project's worst
setup and hold slack within 0.005 ps, at SS and FF in every mode (top func
at SS: +9.34 ps setup in the single-thread timer, +24.97 ps hold).

The project's own checks of the same build passed: reset (0 unknown
control bits), scan shift (36 chains, 313,591 bits, 0 bad), SLVT share
(7.55%, 15.64% and 9.15%), port clock spread (30.0 ps), flat timing and
channels (0.96 um). The utilization check failed at 62.52% against its
62.5% bound, and so ``make signoff`` ended with an error.

Run t10 ran the top's DRC alone on the same GDS with ``--seed 2``:
it checked 684 other windows of the 3,420 in 154 minutes on 5 threads,
beside the whole run and a CI run, and passed::

   PASS  drc          3 of 3 items passed, 9258 s
           note: the deck ran on 684 of the die's 3420 windows; --seed draws others
           note: 1158550 markers lie in 16 rules that stock blocks break too, and are not judged

6 Not run or not met
====================

* The slice's utilization, 62.52%, is 0.02 points over the bound with its
  528 spare cells (signoff/pending).
* Global routing of the top leaves 6 tracks over the adjusted capacity.
* Release 1.0 needs a whole run with the release bars, which compare with
  the record that runs s05 and t09 wrote; it was not run.
* The equivalence step of CI rebuilt both levels' layouts once more in a
  clean clone (seen in a CI run of commit 6e17ac1), after the early check.
  The cause was found later, on a copy of release 1.0's build whose sources
  were newer than their stamps, as in any fresh clone: ``make route`` did
  nothing, while ``make equivalence`` remade the slice's synthesis with
  every stamp older ("unknown reasons" in make's debug output). The
  Makefile's bare ``.SECONDARY:`` made every file secondary; with
  ``.NOTINTERMEDIATE:`` in its place, which also keeps make from deleting
  any file, the same goal went straight to the equivalence check, and a
  real ``make equivalence`` on that copy then ran without rebuilding.
* Review rows S15 and S17 stand without a change of the design.
