.. ===========================================================================
.. r30_scan_hold_eco.rst : scan hold ECO in the slice and the top's response
.. ===========================================================================

=================================================
R30 to R32 Scan hold ECO and the top's layout
=================================================

1 Cause and change
==================

The slice's utilization stood at 62.52% of its core against the 62.5%
bound (record r24_slice_area.rst). Of the slice's 3,002 hold buffers in
flow run r14, 2,165 pad scan hops, from a flip-flop's output to the next
flip-flop's scan input. They are put in by the hold repair of the clock
tree stage on estimated wires, and on extracted wires many of them keep
more hold slack than their own delay. Taken one at a time, with the
larger of their rise and fall delays taken off, they left hold as below.
The histogram counts the scan hop buffers of r14's routed slice.

==============================  ==========
Hold slack once removed (ps)    Buffers
==============================  ==========
under 0                         48
0 to 6                          465
6 to 10                         1,100
10 to 14                        477
14 and over                     75
==============================  ==========

Commit 2933591 added a step to the slice's last stage, after the routed
repair, in a new file of routed-database changes: it took such buffers
out where hold stayed at 12 ps or more, then merged chains of two into
one delay cell and gave each left the smallest cell that kept 12 ps. The
delay cells are the kit's HB1xp67 to HB4xp67, which the platform keeps out
of repair for their weak drive. A scan hop buffer drives one scan input
nearby, so the drive does not matter there. Hops behind registers that
launch a path to an output port were left alone, so that no cell on a path
that the top times through the slice changed. The changed nets were routed
again.

2 The slice (r30)
=================

The step took out 177 buffers and changed 1,992 cells, of which 1,940
became HB1xp67. Detailed routing ended without a marker, and routed setup
and hold stayed at +21.5 and +8.1 ps. The utilization check read:

====================  ==============  ==============
Figure                r14             r30
====================  ==============  ==============
Standard cells        8,915.3 um2     8,868.0 um2
Cells                 56,178          55,987
Utilization           62.52%          62.38%
====================  ==============  ==============

A sign-off run of this slice (own output folder) passed placement, size,
structure, grid, design, equiv, lvs, electrical, parasitics, corners,
slack, macros and routing, and was then stopped by the machine's memory,
because a second whole run had been started beside it. DRC, IR, power and
the benches were not run on it.

3 The top on the new slice (r30)
================================

The slice's views changed although no interface cell did. The rerouted
nets changed the coupling of 17,959 of the slice's 60,689 nets, clock nets
among them, and every table of the Liberty views moved by about 0.01 ps,
with the clock pin's transition limit from 289.963 to 289.967 ps. A first
version of the step, which removed 180 buffers and skipped no register,
also changed the bist_done pin's capacitance, and the top built on that
slice read setup -20.9 ps and hold +2.0 ps.

The top's flow repeats exactly for the same inputs. With r14's slice
views, where only the area line was changed by hand, the top's routed DEF
came out byte-equal to r23's. With r30's views the top's result moved
as a whole:

=================================  ==============  ==============
Figure                             r23             r30
=================================  ==============  ==============
Flow setup at SS                   +6.5 ps         -7.9 ps
Flow hold at FF                    +10.1 ps        +6.3 ps
Sign-off setup, func at SS         +8.2 ps (t09)   +13.1 ps
Sign-off hold, func at FF          +9.7 ps (t09)   +6.5 ps
Flat setup and hold                +6.2, +8.1 ps   +5.5, +8.1 ps
Port registers' clock spread       30.0 ps         30.9 ps
Overflow (adjusted capacity)       6               12
=================================  ==============  ==============

The sign-off figures of r30 come from a run of its timing checks alone,
and the flat and spread figures from ``make measure`` on the same build.

The flow's worst path runs from the egress port register ready_lane_q[0]
to cv_tdata[28]. Its output budget counts from the register that the SDC
picks as nearest the mean clock arrival. With both corners in one session
the flow picked ``u_ingress/g_row[4].row_0[12]``, whose clock path leaves
the egress registers' after two buffers. Sign-off times each corner in a
session of its own and, on its own extraction, picked
``u_spine_0/pair_q[203]`` at SS and ``u_egress/g_entry[10].data_q[24]`` at
FF. The register nearest the slow corner's mean on the flow's own
extraction, ``u_ingress/g_row[6].row_0[40]``, gave cv_tdata[28] -10.5
ps. Thousands of registers lie within a picosecond of the mean, so the
pick falls anywhere on the die, and the outputs' setup moves by about
20 ps with it, by the clock path that the pick shares with the egress
registers.

4 Hold against the fast corner's own register (r31)
===================================================

Run r31, made in a separate checkout and not committed, kept r30's
slice and added a last hold repair to the top's final
stage, with the SDC's hold budgets counted from the register nearest the
fast corner's mean and setup from the slow corner's, as sign-off counts
them; the SDC was read back as before for the reports. The repair put in
352 hold buffers and the flow's hold rose to +10.1 ps. Sign-off's timing
checks, stopped after the functional mode, read hold +9.7 ps (a scan hop
in the egress) and setup +4.9 ps, on cv_tready into ready_lane_q[14]. The
cv_tready paths have about 15 to 20 ps between their setup and hold, and
the repair's padding took setup below the +5 ps that flat timing keeps in
hand.

5 The ECO as a stage of its own (r32)
=====================================

The ECO changes no cell on a path through the slice's ports, so the top
needs the new views only for its timing, and its layout can stay. Commit
79a3975 therefore makes the ECO a stage of its own. The finish stage ends
with the routed database (routed.odb), and the views that the top's
layout stages read are made from it into build/pfn_slice/layout. The ECO
stage takes the fill out, makes the change, routes the changed nets,
fills again and writes the final layout, from which come the final views
for sign-off, flat timing, the top's own views and the hand-off. The
top's GDS takes the final slice.

The ECO stage starts from a fresh session. Its first version read
extracted wires that the timer did not see (an extraction reaches the
timer through a SPEF or with -for_timing), took out 953 buffers on
slacks without wires and left hold at +0.02 ps. With -for_timing it took
out 177 buffers and changed 1,992 cells, as in r30.

==================================  ==============  ==============
Figure                              r14 and r23     r32
==================================  ==============  ==============
Slice utilization                   62.52%          62.38%
Slice setup and hold (flow)         +21.5, +8.1 ps  +21.5, +8.1 ps
Layout views of the slice           r14's           byte-equal
Top DEF (MD5)                       d09d1d68...     byte-equal
Flat setup and hold                 +6.2, +8.1 ps   +6.8, +8.1 ps
Port registers' clock spread        30.0 ps         30.0 ps
Slices' mean arrival against top    +3.5 ps         +3.5 ps
==================================  ==============  ==============

6 Whole sign-off from a clean checkout (s07, t12)
=================================================

A fresh clone of commit 235459d, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12``. It
took 140 minutes: about 5 for both layouts, 27 for the slice's whole run,
104 for the top's and 3 for the own checks. Both levels passed::

   SIGNOFF PASS pfn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jacana_pfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check passed, and ``make signoff`` ended without an error for
the first time: reset (533 and 42 control bits known), scan shift (12,698
and 313,591 bits, none bad), utilization 62.38%, channels 0.96 um, SLVT
7.58%, 15.64% and 9.18%, port clock spread 8.1 and 30.0 ps, flat setup
+6.8 ps and hold +8.1 ps. The figures that moved against runs s05 and
t09, which judged r14 and r23, are given below.

================================  ==============  ==============
Figure                            s05, t09        s07, t12
================================  ==============  ==============
Slice setup (func, SS)            +15.9 ps        +15.7 ps
Slice hold (func, FF)             +8.06 ps        +8.06 ps
Slice cells, cell area            56,178, 8,915   55,987, 8,868
                                  um2             um2
Slice power                       106.1 mW        105.9 mW
Top setup and hold                +8.2, +9.7 ps   +8.2, +9.7 ps
Top power                         886.3 mW        884.8 mW
Static drop, slice and top        0.461%, 1.414%  0.461%, 1.414%
Utilization (own check)           62.52%          62.38%
Flat setup and hold (own check)   +6.2, +8.1 ps   +6.8, +8.1 ps
================================  ==============  ==============

The DRC checks drew 71 of the slice's 352 windows and 684 of the top's
3,420 with the default seed and passed. Run t10's second draw (seed 2)
had been made on r23's merged GDS, whose slices are r14's, so run t13
checked 684 other windows of the final top GDS with seed 2, on its own
output folder (``--only drc --seed 2``). It passed in 44 minutes on 14
threads, with 1,158,537 markers in the 16 rules that stock blocks break
too.

7 Outcome
=========

The committed flow carries the ECO stage, the slice's utilization is
62.38%, and its pending row is gone. The top's egress outputs still
depend by about 20 ps on the register picked as nearest the mean clock
arrival, which shows whenever the top's layout is built again on
changed slice views: r30's top lost setup in the flow and r31's traded
it for hold. A top clock tree whose egress port registers share most of
their clock path with every register would take that away, for example
a common trunk behind the point where the slices' clock pins leave it. A
first probe with four trunk buffers ahead of the register tree (not a
flow run) kept the buffers and shared 194 ps at SS, but the tree below
them still took 376 ps, and the registers' mean arrival rose from 514 to
570 ps, so the depth lies in the register tree itself.
