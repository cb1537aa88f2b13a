.. ===========================================================================
.. r63_port_references.rst : output budgets against the least favourable reference
.. ===========================================================================

===================================================================
R63 to R66 Output budgets against the least favourable reference
===================================================================

1 Cause
=======

On flow run r61 the canvas outputs read +13.9 ps setup against the register
that the SDC picks as nearest the mean clock arrival, but -4.8 ps against
the worst of the registers within 1 ps of the mean (``port_picks``,
sign-off's extraction), and flat timing read -13.6 ps on the same outputs.
The two references of the worst path, lane_sel_q[1][2] to cv_tdata[82] at
SS, differ in the clock path that they share with the launching register::

   reference                         shared up to         arrival   credit
   g_entry[4].data_q[184] (SDC)      clkbuf_4_4__f_clk    262.1 ps  29.8 ps
   u_spine_0/pair_q[108] (worst)     clkbuf_0_clk          88.9 ps  10.2 ps

The router's timer credits an output only with the shared part, so a
reference that shares only the root costs the output about 20 ps at SS and
25 ps at FF. Every stage from the clock tree on had repaired the outputs
against the SDC's pick alone. Against the worst register, 54 of the 515
canvas outputs read below zero and 225 below +5 ps. The same paths carried
what the repair had left on them for hold and area: a BUFx2 hold buffer of
the RVT flavour on the slow polarity of the lane select (34.8 ps at SS),
where the worst hold path at FF runs through the other polarity, and 303
output buffers of the RVT flavour.

2 Fix
=====

Commit 5902478 adds ``set_port_references`` (flow/common/port_references.tcl),
which the top's clock tree, route and finish stages call after every read
of the SDC on a built tree. For each interface it collects the clock nets
of the registers that launch its outputs, and ranks every register within
1 ps of the mean by the arrival of the net at which its clock path joins
them. From those that join earliest it sets the output delays again, setup
from the earliest arriving at SS and hold from the latest at FF, with the
SDC's values and edges. Input delays keep the SDC's pick, since neither
timer credits them a shared clock path. On r61's database it picked the
registers that ``port_picks`` finds worst::

   port references: canvas on clk, setup from u_spine_0/pair_q[475]$_DFF_P_/CLK
     (joins at 86.9 ps), hold from u_spine_2/dp_data_q[31]$_DFF_P_/CLK (joins at 86.9 ps)

   flow's extraction, canvas outputs   SDC pick   new references   port_picks worst
   setup at SS                          +13.0 ps      -5.0 ps          -5.0 ps
   hold at FF                           +24.8 ps     +11.9 ps         +11.9 ps

Run r34 (record "R33 to R38 Canvas ports against every reference") had
repaired the stream outputs against the westmost near-mean register, with
other changes that did not stay.

With the outputs repaired so, the delay at the slices' clock pins sets the
balance of flat timing, whose budgets count from the mean over the slices'
registers and the top's. Commit eea5f62 builds the slices' clock pins
11 ps later than their views ask, where they had 8 ps.

3 Layouts
=========

Every run starts from r61's placed top (its stages up to placement are
unchanged) and the slice of r61. Runs r63, r64 and r66 were made in
scratch copies with the slice clock delay given. Figures are the flow's own
on the router's extraction, and the worst over every near-mean register
(``port_picks``) and flat timing on the same layout.

======  ===========  ============  ============  ===========  ===========  ==========  ==========  ===========
Run     Slice delay  Top setup     Top hold      Outputs,     cv_tready,   Flat setup  Flat hold   Slices from
                                                 setup        hold                                 the top (SS)
======  ===========  ============  ============  ===========  ===========  ==========  ==========  ===========
r61     8 ps         +5.9 ps       +8.7 ps       -5.0 ps      +7.7 ps      -13.6 ps    +6.0 ps     -10.0 ps
r63     8 ps         +0.8 ps       +8.3 ps       +0.8 ps      +11.1 ps     +12.4 ps    +8.3 ps     -9.0 ps
r64     18 ps        +10.0 ps      +10.1 ps      +8.5 ps      +8.8 ps      -1.8 ps     +1.3 ps     +17.2 ps
r65     11 ps        +6.7 ps       +9.1 ps       +6.7 ps      +6.7 ps      +7.3 ps     +9.1 ps     +9.2 ps
r66     13 ps        +11.6 ps      +10.0 ps      +11.0 ps     +8.0 ps      +3.1 ps     -0.6 ps     +14.1 ps
======  ===========  ============  ============  ===========  ===========  ==========  ==========  ===========

The tree builder meets the slice clock delay in coarse steps, so 3 ps more
moved the slices' registers by 18 ps. Later slices pull the flat mean
later, which costs flat setup at ``cv_tready`` and flat hold at the canvas
outputs; earlier ones cost the outputs' flat setup. r65 keeps every
figure at +6.7 ps or more and is the design. Against r61 it has 35,210
hold buffers (38,340 before) and 42 RVT output buffers (303 before).
Global routing of r65 ends 4 tracks over the adjusted capacity, none over
the full capacity, and detailed routing without a marker.

4 Whole sign-off (s09, t15)
===========================

A fresh clone of commit 30e23eb, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` in
198 minutes and wrote runs/signoff.csv. Its top DEF is byte-equal to r65's
(MD5 ffe645a0), and its slice to r61's. Both levels passed, and so did
every own check, so ``make signoff`` ended with exit 0::

   SIGNOFF PASS pfn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jacana_pfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat_wns_ps: 7.3 ps (at SS)
   PASS flat_whs_ps: 9.1 ps (at FF)
   INFO port_picks_canvas_setup_ps: 7.2 ps over every pick (aim +5 ps, met)
   INFO port_picks_canvas_hold_ps: 5.7 ps over every pick (aim +8 ps, missed)
   PASS port_picks_ps: every interface meets setup and hold against every pick on sign-off's extraction

The table gives the main figures against runs s08 and t14.

================================  ==============  ==============
Figure                            s08, t14        s09, t15
================================  ==============  ==============
Slice setup, hold                 +18.3, +8.7 ps  +18.3, +8.7 ps
Top setup, hold                   +4.0, +8.6 ps   +15.0, +7.8 ps
Top port registers' skew          32.4 ps         23.9 ps
Static drop, top                  1.44%           1.52%
Power, block                      875.7 mW        877.5 mW
SLVT share, top                   12.2%           16.5%
Canvas outputs, every reference   -4.8 ps         +7.2 ps
``cv_tready`` hold, every         +7.2 ps         +5.7 ps
reference
Flat setup, hold                  -13.6, +6.0 ps  +7.3, +9.1 ps
================================  ==============  ==============

The top's worst hold in sign-off and against every near-mean register is
at ``cv_tready`` to ready_lane_q[8] at FF. The canvas outputs' setup
against the worst near-mean register is at slot_data_0[255] to
cv_tdata[255], and their hold +10.9 ps.

5 Not done
==========

``cv_tready``'s hold stays under the aim of +8 ps: +7.8 ps in sign-off and
+5.7 ps against every near-mean register, on sign-off's extraction. The
finish stage's step to slower buffers at the port found no buffer ahead of
the first fork in r65. No release run was made.
