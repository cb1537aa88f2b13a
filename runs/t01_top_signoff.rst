.. ===========================================================================
.. t01_top_signoff.rst : whole sign-off and flat timing of the routed top
.. ===========================================================================

======================================
T01 and T02 Top sign-off, flat timing
======================================

1 Run t01
=========

The first whole sign-off run of the routed top (commit 4a2aacd, flow run
r08) passed structure, placement, crossings, grid, macros, equivalence, the
RTL check, the bench, parasitics, electrical, coverage and corners, and
failed slack in the functional and BIST modes at SS::

   fail setup/func/SS: -0.076649 ns (at least 0), scan_in[8] to
   u_slice_2/scan_in[0]; 20 of 49206 endpoints miss, by 0.7788 ns in all

The 20 paths run from the scan_in ports, whose budget leaves 357 ps inside,
across a slice row to the scan inputs of the north slices. With scan_en at
0 these inputs reach only deselected scan data pins, and the slice's own
sign-off leaves them untimed in those modes by case analysis. The slice's
timing view cannot carry the case, so the top's functional and BIST
constraints now cut setup through the slices' scan inputs, with the reason
written beside the exception. The bench asserts that scan_en and scan_mode
stay at 0 in every run, and scan shift times these paths.

The run then ended without a verdict: the sign-off command was stopped for
lack of memory while the slice's run s03 and a layout run shared the
machine. The top is now run alone, on 4 threads.

2 Flat timing
=============

Flat timing of both netlists, with each slice's SPEF read by path, gave the
figures below at SS in the functional mode. The top alone, with the slices
as timing views, read the same paths as met.

=====================================================  ===========  ===========
Path                                                   Flow r08     Flow r09
=====================================================  ===========  ===========
Slice chain's last flip-flop to the top's scan_out     -34.3 ps     +7.4 ps
``u_egress/ready_lane_q`` to ``cv_tdata``              -4.9 ps      -7.7 ps
Worst hold, every mode and corner                      +6.7 ps      +4.3 ps
=====================================================  ===========  ===========

The flow had given scan_out three functional periods, as the slice's scan
ports, but the last flip-flop of each slice chain toggles in functional
operation and its path to the south edge keeps its budget there. The top
now repairs scan_out at one period.

The egress outputs count their budget from the mean clock arrival at the
registers. Flat timing takes that mean over the slices' 97,000 registers
too, which lie about 25 ps before the top's, so these outputs lose that
much against the top alone. The top now aims 15 ps higher on setup, which
took the top alone from +5.8 to +14.8 ps but left the flat figure at
-7.7 ps. It stays in signoff/pending as ``flat_wns_ps``.

3 Run t02
=========

Run t02 (commit f35d25b, flow run r09) ran alone on 4 threads and passed
structure, placement, equivalence, grid, crossings, LVS, electrical,
corners, macros, coverage, the bench, the timing checks of the constraints
(exceptions, constrained, clocks, sdc) and the gate-level runs. Setup is met
in every mode. Two checks failed::

   fail hold/func/FF: -0.000782 ns (at least 0), cv_tready to
   u_egress/ready_lane_q[4]$_DFF_P_/D; 10 of 49200 endpoints miss
   fail rules/Lef58EolKeepOut/M5: 9742 in routing/violations.txt:
   _04747_ and inst:u_slice_0 at 4.032 214.464 um, ...

The hold miss is on the cv_tready inputs, whose egress registers are
clocked 43 ps after the reference register at FF, where the router's own
extraction read +7.6 ps. The end-of-line markers lie where the top's M5
wires meet the slices' pin edge; the router's own check did not report
them. DRC, power, IR, mutants and the level check had not finished when
the work stopped, and the run is not recorded. Both failures and the
unfinished checks stand in signoff/pending.
