.. ===========================================================================
.. r33_canvas_references.rst : canvas ports against every reference register
.. ===========================================================================

==================================================
R33 to R38 Canvas ports against every reference
==================================================

1 Measurement
=============

The port budgets count from the register that the SDC finds nearest the
mean clock arrival. At SS about 3,000 to 4,300 of the top's 24,000
registers lie within 1 ps of that mean, spread over the whole die, and a
change anywhere in the layout can make any of them the reference. The
project's check ``port_picks`` (scripts/port_picks.tcl, run by ``make
measure``) therefore times every interface against each of them in turn,
setup at SS and hold at FF, one mode and corner a session, on the flow's
extraction and on sign-off's. Picks on one clock net share their clock
path with every other register up to that net's driver, so the earliest
and the latest pick of each net stand for the net, about 1,000 to 1,400
timings a session. On the layout of r34 at FF, timing all 3,102 picks one
by one (``PICKS_ALL=1``) and timing the 991 that stand for their nets gave
the same worst and best slack, to 0.001 ps, for every interface and
direction. The summary fails on negative slack on sign-off's extraction
and on a missing or unreadable table, which was seen once on a table with
an unreadable slack and once on one with a negative slack. ``make
port-picks`` on the build of runs s07 and t12 ran the eight sessions (func
and shift, SS and FF, both extractions) in 19 minutes on 12 threads and
failed on the canvas outputs::

   signoff    canvas setup     -9.0
   signoff    scan   setup   1388.7
   FAIL port picks: canvas setup -9.0 ps against one of the picks

2 The two timers
================

The first measurement, of run t12's layout, showed that the router's timer
and the one that sign-off runs treat a port delay with a reference pin
differently. For the setup of an output the router's timer takes the
reference register's early clock arrival and credits the clock path that
the reference shares with the launching register. Sign-off's timer takes
the reference's late arrival and credits nothing, as these lines from
sign-off's own report of cv_tvalid in run t12 show (the reference
register's clock path ends at 1206.2 ps, the same figure as its launch
path, and no credit is given)::

   1206.2 ^ u_ingress/g_row[0].row_0[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -21.0 1185.2   clock uncertainty
      0.0 1185.2   clock reconvergence pessimism
   -464.1  721.1   output external delay

On the same layout and extraction the router's timer reads the canvas
outputs about 40 ps lower. Sign-off's figure for the outputs is therefore
the optimistic one, and its slack at the outputs barely moves with the
pick (5 ps over every pick), while the router's moves by 17 to 24 ps. The
check ``port_picks`` uses the router's timer on both extractions, so the
two extractions are compared by one timer, and its figures are the lower
ones. Sign-off's own timing check of these ports passes in every run here
and is not affected.

The table compares the canvas ports of run t12's layout (r23) for every
pick.

==========================================  ==========  ==========  ==========
Canvas ports, every pick, r23 layout        Setup SS    Hold FF     Spread SS
==========================================  ==========  ==========  ==========
Router's timer, flow's extraction           -9.7 ps     +9.2 ps     17.1 ps
Router's timer, sign-off's extraction       -9.0 ps     +8.8 ps     16.2 ps
Sign-off's timer, sign-off's extraction     +5.0 ps     +12.5 ps    5.1 ps
==========================================  ==========  ==========  ==========

With the router's timer the two extractions agree within 0.7 ps at the
canvas ports, so the difference between the flow's and sign-off's figures
at the outputs is the timers', not the extractions'.

The worst canvas output on the router's timer ran from ready_lane_q to
cv_tdata through an inverter, an AOI22 and an inverter before the last
AO22. Synthesis had folded ``cv_tdata = ready ? leave : stay`` into a
select of the slot by ``ready ? lane_sel_q[1] : lane_sel_q[0]``, which
put the registered ready behind a second select and a 32-bit fanout.

3 Attempts
==========

Runs r33 to r36 started from commit 25eccbe in a checkout of their own,
with the slice of run r32, and changed the top only. r37 is commit 5992d52
and r38 that commit with one more change to the flow's SDC.

* r33 keeps the two canvas words in the RTL (``keep``), so the registered
  ready selects last, takes the egress lead from 33 to 21 ps, and builds
  the top on the slice's final views. Flow setup +15.8 ps and hold +9.1 ps
  against the SDC's own reference. Every pick on the flow's extraction read
  the canvas outputs +1.1 ps (spread 26.1 ps), because the flow repaired
  the outputs only against its own reference and left a hold buffer and a
  regular-VT output buffer on the worst path.
* r34 adds to r33 a reference in the flow's SDC for each stream: after the
  tree the canvas ports count from the westmost register within 1 ps of the
  mean and the point ports from the eastmost, the registers farthest from
  each stream's own. Flow setup +8.9 ps and hold +8.1 ps against those
  references, overflow 4 tracks.
* r35 takes lane_sel_q out of the lead, to give back hold at the outputs.
  Flow setup -13.5 ps at lane_sel_q to cv_tdata: lane_sel_q needs the lead.
* r36 builds the slices' clock pins without the 8 ps delay, to move the
  flat mean onto the top's, and raises the routed hold aim from 8 to 9 ps.
  Flow setup -4.2 ps and hold +4.2 ps: the hold aim padded the canvas
  outputs.
* r37 is r34 with the spine sized at 61% density instead of 60%. The kept
  selects add about 150 um2 of cells, which at 60% took the spine from 208
  to 211 rows and the die to 335,155 um2, over the die-area goal of
  334,430 um2 (r33 and r34 have that die). With 208 rows the die is
  334,429 um2 again, and the layout came out different: flow setup +5.0 ps,
  hold +6.9 ps, and on sign-off's extraction the canvas outputs read
  -7.9 ps against the worst pick, a spine_0 register that the westmost
  rule missed. Flat setup read -2.5 ps.
* r38 follows a review of the change (Design Review, rows K1 to K5). The
  flow's SDC now takes for each stream's outputs the register near the
  mean whose clock path shares the fewest tree cells with those of the
  registers that launch them, and the inputs keep the SDC's own
  reference, since neither timer credits them shared clock path.
  The flow read setup +11.5 ps and hold +8.2 ps against that register,
  but every pick on the flow's extraction left the canvas outputs at
  -4.1 ps, against a register in the ingress that the count of shared
  cells over all launching registers did not find, and flat setup read
  -13.4 ps.

None of these runs is kept. Commit 2f4c0f7 returns the design to run r32,
whose top is built on the slice's views from before its ECO stage, and
signoff/pending lists the canvas outputs of r32 against every pick.

4 Results
=========

Sign-off's timing and clock checks alone (``--only
parasitics,slack,clocks``, own output folder) passed on r34 with setup
+12.1 ps, hold +7.9 ps (a scan hop between two slot_data registers) and the
port registers within 27.0 ps of their mean, and on r37 with +19.9 ps,
+8.1 ps and 24.0 ps. ``port_picks`` gave, for every pick, with the
router's timer:

==============================================  ==========  ==========  ==========  ====
Figure (top)                                    r23 (t12)   r34         r37         Aim
==============================================  ==========  ==========  ==========  ====
Canvas setup at SS, sign-off's extraction       -9.0 ps     +8.0 ps     -7.9 ps     +5
Canvas hold at FF, sign-off's extraction        +8.8 ps     +10.6 ps    +6.2 ps     +8
Canvas setup at SS, flow's extraction           -9.7 ps     +6.8 ps     -3.2 ps     +5
Canvas hold at FF, flow's extraction            +9.2 ps     +11.8 ps    +6.3 ps     +8
Spread of canvas output setup between picks     16.2 ps     20.4 ps     24.5 ps     --
Flow's minus sign-off's extraction, setup       -0.7 ps     -1.1 ps     +4.7 ps     5
Flow's minus sign-off's extraction, hold        +0.4 ps     +1.2 ps     +0.1 ps     5
Port registers' skew (sign-off)                 31.3 ps     27.0 ps     24.0 ps     28
Flat setup and hold                             +6.8,       +8.5,       -2.5,       +5,
                                                +8.1 ps     +3.5 ps     +8.1 ps     +8
Die area                                        334,429     335,155     334,429     334,430
Overflow over the adjusted capacity             6           4           4           0
==============================================  ==========  ==========  ==========  ====

The spread between picks is that of the clock path that each pick shares with the egress registers: the earliest registers to
branch off the tree from them lie in the west half, and the 5% derates
take about 0.1 ps for every ps of clock path that is not common.

``make measure`` on r34 read the port registers' spread at 25.9 ps, flat
setup +8.5 ps (cv_tready) and flat hold +3.5 ps at FF, from lane_sel_q to
cv_tdata. Flat timing counts from the mean over the slices' registers too,
which lie 6.4 ps after the top's at SS and 11 ps after at FF, so its
reference is later than the top's and its output hold lower.

5 Outcome
=========

The check stands in ``make measure`` and fails on the committed design,
whose canvas outputs read -9.0 ps against the worst reference on
sign-off's extraction, and signoff/pending lists it. Three lines of
attempt (r33 and r34, r37, r38) moved the outputs by the layout as much as
by the change. The outputs' window from lane_sel_q and the slot data is
about 20 ps wide between setup at SS and hold at FF against the references
that share least clock path with the egress, and small changes to the top
move its layout by more than the margin. A top clock tree whose egress
registers share most of their clock path with every register near the
mean would narrow the spread between references, which the derates turn
into about 0.1 ps of slack for every ps of clock path that is not common.
Sign-off's own timing of the canvas ports passes in every run here.

A probe of the top's clock tree stage alone on r32's placement (not a flow
run) raised the tree's slew aim at SS from 45 to 60 ps, for a shallower
tree. It built 2,639 clock buffers instead of 3,874, but the registers'
mean arrival rose from 514.3 to 544.0 ps on estimated wires and the repaired
setup fell (TNS -1.34 against -0.82 ns), so the slew aim alone does not
shorten the unshared clock path.
