.. ===========================================================================
.. r55_weight_staging.rst : weight staging, TAP edges and both layouts again
.. ===========================================================================

==================================================================
R55 to R62 Weight staging, TAP update edges and both layouts again
==================================================================

1 Cause
=======

Three faults were found by tests of the RTL at commit dabb0cb against the
Jacana-PFN Interface Specification (Design Review, rows N1 to N3):

* One 128-bit staging register served all twenty weight words, so low
  halves of words t1 and t2 followed by their high halves stored t1 with
  the low half of t2. The canvas was wrong, with no error.
* The TAP loaded MBIST_CTRL, STAT_CTRL and the instruction on the rising
  edge that leaves Update-DR or Update-IR, and cleared the requests on the
  first rising edge in Test-Logic-Reset. With TCK stopped low after the
  falling edge, nothing took effect.
* A core reset cleared the fail bits, the snapshot and the acknowledge in
  one ``clk`` cycle while the TAP still saw the old done and acknowledge
  for two TCK edges, so MBIST_STATUS could read done 1 with fail 0 for
  failing SRAMs.

2 Fixes
=======

The RTL changes are in commits 49c30e8 and 103ce35. Each weight half is
written into the weight SRAM in the cycle after it arrives, a low half into
the upper bits of row 32 + t and a high half, with that row read back as it
arrives, into row t. The dispatcher leaves the cycle after every weight
half free. The TAP updates on the falling edge of TCK. The fail bits and
the snapshot have no reset, the reset sets the acknowledge unequal to the
request, and a snapshot copy waits until the acknowledge that the TAP sees
has returned through a new synchroniser. The testbench's config, tap and
bist runs check the three cases (commits c4f9acb to 1067fa2). Each check
failed on the RTL of dabb0cb.

The workload's exact count moved from 49,260 to 49,290 cycles at seed 1.
The free cycles after the weight halves of the configuration packets add
29 cycles. One more comes from the point stream driver of the testbench,
which put the next beat on the port in the same rising-edge step in which
a test queued it. Verilator and the four-state simulator ordered the two
differently, so the first beat moved by a cycle between them (49,290
against 49,289). The driver now puts beats on the port at the falling
edge, and both simulators give 49,290.

3 Layouts
=========

Both levels were laid out anew from the changed RTL. The figures are the
flow's own, on the router's extraction, except where sign-off is named.

==========  ===========  ================================  ==============================
Run         Slice        Slice width, die (um, um2)        Top (setup, hold at cv_tready)
==========  ===========  ================================  ==============================
r55         +26.7 ps     218.592, 33,995 (goal 33,930)     +8.2 ps, +10.2 ps (die 335,046)
r56         +18.8 ps     218.160, 33,928                   -6.5 ps, +12.3 ps
r57 (d)     r32's        --                                +8.6 ps, +17.7 ps
r58 (d)     r56's        --                                -1.3 ps, +7.8 ps
r59 (d)     +26.9 ps     218.160, 33,928                   -9.1 ps, +9.1 ps
r60 (d)     +26.2 ps     218.592, 33,995                   --
r61         r56's        218.160, 33,928                   +5.9 ps, +8.7 ps
r62 (d)     r59's        218.160, 33,928                   +2.8 ps, +10.0 ps
==========  ===========  ================================  ==============================

Runs marked (d) were made in scratch copies to find a cause and are not in
the design.

* r55 (commit 49c30e8) had a 2-to-1 select on the low half of the write
  word. It widened the slice by one 0.432 um step, past its die-area goal,
  and the top's die with it.
* r56 (commit 103ce35) writes the half register and the SRAM's own read
  data with no select, and puts the half register behind a clock gate. The
  slice is 218.16 um wide again with 45,585 synthesized cells. The top
  missed setup at ``cv_tready``, and sign-off's slack check on its layout
  read the same (run alone, ``--only parasitics,slack,clocks``)::

     fail setup/func/SS: -0.007803 ns (at least 0), cv_tready to
       u_egress/ready_lane_q[6]$_DFF_P_/D; 13 of 49180 endpoints miss

  The top's registers reached the clock 517.7 ps after the port at SS,
  against 454.9 ps in r53, and the slice's tree 22 ps later than before.
* r57 built the new top on the slice views of r53 and r58 the old top on
  the new views. The new views alone moved the top's tree later, so the
  slice's tree was looked at. r59 gates only the 128 half flops and gives
  the six row bits an enable, which took the slice's tree back to seven
  levels (205 to 229 ps), and r60 takes the clock gate away, which gave
  nine levels and the wider slice again. r59's top still read -9.1 ps at
  ``cv_tready``.
* The paths showed why. In r56 and r59 the 16 lane registers that capture
  ``cv_tready`` stood apart from the other two, behind a second buffer
  level and two hold buffers, and their clock at FF came 30 ps later
  against the reference than in r57, where one buffer drove all 18. Their
  setup plus 1.67 times their hold was 14 ps in r56 and 6 ps in r59.
* r61 (commit 198a47a) holds all 18 capture registers in the canvas port
  box during global placement. The window rose to 20 ps on r56's slice, and
  to 19.5 ps on r59's (r62). r61 is the design.

4 Figures of r61
================

The table gives the flow's figures of both levels.

==================================  ==============  ==============
Figure                              Slice           Top
==================================  ==============  ==============
Setup, routed                       +18.8 ps        +5.9 ps
Hold, routed                        +9.2 ps         +8.7 ps
Router markers                      0               0
Global routing overflow             23 tracks       1 track
Die                                 33,928 um2      334,187 um2
Synthesized cells                   45,585          55,523
==================================  ==============  ==============

5 Whole sign-off (s08, t14)
===========================

A fresh clone of commit e6a3368, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` and
wrote runs/signoff.csv. Its layouts are byte-equal to those of flow run r61
in the working build (final DEF MD5 fc9e6b10 for the top, 6bab8e33 for the
slice). Both levels passed::

   SIGNOFF PASS pfn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jacana_pfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Two of the project's own checks failed, so ``make signoff`` ended with an
error. Both are listed in signoff/pending::

   FAIL port picks: canvas setup -4.8 ps against one of the picks
   FAIL flat_wns_ps: -13.6 ps (at SS)

A run of sign-off's clocks check before the finish stage's reset clock step
read the east reset synchroniser 36.7 ps ahead of the mean, over the limit
of 35.7 ps. With the step, t14 reads 32.4 ps. The table gives the main
figures against runs s07 and t12.

================================  ==============  ==============
Figure                            s07, t12        s08, t14
================================  ==============  ==============
Slice setup, hold                 +15.7, +8.1 ps  +18.3, +8.7 ps
Top setup, hold                   +8.2, +9.7 ps   +4.0, +8.6 ps
Top port registers' skew          31.3 ps         32.4 ps
Static drop, slice and top        0.461%, 1.41%   0.461%, 1.44%
Power, slice and block            105.9, 884.8    104.8, 875.7
                                  mW              mW
Workload                          49,260 cycles   49,290 cycles
Canvas ports, every reference     -9.0 ps (r32)   -4.8 ps (r61)
Flat setup, hold                  +6.8, +8.1 ps   -13.6, +6.0 ps
================================  ==============  ==============

6 Not done
==========

The canvas aims of +5 ps setup and +8 ps hold against every register near
the mean were not reached. The outputs read -4.8 ps setup and
``cv_tready`` +7.2 ps hold on sign-off's extraction, and flat setup misses
on the same outputs. No change to the canvas outputs was tried after r61,
and no release run was made.
