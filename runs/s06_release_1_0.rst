.. ===========================================================================
.. s06_release_1_0.rst : release 1.0, runs s06 and t11, and the README check
.. ===========================================================================

=====================================
S06 and T11 Release 1.0
=====================================

1 The run
=========

Release 1.0 is commit d1e69a1, which holds the record of runs s05 and t09
in runs/signoff.csv and the layouts of flow runs r14 and r23. A fresh clone of it, with an empty
build folder and an empty HOME, ran::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12
   make handoff

The table gives the stages and their times on this machine (15 cores).

=============================================  ==========  ==========
Stage                                          Start       Time
=============================================  ==========  ==========
Both levels from RTL to GDS and views          08:51       6 min
Whole sign-off of pfn_slice, release bars      08:57       30 min
Whole sign-off of jacana_pfn, release bars     09:27       87 min
Own checks (reset, scan, measure)              10:54       3 min
make handoff                                   10:57       8 min
=============================================  ==========  ==========

Both levels gave SIGNOFF PASS under the release bars (``release`` is true
in both reports, and no check was left out)::

   SIGNOFF PASS pfn_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacana_pfn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compared 19 figures of the slice and 20 of the top with
runs/signoff.csv and passed. The lock check had nothing to compare in a
clone outside the project's working tree; ``signoff lock`` in the working
tree passes. The DRC checks drew 71 of the slice's 352 windows and 684 of
the top's 3,420 with the default seed, as runs s05 and t09 did, and passed;
run t10 had passed 684 other windows of the top.

The project's own checks passed except one, as in runs s05 and t09: reset
(533 and 42 control bits known), scan shift (4 and 36 chains, 12,698 and
313,591 bits, none bad), SLVT share (7.55%, 15.64%, 9.15%), port clock
spread (8.1 and 30.0 ps), flat timing (setup +6.2 ps at SS, hold +8.1 ps
at FF, the slices' registers +3.5 ps from the top's) and channels
(0.96 um). The utilization check failed at 62.52% against 62.5%, the one
row of signoff/pending, so ``make signoff`` ended with an error.

``make handoff`` built its 39 files. Each file's SHA-256 sum equals the one
that the hand-off of runs s05 and t09 gave, and the top's DEF and GDS are
byte-equal to flow run r23's (MD5 d09d1d68... and a5317071...).

The reports' check lines follow, in the order the checks finished, with
the lock check's line left out (section 3)::

   signoff 1.6d: pfn_slice (block, asap7); logs in build/signoff/pfn_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  electrical   19 of 19 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  slack        54 of 54 items passed, 235 s
   PASS  corners      14 of 14 items passed, 236 s
   PASS  crossings    6 of 6 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 359 s
   PASS  bench        15 of 15 items passed, 518 s
   PASS  macros       11 of 11 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  exceptions   3 of 3 items passed, 694 s
   PASS  constrained  26 of 26 items passed, 695 s
   PASS  clocks       15 of 15 items passed, 695 s
   PASS  sdc          29 of 29 items passed, 696 s
   PASS  routing      6 of 6 items passed, 774 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1566 s
   PASS  power        3 of 3 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 1812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pfn_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: jacana_pfn (block, asap7); logs in build/signoff/jacana_pfn
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  crossings    12 of 12 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 273 s
   PASS  bench        16 of 16 items passed, 278 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 572 s
   PASS  electrical   19 of 19 items passed, 574 s
   PASS  slack        63 of 63 items passed, 590 s
   PASS  corners      14 of 14 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 611 s
   PASS  macros       7 of 7 items passed, 713 s
   PASS  power        4 of 4 items passed, 1231 s
   PASS  exceptions   3 of 3 items passed, 1318 s
   PASS  constrained  26 of 26 items passed, 1319 s
   PASS  clocks       24 of 24 items passed, 1320 s
   PASS  sdc          30 of 30 items passed, 1321 s
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  ir           2 of 2 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  lvs          7 of 7 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 4466 s
   PASS  routing      6 of 6 items passed, 5189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jacana_pfn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

2 Figures against the README
============================

Every figure of the README's targets, power and status sections that a
report of these runs gives was read from that report and compared. The
table gives them; the project's own figures come from the same build.

====================================  ===============================  ===============================  =====
Figure                                README                           Release reports                  Same
====================================  ===============================  ===============================  =====
Setup, slice and top                  +15.9, +8.2 ps                   +15.887, +8.201 ps               yes
Hold, slice and top                   +8.1, +9.7 ps                    +8.064, +9.675 ps                yes
Port registers' skew, top             31.3 ps                          31.334 ps                        yes
Flat timing                           +6.2 ps, +8.1 ps                 +6.2 ps, +8.1 ps (own)           yes
SLVT share                            7.6%, 15.6%, 9.2%                7.55%, 15.64%, 9.15% (own)       yes
Slice utilization                     62.52%                           62.52% (own)                     yes
Plain channels                        0.96 um                          0.96 um (own)                    yes
Canvas read to merged write           3 cycles                         3 (bench)                        yes
Throughput                            2550 cycles/kpoint               2550                             yes
Static drop, slice                    0.461% (3.2 mV)                  0.4609% (3.226 mV)               yes
Static drop, top                      1.41% (9.9 mV)                   1.4141% (9.899 mV)               yes
Sum x 1.25                            2.34%                            2.344%                           yes
Die area                              33,928 and 334,429 um2           33,928.2 and 334,429.0 um2       yes
Coverage, slice (lines, branches)     99.6%, 99.6%                     99.63%, 99.58%                   yes
Coverage, top                         99.5%, 99.3%                     99.51%, 99.34%                   yes
Mutants, slice (all, control)         26, 19                           86.7% of 30, 95% of 20           yes
Mutants, top                          28, 18                           93.3% of 30, 90% of 20           yes
Synthesized cells, slice and top      45,916 and 55,534                45,916 and 55,273                no
Power, slice (total, int., sw.,       106.1, 56.3, 12.5, 1.2, 7.3,     106.06, 56.34, 12.47, 1.25,      yes
leak., clock, macros)                 71.4 mW                          7.27, 71.44 mW
Power, top                            886.3, 26.3, 11.0, 0.43, 16.5,   886.25, 26.29, 11.01, 0.434,     yes
                                      848.5 mW                         16.51, 848.52 mW
Peak window                           3,512 to 5,475 ns, 2,749 cycles  3512 to 5475 ns, 2749.3 cycles   yes
DRC stock markers                     46,648 and 1,152,325             46,648 and 1,152,325             yes
====================================  ===============================  ===============================  =====

The top's synthesized cell count in the README was 55,534, a count from
synthesis run r05 that the specification gives for that run; the sign-off
report of runs t09 and t11 reads 55,273. The README and the share of the
top's spare cells in the specification (section 9.3) now give 55,273, and
the share stays 1.04%.

3 Not run
=========

* The lock check found no locked files beside the clone; ``signoff lock``
  ran in the working tree instead.
* The IR pictures in doc/images were not drawn again for this run. Drawn
  from its voltage data with ``make ir-images``, they came out byte-equal
  to the committed ones, which name runs s05 and t09.
* No DRC window beyond those of runs t09 and t10 was drawn.
