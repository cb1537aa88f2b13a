.. ===========================================================================
.. r24_slice_area.rst : slice utilization attempts and the top's response
.. ===========================================================================

======================================================
R24 to R29 Slice utilization under the 62.5% bound
======================================================

1 The bound
===========

The utilization check counts standard cells and SRAMs over the core, with
fill, decap and tap cells left out. The slice's core is its whole die,
33,928.2 um2, which the die-area goal fixes, and the nine SRAMs take
12,297.2 um2. The 62.5% bound therefore leaves 8,907.9 um2 for standard
cells. Flow run r14, the layout that runs s05 and t09 judge, has 8,915.3 um2
in 56,178 cells (62.52%), of which the 528 spare cells take 52.0 um2.

The table gives every attempt. Runs r26 to r29 are flow runs on commit
d1e69a1 with the changes that sections 3 and 4 give, made in a separate
checkout; none of them changed the committed flow. Top figures are the
flow's own routed report (setup at SS, hold at FF, on the router's
extraction), and overflow is against the adjusted capacity.

====  ===================================  ===========  ===========  ===========  ===========  ========
Run   Change                               Slice util.  Slice setup  Top setup    Top hold     Overflow
====  ===================================  ===========  ===========  ===========  ===========  ========
r14   66 spare groups (kept)               62.52%       +21.5 ps     +6.5 (r23)   +10.1 (r23)  6
r24   42 spare groups                      62.07%       +18.2 ps     +10.2 ps     -10.2 ps     26
r25   38 spare groups                      not kept     +27.8 ps     +1.3 ps      +4.4 ps      6
r26   scan paths at three periods in the   62.17%       +30.1 ps     -34.8 ps     +3.6 ps      6
      slice's placement repair
r27   as r26, scan_out at one period       62.22%       +27.3 ps     -37.3 ps     +1.5 ps      5
r28   r27, and the top's late hold         62.22%       +27.3 ps     +2.3 ps      +5.1 ps      5
      buffers taken out on the routed
      database
r29   r28, the slices' clock pins built    62.22%       +27.3 ps     -8.8 ps      +5.6 ps      3
      8 ps early instead of 8 ps late
====  ===================================  ===========  ===========  ===========  ===========  ========

The slice of r25 was not kept, so its utilization was not measured; with
fewer groups than r24 it lies below r24's.

2 Fewer spare groups (r24, r25)
===============================

Cutting the groups to 42 and 38 brought the slice under the bound, and the
top lost its hold margin (r24) or its setup margin (r25). Record
r14_closure.rst gives the top's clocking, whose egress outputs move by tens
of ps with any change of the slice. Fewer groups also leave the slice
further from the 1% of cells that the spare cells aim at, so 66 groups
stayed.

3 The slice's placement repair (r26, r27)
=========================================

The slice's placement stage runs one setup repair before legalization. It
read the flow constraints with scan_en and scan_in at one functional
period, while the clock tree and routing stages give them three (the
helper that relaxes the scan paths was not called there). The repair spent
itself on the scan_en tree: 12,649 ends failed at the start, most of them
scan enable pins (worst from scan_en, -92.2 ps), and it inserted 3,922
buffers and resized 18,900 cells, of which the clock tree stage took 2,388
buffers back out.

Run r26 calls the helper in the placement stage too. The repair then saw
434 failing ends, inserted 3 buffers and resized 13,814 cells; the placed
design area fell from 20,972 to 20,735 um2. The routed slice read 62.17%
(8,794.7 um2 in 53,774 cells), setup +30.1 ps and hold +9.2 ps. Its clock
tree came out two levels deeper (9 against 7) and its register mean moved
from 228.5 to 240.6 ps. At the top, scan_out[25] missed setup by 34.8 ps:
the slice's path from the last chain register to scan_out was no longer
sized at one period, while the top times that path at one period in every
mode, since the last register of each chain toggles in functional
operation too. Egress outputs missed by up to 34 ps.

Run r27 keeps scan_out at one period in the slice's placement repair and
relaxes the inputs alone. The slice read 62.22%, setup +27.3 ps, hold
+9.0 ps and a register mean of 224.8 ps. The top's scan outputs then met,
and ten egress outputs missed setup, worst -37.3 ps from
``u_egress/slot_data_1[68]`` to ``cv_tdata[68]``:

==========================================  ==========
Point (SS)                                  Delay (ps)
==========================================  ==========
clock to slot_data_1[68] (RVT SDFHx1)       526.9
clock to QN                                 102.5
two hold buffers (hold29630, hold29631)     64.6
OAI22 and the port buffer                   37.5
budget from the reference register          -37.3 slack
==========================================  ==========

The same path's hold slack at FF was +52.4 ps, and the port's worst hold
path (+13.4 ps, from ready_lane_q[2]) does not pass through those two
buffers. They were put in against an earlier stage's budgets. The top's
output budgets count from the register nearest the mean clock arrival,
which the constraints pick again at every stage; in r27 the second routed
repair ended at setup +7.7 ps, and the final extraction and reading of
the constraints after fill gave -37.3 ps.

4 Taking the late hold buffers out (r28)
========================================

Run r28 adds a step to the top's last stage, after the second routed
repair: on fresh extraction, for each path with setup slack under 35 ps
(5% of the period), the hold buffers on it come out, in path order, while
the worst hold slack through each stays at 8 ps or more once the early
delay of every buffer taken out upstream is gone. The changed nets are
routed incrementally and the routed repair runs once more. It took out 365
hold buffers, the detailed route ended without a marker, and the top read
setup +2.3 ps and hold +5.1 ps. The same run with the last repair routing a round
for any gain (the repair's -all_gains) ended at the same figures: each
later round traded the outputs' setup against their hold and was taken
back.

Run r29 kept r28's changes and built the slices' clock pins 8 ps early
instead of 8 ps late, since the slice of r27 reads about 16 ps more
insertion delay in its SS view (209 against 193 ps) than r14's, for which
the 8 ps were set. The top's register mean came out later still (545.6
against 516.2 ps), setup missed by 8.8 ps from the east reset synchroniser
to cv_tvalid and by 5.3 ps from cv_tready, and hold read +5.6 ps; the ECO
step took out 422 hold buffers.

The hold figure of r28 misses the project's 8 ps aim. Its worst path is the hold
of ``cv_tdata[468]`` from ready_lane_q[14], one of the egress port
registers that the clock tree leads by 33 ps: the outputs' setup and hold
together leave about 7 ps between SS and FF in r28 and 17 ps in r23, and
where the reference register falls decides how that splits.

The window is narrow because of the clock paths. In r28 the reference
register (``u_ingress/g_row[9].row_0[14]``, behind a clock gate) and
ready_lane_q[14] share only the tree's first levels, and each has about
450 ps of its own. Late and early arrivals at the register clock pins read:

==============================  ===========  ===========
Clock pin                       Late (SS)    Early (FF)
==============================  ===========  ===========
reference row_0[14]             517.1 ps     295.5 ps
ready_lane_q[14]                490.1 ps     281.8 ps
slot_data_1[68]                 527.1 ps     305.1 ps
==============================  ===========  ===========

In the setup check at SS the reference counts with its early arrival at
that corner (449.8 ps) plus 15.6 ps of common-path credit, so
ready_lane_q[14] launches 24.7 ps after it; in the hold check at FF the
reference counts late (338.1 ps) less 9.9 ps of credit, so the same
register launches 46 ps before it. The derates on the unshared paths take
both sides of the window at once, and the 33 ps lead can only move the
window, not widen it. Widening it needs a shorter unshared clock path
between the egress port registers and the registers near the mean, or a
shorter tree at the top.

The canvas outputs of the committed top (r23, as judged by runs t09 and
t11) have much more room. Read with the same script on both layouts:

==========================================  ==============  ==============
Figure                                      r23             r28
==========================================  ==============  ==============
Worst canvas output setup (SS)              +6.5 ps         +2.3 ps
                                            (cv_tvalid)     (cv_tdata[70])
Worst cv_tdata setup (SS)                   +17.7 ps        +2.3 ps
Worst canvas output hold (FF)               +28.9 ps        +5.1 ps
Output hold requirement from the reference  300.5 ps        336.3 ps
ready_lane_q[14] clock, late at SS          459.0 ps        490.1 ps
ready_lane_q[14] clock, early at FF         261.2 ps        281.8 ps
==========================================  ==============  ==============

With the slice of r27 the top's whole tree came out about 30 ps later, the
egress port registers with it at SS, while the reference register's early
arrival at SS, with its common-path credit, moved only 2.2 ps (the setup
requirement read 692.0 against 694.2 ps) and its arrival at FF moved 36 ps
later.

5 Outcome
=========

The committed flow keeps r14's slice and r23's top, whose figures meet
every margin aim but this bound, and the slice's utilization stays in
signoff/pending at 62.52%. The placement repair of r27 and the routed step
of r28 are the changes to carry forward: together they bring the slice to
62.22% with more setup margin, and what still blocks them is the top's
egress output window, whose hold and setup both depend on the register
that the constraints pick as the mean. None of these runs went through a
sign-off run.
