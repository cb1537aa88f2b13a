.. ===========================================================================
.. README.rst : table of flow and bench runs
.. ===========================================================================

====
Runs
====

Each run below was made with the flow of this repository at the commit
given. Setup figures are the functional mode at SS (0.63 V, 100 C) with 5%
derates and 21 ps of setup uncertainty, with ideal clocks before the clock
tree is built. A dash means the stage did not reach that figure. The records
listed after the table give the paths, the diagnosis and what followed.

1 Flow runs
===========

The table gives one row for each level of each run.

====  ============  ==========  ==========  =========  ===========  ======  ========  =====  =============
Run   Commit        Level       Stage       WNS (ps)   TNS (ns)     Hold    Overflow  DRC    Area (um2)
====  ============  ==========  ==========  =========  ===========  ======  ========  =====  =============
r01   pre a8f2c00   pfn_slice   synthesis   --         --           --      --        --     18,283
r01   pre a8f2c00   jacana_pfn  synthesis   --         --           --      --        --     8,465
r02   pre a8f2c00   pfn_slice   placement   -118.7     -47.0        --      --        --     19,651
r02   pre a8f2c00   jacana_pfn  placement   -398.9     -79.9        --      --        --     10,682
r03   a8f2c00       pfn_slice   placement   -99.8      -102.3       --      --        --     19,831
r03   a8f2c00       jacana_pfn  placement   -493.1     -62.1        --      --        --     10,965
r04   7b5e6ff       jacana_pfn  placement   -132.7     -8.5         --      --        --     --
r05   aaf8afa       pfn_slice   placement   -21.1      -0.7         --      --        --     20,784
r05   aaf8afa       jacana_pfn  placement   -64.0      -0.6         --      --        --     12,642
r06   7e4fb7a       jacana_pfn  placement   -34.2      -0.4         --      --        --     --
r07   1bb44f2       pfn_slice   routed      +27.3      0            +8.7    0         0      21,188
r07   pre 2ab90b3   jacana_pfn  routed      -30.4      -0.6         +7.2    0         101    --
r08   4a2aacd       pfn_slice   routed      +25.3      0            +8.0    0         0      21,160
r08   4a2aacd       jacana_pfn  routed      +4.4       0            +9.2    0         0      --
r09   43b8a79       pfn_slice   routed      +17.4      0            +8.3    0         0      21,134
r09   f33958d       jacana_pfn  routed      +14.8      0            +7.6    0         0      --
r10   6ea1a2b       jacana_pfn  routed      +3.9       0            +7.5    4         0      --
r11   e1a1d41       jacana_pfn  routed      +14.3      0            +10.5   6         0      --
r12   b4269a4       jacana_pfn  routed      +9.2       0            +9.2    15        0      --
r13   5c23772       jacana_pfn  routed      +13.4      0            +11.9   19        0      --
r14   e01b851       pfn_slice   routed      +21.5      0            +8.1    0         0      --
r15   pre 9563516   jacana_pfn  routed      -36.5      -6.3         +2.8    2         0      --
r16   pre 9563516   jacana_pfn  routed      -40.4      --           +9.5    1         0      --
r18   pre 9563516   jacana_pfn  routed      -32.3      -8.8         -3.3    18        0      --
r19   pre 9563516   jacana_pfn  routed      +2.6       0            +9.5    3         0      --
r21   pre 9563516   jacana_pfn  routed      +10.8      0            +6.2    7         0      --
r22   pre 9563516   jacana_pfn  routed      +14.3      0            +9.4    16        0      --
r23   9563516       jacana_pfn  routed      +6.5       0            +10.1   6         0      --
r24   pre 1b79f79   pfn_slice   routed      +18.2      0            +10.0   0         0      --
r24   pre 1b79f79   jacana_pfn  routed      +10.2      0            -10.2   26        0      --
r25   pre 1b79f79   pfn_slice   routed      +27.8      0            +8.8    0         0      --
r25   pre 1b79f79   jacana_pfn  routed      +1.3       0            +4.4    6         0      --
r26   d1e69a1+      pfn_slice   routed      +30.1      0            +9.2    0         0      --
r26   d1e69a1+      jacana_pfn  routed      -34.8      -1.7         +3.6    6         0      --
r27   d1e69a1+      pfn_slice   routed      +27.3      0            +9.0    0         0      --
r27   d1e69a1+      jacana_pfn  routed      -37.3      -0.2         +1.5    5         0      --
r28   d1e69a1+      jacana_pfn  routed      +2.3       0            +5.1    5         0      --
r29   d1e69a1+      jacana_pfn  routed      -8.8       -0.02        +5.6    3         0      --
r30   2933591       pfn_slice   routed      +21.5      0            +8.1    0         0      --
r30   2933591       jacana_pfn  routed      -7.9       -0.13        +6.3    12        0      --
r31   2933591+      jacana_pfn  routed      -7.9       -0.13        +10.1   12        0      --
r32   79a3975       pfn_slice   routed      +21.5      0            +8.1    0         0      --
r32   79a3975       jacana_pfn  routed      +6.5       0            +10.1   6         0      --
r33   25eccbe+      jacana_pfn  routed      +15.8      0            +9.1    6         0      --
r34   2d1d976       jacana_pfn  routed      +8.9       0            +8.1    4         0      --
r35   25eccbe+      jacana_pfn  routed      -13.5      -0.99        +8.8    2         0      --
r36   25eccbe+      jacana_pfn  routed      -4.2       -0.04        +4.2    8         0      --
r37   5992d52       jacana_pfn  routed      +5.0       0            +6.9    4         0      --
r38   5992d52+      jacana_pfn  routed      +11.5      0            +8.2    10        0      --
r39   44e7fbb+      jacana_pfn  routed      +9.2       0            -18.0   5         --     --
r40   44e7fbb+      jacana_pfn  routed      -7.0       -0.03        +0.3    4         --     --
r41   44e7fbb+      jacana_pfn  routed      -3.2       -0.003       +8.1    5         --     --
r42   44e7fbb+      jacana_pfn  routed      +8.4       0            +2.5    1         --     --
r43   90f6d0c       jacana_pfn  routed      +11.1      0            +7.2    2         0      --
r44   90f6d0c+      jacana_pfn  routed      -5.7       -0.05        +5.6    2         --     --
r45   90f6d0c+      jacana_pfn  routed      +1.3       0            +4.7    2         --     --
r46   90f6d0c+      jacana_pfn  routed      +15.0      0            +7.5    6         --     --
r47   90f6d0c+      jacana_pfn  routed      +4.5       0            +3.4    2         --     --
r48   90f6d0c+      jacana_pfn  routed      +13.3      0            +6.2    1         0      --
r49   90f6d0c+      jacana_pfn  routed      +2.6       --           -0.3    --        --     --
r50   90f6d0c+      jacana_pfn  routed      -1.1       -0.001       +5.8    5         0      --
r51   90f6d0c+      jacana_pfn  routed      +13.9      0            +4.3    5         0      --
r52   90f6d0c+      jacana_pfn  routed      +0.4       0            +10.2   2         0      --
r53   a24e132       jacana_pfn  routed      +11.1      0            +7.2    2         0      --
r54   a24e132+      jacana_pfn  routed      +6.2       0            +8.5    2         0      --
r55   49c30e8       pfn_slice   routed      +26.7      0            +8.7    --        0      --
r55   49c30e8       jacana_pfn  routed      +8.2       0            +10.2   --        0      --
r56   103ce35       pfn_slice   routed      +18.8      0            +9.2    23        0      --
r56   103ce35       jacana_pfn  routed      -6.6       -0.052       +8.3    --        0      --
r57   103ce35+      jacana_pfn  routed      +8.6       0            +9.9    --        0      --
r58   dabb0cb+      jacana_pfn  routed      -1.8       --           +7.2    --        0      --
r59   103ce35+      pfn_slice   routed      +26.9      0            +7.1    --        0      --
r59   103ce35+      jacana_pfn  routed      -9.1       --           +9.1    --        0      --
r60   103ce35+      pfn_slice   routed      +26.2      0            +7.7    --        0      --
r61   198a47a       jacana_pfn  routed      +5.9       0            +8.7    1         0      --
r62   198a47a+      jacana_pfn  routed      +2.8       0            +10.0   --        0      --
r63   5902478       jacana_pfn  routed      +0.8       0            +8.3    1         0      --
r64   5902478+      jacana_pfn  routed      +10.0      0            +10.1   3         0      --
r65   eea5f62       jacana_pfn  routed      +6.7       0            +9.1    4         0      --
r66   5902478+      jacana_pfn  routed      +11.6      0            +10.0   2         0      --
====  ============  ==========  ==========  =========  ===========  ======  ========  =====  =============

In r10 the slice is r09's, rebuilt from the same inputs with byte-equal
results, and only its abstract changed; the top's reference register for
port budgets is picked on estimated and extracted wires from r10 on, so its
figures are not comparable with r09's. Run t03's setup and hold are those
of its slack check.

In r11 the top has the grid of review row S10 (record t01_top_signoff.rst,
section 5), all its egress port registers clocked 10 ps ahead of the mean,
and a second routed repair after the SDC is read again. The slice is r09's.
r12 narrows the spine's M7 straps to 0.544 um, a width of the kit's width
table, and r13 keeps each egress port register's clock feed within 40 um
of it (record t01_top_signoff.rst, section 5). Global routing of r10 to r13
ended with no overflow, but 4 to 19 tracks over the capacity that the layer
adjustment leaves (30% held back on M2 and M3, 15% above), at the east end
of the spine beside the canvas pins and in the ingress. Detailed routing
finished there without a marker.

From r14 on the slice has its spare cells, and r14's slice is the one in
every later top run. The top runs r15 to r23 try ways of clocking the
egress port registers early and of balancing the slices against the top,
given with their port skew and flat timing in record r14_closure.rst; r17
stopped at the clock tree and r20 stands for seven variants side by side.
Run r23's layout is the one that runs s05, t09 and t10 judge. Runs r24
and r25 cut the slice's spare groups to 42 and 38, to bring the slice's
utilization under 62.5%, and the top then lost its hold or setup margin,
so r23's 66 groups stayed.

Runs r26 to r29 start from commit d1e69a1 with changes that were not
committed (d1e69a1+), given in record r24_slice_area.rst: the slice's
placement repair with the scan inputs at three periods (r26 with scan_out
too, r27 without), in r28 r27's layouts with the top's late hold buffers
taken out on the routed database, and in r29 r28's with the slices' clock
pins built 8 ps early. The slice of r28 and r29 is r27's. The
slice reached 62.17% and 62.22% utilization, and the top's egress outputs
lost their setup (r26, r27, r29) or their hold aim (r28), so the committed flow
is unchanged.

Run r30 is the flow of commit 2933591, whose routed step in the slice took
out or shrank the scan hops' spare hold buffers and brought the slice to
62.38%, with r14's timing. The top built on the new slice views missed
setup at the canvas outputs against the register that its SDC picked,
while sign-off's timing checks of the same layout passed. Run r31 added a
last hold repair at the top against the fast corner's own reference
register (2933591+, not committed). Commit 19abf95 backed the step out.
In r32 (commit 79a3975) it returns as a stage of its own after the
slice's routed database, and the top's layout stages read the views of
that database from before the ECO. The slice reaches 62.38%, the layout
views are byte-equal to r14's and the top's DEF to r23's. Record
r30_scan_hold_eco.rst gives the three runs.

Runs r33 to r38 build the top on the slice's final views with the canvas
selects kept in the RTL and a 21 ps egress lead. From r34 on, the flow's
setup and hold at the stream ports count from a register near the mean far
from each stream, so they read lower than against the SDC's own reference.
r37 sizes the spine back to the die-area goal, and r38 takes the reference
by shared clock path. None of these changes is in the flow, which stays at
r32 (commit 2f4c0f7 backs them out). Record
r33_canvas_references.rst gives the six runs and the canvas ports against
every reference register.

Runs r39 to r53 change the top's egress and its flow (44e7fbb+ and
90f6d0c+ are those commits with changes that were not committed). r39 and
r40 select the canvas port registers by ``cv_tready`` at their inputs, and
r41 to r53 keep the two canvas words of r34, size the spine at 61% density
and hold the canvas port logic beside the pins during global placement,
with several egress leads. r43 is the flow of commit 90f6d0c, on the
slice's views from before its ECO, and r44 to r47 build it on the final
views. r48 to r52 try other leads and more hold at ``cv_tready``, and r53
(commit a24e132) is r43 with slower input buffers at ``cv_tready`` in the
finish stage. r54 leads cv_tready's capture registers further. The router
markers of r39 to r47 were not kept. Record r39_canvas_port_cells.rst
gives the sixteen runs.

Runs r55 to r62 lay both levels out anew after the weight staging, TAP
edge and core-reset changes of the RTL. r55 and r56 are the two versions
of the slice's weight write (commits 49c30e8 and 103ce35), and r61
(commit 198a47a) holds the registers that capture ``cv_tready`` in the
canvas port box. r57 to r60 and r62 were made in scratch copies to find
the cause of r56's setup at ``cv_tready`` (a + names the commit with
changes that were not committed, such as the slice views of another run).
Their overflow was not kept. Record r55_weight_staging.rst gives the
runs.

Runs r63 to r66 repair the top's outputs against the least favourable
register near the mean (commit 5902478) and build the slices' clock pins
8, 18, 11 and 13 ps late, on r61's placement and slice. From r63 on the
top's routed setup and hold are those of the flow's own reports, which
count the outputs from those registers. r63, r64 and r66 were made in
scratch copies, and r65 is the design. Record r63_port_references.rst
gives the runs.

From r07 on, the routed figures are the router's own extraction after the
repair on extracted wires, with propagated clocks, setup at SS and hold at
FF. Overflow is that of global routing against the capacity that the
layer adjustment leaves. Global routing accepts no overflow against the
full capacity in this flow, so every routed run ended without one. DRC is
the count of the router's markers after fill. The r07 top row is the last of three top
routes recorded in r07_first_route.rst.

Areas are the placed cell area with the SRAMs at the slice, and without the
slices at the top. In r03 the slice's die was 203.472 x 155.52 um (31,644
um2), so 19,831 um2 was 62.8% utilization; in r05 it is 33,324 um2 at 62.4%.
The top's die is 838.656 x 368.280 um in r03.

2 Sign-off runs
===============

The table gives each whole run of the sign-off command on a routed level,
with the checks that failed. Records s01_slice_signoff.rst and
t01_top_signoff.rst give the reports' lines and what followed. Runs s09
and t15 are the recorded runs in signoff.csv, written by ``make signoff``
from a clean checkout on flow run r65 (record r63_port_references.rst);
s04 and t08, s05 and t09, s07 and t12 (flow run r32, record
r30_scan_hold_eco.rst), then s08 and t14 were recorded before them. Runs s06 and t11 are release 1.0's, under the release bars,
on the layouts of s05 and t09. Runs t06 to t08 judge the same layout,
flow run r13.

====  ==========  ==========  ===========  ==========  ====================================================
Run   Commit      Level       Setup (ps)   Hold (ps)   Failed checks
====  ==========  ==========  ===========  ==========  ====================================================
s01   1bb44f2     pfn_slice   +31.1        +8.0        structure, electrical, drc, ir (7.41%), gatesim
s02   2ab90b3     pfn_slice   +31.1        +8.0        ir (0.668%), gatesim
s03   43b8a79     pfn_slice   +19.1        +8.4        none but the record
s04   f35d25b     pfn_slice   +19.1        +8.4        none: SIGNOFF PASS
t01   4a2aacd     jacana_pfn  -76.6        --          slack (scan inputs to slices); ended out of memory
t02   f35d25b     jacana_pfn  met          -0.8        slack (hold at FF), routing; power and ir stopped; unfinished
t03   bb54389     jacana_pfn  +3.0         +7.5        ir (7.62%); DRC left out; unfinished
t04   abe87d9     jacana_pfn  +7.4         +10.1       clocks (port skew 35.747 ps); DRC left out; stopped
t05   b4269a4     jacana_pfn  +16.5        +9.9        none among 15 finished; DRC left out; stopped
t06   5c23772     jacana_pfn  +12.9        +11.7       record (stale pending row); DRC left out
t07   83036e7     jacana_pfn  --           --          drc alone: passed; its pending row stale
t08   fb0dad3     jacana_pfn  +12.9        +11.7       none: SIGNOFF PASS
s05   db40ae9     pfn_slice   +15.9        +8.1        none: SIGNOFF PASS (clean checkout)
t09   db40ae9     jacana_pfn  +8.2         +9.7        none: SIGNOFF PASS (clean checkout)
t10   db40ae9     jacana_pfn  --           --          drc alone, seed 2: passed
s06   d1e69a1     pfn_slice   +15.9        +8.1        none: SIGNOFF PASS, release bars (clean checkout)
t11   d1e69a1     jacana_pfn  +8.2         +9.7        none: SIGNOFF PASS, release bars (clean checkout)
s07   235459d     pfn_slice   +15.7        +8.1        none: SIGNOFF PASS (clean checkout)
t12   235459d     jacana_pfn  +8.2         +9.7        none: SIGNOFF PASS (clean checkout)
t13   235459d     jacana_pfn  --           --          drc alone, seed 2: passed
s08   e6a3368     pfn_slice   +18.3        +8.7        none: SIGNOFF PASS (clean checkout)
t14   e6a3368     jacana_pfn  +4.0         +8.6        none: SIGNOFF PASS (clean checkout)
s09   30e23eb     pfn_slice   +18.3        +8.7        none: SIGNOFF PASS (clean checkout)
t15   30e23eb     jacana_pfn  +15.0        +7.8        none: SIGNOFF PASS (clean checkout)
====  ==========  ==========  ===========  ==========  ====================================================

Runs t04 and t05 were stopped before they printed their figures, when a
later flow run had replaced their layout. Their setup and hold are those of a
slack check of the same layout (a byte-equal DEF), which their own slack
checks passed.

3 Bench runs
============

The table gives the sustained workload's throughput figure. Run b07 is the
sign-off command's bench check in CI, which also read
``merge_latency_cycles`` 3 from the merge run and the peak window from 3,512
to 5,475 ns.

====  ==========  ===================  ==============================  ==================
Run   Commit      Run                  Change                          cycles_per_kpoint
====  ==========  ===================  ==============================  ==================
b01   a8f2c00     +test=workload       none (threshold 128)            2942
b02   a8f2c00     +test=workload       threshold written as 64         2775
b03   a8f2c00     +test=workload       threshold written as 32         2690
b04   a8f2c00     +test=workload       threshold written as 16         2688
b05   a8f2c00     +test=workload       threshold written as 8          2716
b06   f7a215d     +test=workload       rotation with room, 16 beats    2550
b07   e419b7b     all twelve runs      none                            2550
====  ==========  ===================  ==============================  ==================

4 Mutant runs
=============

The table gives the sign-off command's mutant check at each level (bars: 85%
of 30 mutants over all modules, 70% of 20 in control logic).

===  =============  ==========  ==============  =======  =====================================
Run  Commit         Level       All             Control  Change since the previous run
===  =============  ==========  ==============  =======  =====================================
m01  a8f2c00        jacana_pfn  80% (24 of 30)  80%      first draw
m02  a8f2c00        pfn_slice   pass            pass     first draw
m03  aaf8afa        pfn_slice   83% (25 of 30)  90%      slice re-pipelined, new draw
m04  46c6501        jacana_pfn  90% (27 of 30)  90%      requant sweep, pair maximum, counter
m05  46c6501        pfn_slice   83% (25 of 30)  90%      as m04
m06  c795173        pfn_slice   87% (26 of 30)  90%      configuration words before chunks
m07  8c0f0b7        pfn_slice   87% (26 of 30)  90%      none, survivors listed below
m08  8c0f0b7        jacana_pfn  90% (27 of 30)  90%      none, survivors listed below
m09  after 8c0f0b7  pfn_slice   87% (26 of 30)  95%      workload cycle count, stuck-open word
m10  after 8c0f0b7  jacana_pfn  93% (28 of 30)  90%      as m09
m11  e6a3368        pfn_slice   87% (26 of 30)  95%      weight staging, TAP edges, new draw
m12  e6a3368        jacana_pfn  93% (28 of 30)  90%      as m11
m13  30e23eb        pfn_slice   87% (26 of 30)  95%      none (the top's layout only)
m14  30e23eb        jacana_pfn  93% (28 of 30)  90%      as m13
===  =============  ==========  ==============  =======  =====================================

Runs m07 and m08 draw on the current RTL with the bench as committed, and
runs m09 and m10 judge the same draws with the bench changes below. The
workload run now fails unless it takes exactly the recorded cycle count, so
a change that only moves the slices' timing is caught. The fault run adds
a stuck-open word to the SRAM models (a read of it leaves the output as it
was) and moves its stuck-at-0 in slice 7's row queue from word 0 to word 63.
The models take the word of each fault from a plusarg and keep word 0
without one.

The draws of runs m13 and m14 (the whole runs s09 and t15) are those of
m11 and m12, with the same survivors. The draws of runs m11 and m12 (the
whole runs s08 and t14) leave the same
survivors as m07 and m08, numbered anew: slice 7, 9, 15, 29 (27 before)
and 110, top 20, 23 (22 before), 95 and 99. Mutants 94 and 21 of the older
draws were not drawn again.

The table below gives every survivor of the draws in runs m07 and m08 and
what answers it. The places are those of the draw, numbered as in the
check's list of mutants.

==========  ===  ==========================  ======================  ================================================
Level       No.  Place                       Change                  Outcome
==========  ===  ==========================  ======================  ================================================
pfn_slice   7    slice_mac_array.v:181,      tag2_valid stuck at 1   No test can see it. The extra sums come after
                 sum_enable                                          a point's last capture, and the next point's
                                                                     first word starts every accumulator from 0.
pfn_slice   9    slice_feature.v:138, the    multiply_count != 0     No test can see it. After ten steps the factors
                 cell-centre multiplier      stuck at 1              are 0 and the carries clear, so more steps
                                                                     leave the centre as it is until the next header.
pfn_slice   15   slice_point_buffer.v:144,   count != 0 stuck at 0   Hidden at the top's ports. dp_idle rises early
                 busy                                                only in the cycle of that entry's credit, and
                                                                     the dispatch takes the slices as idle only
                                                                     once every credit is back.
pfn_slice   27   slice_mbist_engine.v:35,    we stuck at 1           No test can see it. Each read step also writes
                 u_short                                             the value that its element writes to the word
                                                                     a cycle later, or the 0 that the word holds in
                                                                     the last element, and the macros read the old
                                                                     word on a write.
pfn_slice   94   slice_feature.v:80,         diff_valid stuck at 0   Caught in m09 by the workload run, which now
                 ordered_ready               in !diff_valid          fails unless it takes the 49,260 cycles that
                                                                     runs s04 and t08 recorded. The mutant takes
                                                                     49,574.
pfn_slice   110  slice_point_buffer.v:123,   reset lost              Hidden at the top's ports. The slice's reset
                 entry_valid                                         lasts at least two cycles behind the top's
                                                                     synchroniser, and in the second the reset
                                                                     feature unit pops the held entry.
jacana_pfn  20   pfn_sram_256x64.v:25, BIST  BIST chip enable        No test can see it. It adds three reads of
                 multiplexer of u_slice_6    stuck at 1              word 0 after the run's last compare, and the
                 point memory 0                                      point buffer takes no read data that it did
                                                                     not request.
jacana_pfn  21   pfn_sram_64x256.v:27, BIST  BIST address bit 0      Caught in m10 by the fault run, with word 0 of
                 multiplexer of u_slice_6    inverted                that macro stuck open (fail bit 57). March C-
                 row queue (u_low)                                   finds such a word only where an element starts
                                                                     on it, and with the bit inverted the elements
                                                                     that count up start on word 1.
jacana_pfn  22   pfn_clock_gate.v:12,        test enable stuck at 0  No test can see it. scan_en is 0 in every
                 u_spine_3.u_dp_gate                                 functional run, as the scan entry of the
                                                                     sign-off configuration holds it.
jacana_pfn  95   slice_point_buffer.v:144,   count != 0 stuck at 0   Hidden at the top's ports, as in the slice's
                 busy of u_slice_6                                   draw.
jacana_pfn  99   slice_mac_array.v:55,       last_sub stuck at 1     No test can see it. At COLUMNS = 32 a word
                 point_end of u_slice_2                              takes one cycle, so sub stays 0 and last_sub
                                                                     is always 1.
==========  ===  ==========================  ======================  ================================================

Stuck bits do not catch mutant 21. With it, a stuck-at-0 at word 0 or at
word 1 of the same macro was still reported and the run passed, because the
inverted bit only changes the order of the addresses. A BIST address bit
stuck at 0 or 1 is found without any injected fault, because March C- sees
the aliased words. A copy of the 64x256 wrapper with BIST address bit 5 held
at 0 set the fail bits of all 56 such macros (MBIST_STATUS fail bits
fe7f3f9fcfe7f3f9fc), in a bench built by hand beside run m10. With no
mutant on, a fault word beyond the macro (word 64) left its fail bit clear
and the run failed.

The sign-off's gate-level runs were not repeated. The top's final netlist
passed the changed workload and fault runs from two random starts and from
all ones, in a bench built by hand from the netlist of run t08. The slice's
netlists were not run with the changed bench. The coverage check still
passes after run m10, at 99.6% of lines and 99.6% of branches in the slice
and 99.5% and 99.3% at the top.

5 Records
=========

* r01_first_synthesis.rst: cell count by unit at the first synthesis.
* r02_first_placement.rst: first placement of both levels and its worst paths.
* b01_throughput.rst: the workload's throughput miss and the piece threshold.
* r05_timing_rounds.rst: the RTL and layout changes that brought both levels
  near the placed aim, and the estimate change of r06.
* c01_own_checks.rst: the project's own checks and bench additions, each
  seen to fail on a bad input.
* r07_first_route.rst: the first clock trees and routes of both levels, the
  SRAM clock feeds, the SRAM joint and the slice abstract at the top.
* s01_slice_signoff.rst: the first whole sign-off runs of the slice, with
  the grid, port-buffer and gate-level fixes that followed.
* t01_top_signoff.rst: the whole sign-off runs of the top and its flat
  timing, with the constraint and flow changes that followed, up to the
  top's SIGNOFF PASS in run t08.
* r14_closure.rst: spare cells, the egress and slice clock offsets built by
  the tree builder, routability-driven placement, and the closing sign-off
  runs s05, t09 and t10 from a clean checkout.
* r24_slice_area.rst: the attempts to bring the slice's utilization under
  62.5% (runs r24 to r29) and the top's egress outputs in each.
* r30_scan_hold_eco.rst: the slice's scan hold ECO (62.38%), the top built
  on its views, how the egress outputs' setup follows the register picked
  as nearest the mean clock arrival (runs r30 and r31), and the ECO as a
  stage of its own with the top built against the views before it (r32).
* r33_canvas_references.rst: the canvas ports timed against every
  register near the mean clock arrival, the two timers' treatment of a
  reference pin, the kept output selects, the 21 ps lead and the flow's
  stream references, with the top on the slice's final views (runs r33 to
  r38), none of which stayed in the flow.
* r39_canvas_port_cells.rst: the canvas port logic at the pins, the kept
  canvas words, the egress leads and the hold at ``cv_tready`` of runs r39
  to r54, and the review of port registers selected by ``cv_tready``.
* r55_weight_staging.rst: the weight staging in the weight SRAM, the TAP's
  falling-edge updates, the results kept through a core reset, the
  workload's new cycle count, and the layouts of runs r55 to r62.
* r63_port_references.rst: the top's outputs repaired against the least
  favourable register near the mean, the slices' clock delay that balances
  flat timing (runs r63 to r66), and the whole sign-off runs s09 and t15.
* s06_release_1_0.rst: release 1.0, the whole runs s06 and t11 under the
  release bars from a clean checkout, the hand-off, and every README
  figure against their reports.
