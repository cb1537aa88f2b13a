.. ===========================================================================
.. integration.rst : Jacana-PFN notes for SoC integration
.. ===========================================================================

=================
Integration Notes
=================

1 Design
========

``jacana_pfn`` is a hard macro of 896.256 x 372.870 um that encodes lidar
pillars into a bird's-eye-view canvas. It takes points from the voxelizer on
a 128-bit AXI4-Stream on its west edge and sends canvas cells to the NPU on a
512-bit AXI4-Stream on its east edge. A TAP on its own clock runs memory BIST
and reads status. Eight hardened slices (``pfn_slice``) sit in two rows on
either side of an east-west spine that holds the top logic. The block has one
supply (VDD and VSS) and is fed from bumps over its whole outline.

The ports, packets and registers are given in the Jacana-PFN Interface
Specification, and the design in the Jacana-PFN Specification. The figures
below come from flow run r65 and from the whole sign-off runs s09 (slice)
and t15 (top), made from a clean checkout at commit 30e23eb. Release 1.0
(commit d1e69a1) was signed off under the release bars in runs s06 and t11
on the layouts of flow runs r14 and r23, and its hand-off files equal those
of runs s05 and t09; no release has been made of the present design. Pin and
grid positions, which every later run kept, were read from flow run r13.
Every table names the run that gave its figures.

2 Hand-off views
================

2.1 Views
---------

The hand-off views are listed in the table below. ``make handoff`` builds
them from the routed layouts and the sign-off runs into ``build/handoff/``
and fails when any of them is missing.

==========  ============================================  =====================  ===============================
View        Contents                                      Corners or modes       File
==========  ============================================  =====================  ===============================
GDS         ``jacana_pfn`` with the eight slices merged   none                   ``jacana_pfn.gds``
LEF         Abstract of each level                        none                   ``<level>.lef``
Liberty     Timing model of each level                    SS, TT, FF             ``<level>_<corner>.lib``
Netlist     Final Verilog netlist of each level           none                   ``<level>.v``
SPEF        Parasitics of each level                      all three corners      ``<level>.spef``
SDC         Constraints of each level                     func, shift, bist;     ``constraints/<level>/<mode>_<corner>.sdc``
                                                          SS and FF
IR maps     Static drop of each rail of each level        TT, func               ``ir/<level>_<rail>.png``, ``ir/<level>/``
Power       Power of each level with its workload         TT, func               ``power.txt``
==========  ============================================  =====================  ===============================

Each Liberty view is written in a session of its own with its one corner
loaded. Its constraints leave out the input driver, so that no arc of the
view counts it. The slice's views carry its clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, against
which the top's clock tree is balanced.

The slice's views are those of its final layout, after the ECO stage that
trims its scan hold buffers (Jacana-PFN Specification, section 9.1). The
top was placed and routed against views of the slice from before that
stage. The stage changes no cell on a path through the slice's ports, and
the two sets of views differ by hundredths of a picosecond. The top's own
views, its sign-off and flat timing use the final ones.

The project's constraints take the reference of the port budgets from the
mean clock arrival at the port registers, which the timer resolves on the
loaded layout. The hand-off SDC is therefore written by the timer from those
constraints on the final layout, with the reference register named, so that
it stands alone. The reference register differs between corners, so each
mode has one file for SS and one for FF. Each hand-off SDC is read back
alone and checked to give the same worst setup and hold slack as the
project's constraints within 0.1 ps, and ``constraints/slack_check.txt``
lists the comparison. ``SHA256SUMS`` lists every file of the collection.

2.2 Corners and slack
---------------------

The corners are given in the table below. One set of RC rules serves every
corner, so one SPEF serves all three (wire capacitance 72.84 pF in
the slice and 178.26 pF in the top at every corner, runs s09 and t15).

======  =======  ===========  ===========================================
Corner  Supply   Temperature  Used for
======  =======  ===========  ===========================================
SS      0.63 V   100 C        Setup and hold, every mode
TT      0.70 V   25 C         Setup and hold, power, static IR, clock slew
FF      0.77 V   0 C          Setup and hold, every mode
======  =======  ===========  ===========================================

Clock uncertainty, derates and the budgets behind them are given in the
Jacana-PFN Specification (section 11). The worst slack that sign-off read in
the functional mode is given in the table below. The BIST mode reads the
same, and scan shift reads setup +940.6 ps (slice) and +462.1 ps (top) at SS.

======  ===================  ==================  ===================  ==================
Corner  Slice setup (s09)    Slice hold (s09)    Top setup (t15)      Top hold (t15)
======  ===================  ==================  ===================  ==================
SS      +18.3 ps             +26.1 ps            +15.0 ps             +24.5 ps
TT      +85.6 ps             +15.1 ps            +76.5 ps             +14.3 ps
FF      +123.1 ps            +8.7 ps             +110.1 ps            +7.8 ps
======  ===================  ==================  ===================  ==================

The top is timed with the slices' Liberty views. Flat timing of both
netlists, one corner a session, reads setup +7.3 ps at SS, at
``cv_tready``, and hold +9.1 ps at FF (flow run r65). Every crossing
between slice and top meets setup with +19.2 ps and hold with +26.0 ps.

3 Outline and pins
==================

3.1 Outline
-----------

The outlines of both levels are given in the table below. The slice's core
fills its die, and the top's core is the spine between the two rows of
slices.

==============  ======================  ============  ===========  ===========
Level           Outline                 Die area      Core area    Run
==============  ======================  ============  ===========  ===========
``jacana_pfn``  896.256 x 372.870 um    334,187 um2   44,525 um2   r65
``pfn_slice``   218.16 x 155.52 um      33,928 um2    33,928 um2   s09
==============  ======================  ============  ===========  ===========

Slices 0, 2, 4 and 6 are placed R0 at y = 214.11 um, and slices 1, 3, 5 and
7 mirrored about the x axis (MX) at y = 2.97 um, both rows from x = 2.88 um
at a pitch of 224.064 um (flow run r65). Every slice faces the spine with its
pin edge. The top routes signals on M2 to M7 and the slice on M2 to M6
(runs t15 and s09). M8 and M9 carry the supply mesh over the whole outline,
so the SoC routes nothing across the block.

3.2 Pins of the top
-------------------

The pins of ``jacana_pfn`` sit on the edges given in the table below
(flow run r13). Positions are along the edge from the lower left corner.

=====  =====  ========  ==================  ===============================================
Edge   Pins   Layers    Position (um)       Ports
=====  =====  ========  ==================  ===============================================
West   132    M4, M6    y 182.5 to 190.4    ``pt_tdata``, ``pt_tvalid``, ``pt_tlast``,
                                            ``pt_tuser``, ``pt_tready``
East   516    M4, M6    y 174.4 to 198.4    ``cv_tdata``, ``cv_tvalid``, ``cv_tlast``,
                                            ``cv_tuser``, ``cv_tready``
South  10     M5, M7    x 418.1 to 446.2    ``clk`` and ``rst_n`` (x 446.2), ``tap_*``,
                                            ``scan_en``, ``scan_mode``
South  72     M5, M7    x 89.3 to 860.4     ``scan_in``, ``scan_out``
North  0
=====  =====  ========  ==================  ===============================================

3.3 Pins of the slice
---------------------

For reference, all 689 signal pins of ``pfn_slice`` are on its south edge
on M5 (flow run r13). ``clk`` sits at x = 123.5 um, the dispatch pins at
x = 83.1 to 119.0 um, the readout word across the whole edge, and the BIST,
reset and request pins at x = 116 to 129 um. The slice's supply pins are its
M6 straps. The ports are given in the Jacana-PFN Interface Specification
(section 7).

4 Power grid and bumps
======================

4.1 Mesh
--------

Bumps feed an M8 and M9 mesh over the whole outline, and M7 straps carry
the supply down to each slice's M6 straps. The mesh is given in the table
below (flow run r13). The lower layers are given in the Jacana-PFN
Specification (section 10).

=====  ===========  ==========  =====================  ==========================  ============
Layer  Direction    Width (um)  VDD and VSS alternate  First strap (um)            Straps a net
=====  ===========  ==========  =====================  ==========================  ============
M8     Horizontal   1.9         every 3.0 um           VDD y 1.5, VSS y 4.5        62
M9     Vertical     1.9         every 3.125 um         VDD x 2.815, VSS x 5.940    143
=====  ===========  ==========  =====================  ==========================  ============

4.2 Bumps
---------

The sign-off IR runs feed the top from the bump pattern given in the table
below, which the grid stage writes for the placed outline (flow run r13).

==========================  ==========================================================
Item                        Value
==========================  ==========================================================
Array                       18 columns by 8 rows, 144 bumps, centred on the outline
Pitch                       50 um in x and y
First bump                  Column 0, row 0, at x 23.128 um and y 11.570 um from the
                            lower left corner
Net                         VDD where column plus row is even, VSS where it is odd
                            (72 each)
Pad                         16 um, over two M9 straps of its own net
Feed in the IR model        Five points 3 um apart on each of the two straps, 720
                            points a net
==========================  ==========================================================

The SoC's bump plan must place a bump of the given net at each of the 144
positions, with its pad landing on the M9 straps of that net. The static
drop below holds only for this pattern. A bump plan with another pitch,
phase or assignment of nets needs a new IR run with its own feed points.

4.3 Rail currents
-----------------

The currents at the peak window are given in the table below. The current
of a rail is the level's power at the TT supply of 0.70 V. Each slice's
current is part of the top's.

====================================  =====================  =====================
Figure                                ``pfn_slice`` (s09)    ``jacana_pfn`` (t15)
====================================  =====================  =====================
Current of each rail                  150 mA                 1.25 A
Feed points, VDD and VSS              560 and 580 on M6      720 and 720 on M9
Mean current a bump                                          17.5 mA
Largest current a bump, VDD and VSS                          about 56 mA and 34 mA
                                                             (run t08)
Largest current in one grid segment   0.69 mA and 0.61 mA    10.3 mA and 5.24 mA
                                      (run s04)              (run t08)
====================================  =====================  =====================

The largest bump currents were summed from the IR run's segment currents
that leave each pad's area. Those currents carry no sign, so current that
passes under a pad is counted on its way in too, and the sum over all bumps
exceeds the rail current by 3.6% (VDD) and 1.0% (VSS). The two figures are
therefore upper estimates.

5 Clocks
========

The SoC supplies both clocks, as the table below gives them.

=========  ===========  ============================  =================================================
Clock      Port         Frequency                     Source
=========  ===========  ============================  =================================================
``clk``    ``clk``      1.4 GHz in ``func`` and       SoC core clock, and the tester's scan clock in
                        ``bist``, 200 MHz in          ``shift``
                        ``shift``
``tck``    ``tap_tck``  50 MHz                        SoC test controller, asynchronous to ``clk``
=========  ===========  ============================  =================================================

The insertion delay from each clock port to the register clock pins is given
in the table below, as mean with the range, midway between early and late
arrival (flow run r65). The SoC balances the registers that face the
streams against the mean at the top's port registers.

==========================================  ======================  ======================  ======================
Clock pins                                  SS (ps)                 TT (ps)                 FF (ps)
==========================================  ======================  ======================  ======================
Top, ``clk``, 23,986 registers              467.0 (442.4 to 478.3)  360.9 (343.2 to 372.3)  305.6 (288.2 to 318.5)
Top, ``clk``, 1,222 port registers          466.2                   361.8                   307.4
Top, ``tck``, 98 registers                  174.4 (173.7 to 175.2)  132.9 (131.9 to 133.6)  112.0 (110.4 to 113.0)
Slice, ``clk``, 12,255 registers            212.0 (202.8 to 219.5)  165.6 (158.4 to 172.4)  141.0 (133.4 to 147.7)
Slice, ``clk``, 678 port registers          207.5                   162.0                   137.8
Slice, ``clk``, 9 SRAMs                     176.8                   138.7                   118.7
==========================================  ======================  ======================  ======================

The top's port registers lie at most 24.4 ps (SS), 17.8 ps (TT) and 14.3 ps
(FF) from their mean in the functional mode, against a limit of 35.7 ps
(flow run r65). Sign-off's clocks check on the same layout read 23.9 ps at
SS, with the mean at 472.8 ps (run t15).

Three offsets are built into the top's tree on purpose (Jacana-PFN
Specification, section 8.1): the 56 egress registers of the canvas stream
lead the tree by 18 ps, the east reset synchroniser by 25 ps, and the
slices' clock pins come 11 ps later than their views' insertion delay
asks. An SoC register that talks to the canvas
stream sees the egress registers through the port budgets, which count from
the mean.

The slice's Liberty views give the clock tree path arcs in the table below,
for a rising ``clk`` with an input transition of 20 ps (flow run r61).

=======================  ==========  ==========  ==========
Arc                      SS (ps)     TT (ps)     FF (ps)
=======================  ==========  ==========  ==========
``min_clock_tree_path``  153.5       119.4       100.6
``max_clock_tree_path``  221.7       175.2       150.4
=======================  ==========  ==========  ==========

6 Resets
========

Both resets are active low and assert asynchronously. Their minimum lengths
and constraints are given in the table below. Their effects are given in the
Jacana-PFN Interface Specification (section 6).

==============  ======================  ==================================  ======================================
Reset           Minimum length          Release                             Delay from the port, at most
==============  ======================  ==================================  ======================================
``rst_n``       32 ``clk`` cycles with  Synchronised on ``clk`` inside      One ``clk`` period (714 ps, 5 ns in
                ``clk`` running                                             ``shift``)
``tap_trst_n``  One TCK period          Not synchronised, at least 10 ns    10 ns
                                        before the first rising edge of
                                        TCK to be decoded, with TMS high
                                        until that edge
==============  ======================  ==================================  ======================================

At power-up both resets are asserted together and may be released in either
order. ``pt_tready`` and ``cv_tvalid`` fall in the cycle in which ``rst_n``
falls, so a canvas beat that is offered but not yet taken is withdrawn. The
NPU's input must therefore be reset with the block, or discard the partial
frame. After the release ``pt_tready`` rises once every slice has left
reset. In scan test ``scan_mode`` = 1 passes ``rst_n`` straight to the
registers, so the tester holds it high during shift.

7 Port budgets
==============

Each interface leaves the SoC a share of its clock period, counted from the
mean clock arrival at the block's port registers. The budgets that sign-off
checked (runs t09 and t12) are given in the table below. The minimum input
and output delay is 0 on every port, so the SoC side must also meet hold
against that mean.

========================================  ==========  ===========================  =========================================
Ports                                     Modes       Input and output delay       SoC side
========================================  ==========  ===========================  =========================================
``pt_*``, west edge                       func, bist  40% of ``clk`` (285.6 ps)    The voxelizer is adjacent. It drives the
                                                                                   inputs from registers and takes
                                                                                   ``pt_tready`` into a register.
``cv_*``, east edge                       func, bist  65% of ``clk`` (464.1 ps)    The NPU buffer lies across the die. The
                                                                                   budget covers the buffered wires to its
                                                                                   input registers and its unregistered
                                                                                   ready back to ``cv_tready``.
TAP, south edge                           all         50% of ``tck`` (10 ns)       ``tap_tms`` and ``tap_tdi`` are inputs.
                                                                                   ``tap_tdo`` and ``tap_tdo_en`` change on
                                                                                   the falling edge and are sampled on the
                                                                                   next rising edge.
``scan_*``, south edge                    func, bist  50% of ``clk`` (357 ps)      ``scan_en`` and ``scan_mode`` are held
                                                                                   at 0.
Every ``clk`` port                        shift       50% of ``clk`` (2.5 ns)      ``scan_mode`` is held at 1.
========================================  ==========  ===========================  =========================================

The views assume a ``BUFx4_ASAP7_75t_R`` driving every input and a 5 fF load
on every output. The clock crossings between ``clk`` and ``tck`` are bounded
to 714 ps with no hold check. Inside the block the point stream meets its
registers at the west edge and the canvas stream at the east edge, with
little logic between the pins and the registers. ``pt_tready`` may fall at
any time, and ``cv_tvalid`` holds its beat until it transfers.

8 Scan
======

Scan test uses 36 chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 4s to 4s + 3 run through slice s, and chains 32 to 35 through the
top's own registers. The chain lengths are given in the table below (flow
run r13).

=====================  ================  ============
Chains                 Runs through      Flip-flops
=====================  ================  ============
4s and 4s + 2          Slice s           3,045
4s + 1 and 4s + 3      Slice s           3,046
32, 33 and 34          Top               5,976
35                     Top               5,977
=====================  ================  ============

The chains hold 121,361 flip-flops. They shift with ``clk`` at 200 MHz,
``scan_mode`` held at 1 and ``scan_en`` high, so a load of the longest chain
takes 5,977 cycles (29.9 us). Every flip-flop inverts, so a chain of odd
length returns its pattern inverted. The TAP's registers and the reset
synchronisers' flip-flops are not on the chains.

9 TAP and memory BIST
=====================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no
boundary register, because the block has no pads. ``tap_tdo_en`` is high in
Shift-IR and Shift-DR, where ``tap_tdo`` is driven. IDCODE reads 0x15046001
after reset, with a manufacturer field of zero that is set at integration.
The instruction codes and register layouts are given in the
Jacana-PFN Interface Specification (section 5). Registers shift least
significant bit first, and the steps below start and end in Run-Test/Idle.

Memory BIST runs March C- over all 72 SRAMs at speed, with the steps below.

#. Make sure that the block is idle, with every frame ended, its last canvas
   beat taken, and no packet being sent.
#. Shift 0100 (MBIST_CTRL) into the instruction register, then 1 into its
   data register. The request rises at Update-DR.
#. Stay in Run-Test/Idle for at least 100 TCK cycles. The run takes about
   2,600 ``clk`` cycles.
#. Shift 0101 (MBIST_STATUS) in and its 74 bits out. Bit 1 set means that
   the request was refused because the block was not idle. Bit 0 marks the
   end of the run, and bit 2 + 9s + m is then the fail bit of SRAM m of
   slice s. While neither bit is set, repeat the data register scan.
#. Shift 0100 in and 0 into its data register. The request must fall before
   another run can start.
#. Write the weights again before the next chunk, because every SRAM is
   undefined after the run.

The error counters and the worst merge latency are read by shifting 0110
(STAT_CTRL) in and the inverse of the last value written (1 after a TAP
reset) into its data register, waiting at least 8 TCK cycles, and then
shifting 0111 (STATUS) in and its 84 bits out. The fields are valid when bit
0 equals the value written.

10 Configuration order
======================

The block needs its configuration in the order below. Addresses and word
layouts are given in the Jacana-PFN Interface Specification (section 4).

#. After a core reset, wait until ``pt_tready`` is high.
#. Write the 40 weight words (0x00 to 0x27), the low half of each word
   before its high half, in packets of at most 16 data beats. The weights are
   undefined after power-up and after memory BIST and are kept through a core
   reset.
#. Write the bias, scale, shift, offset and cell-centre registers (0x40 to
   0x62), which every core reset clears.
#. Write the control word (0x70) if the canvas is not 64 x 64 tiles or the
   piece threshold not 16 beats.
#. Send the chunks of each frame sorted by tile, and end each frame with a
   frame end.

A configuration packet stalls the point stream until every chunk before it
has been merged, so configuration is best sent between frames.

11 Power
========

11.1 Workload
-------------

Power and static IR are taken at the TT corner in the functional mode, over
the peak window of the sustained workload given in the table below (runs s09
and t15).

==================  ===================================================================
Item                Value
==================  ===================================================================
Bench run           ``test=workload``, seed 1, ``clk`` at 0.714 ns, ``tck`` at 20 ns
Traffic             19,318 points in 1,182 chunks and 3 frames on an 8 x 8-tile canvas,
                    2,552 cycles per 1,000 points
Peak window         3,532 to 5,495 ns (1,963 ns, 2,752 ``clk`` cycles)
Window content      A canvas beat in every cycle, with ``pt_tvalid`` high throughout
Activity            Simulation of the final netlist without cell delays, so glitch
                    power is left out
Pins annotated      100% in both runs (228,058 pins in the slice, 375,589 in the top)
==================  ===================================================================

11.2 Power of each level
------------------------

The power of each level is given in the table below. Figures that rest on
the abstract SRAM models are marked as estimates.

==================================  ======================  ======================
Figure                              ``pfn_slice`` (s09)     ``jacana_pfn`` (t15)
==================================  ======================  ======================
Total                               104.8 mW (estimate)     877.5 mW (estimate)
Internal                            55.3 mW (estimate)      27.3 mW
Switching                           12.3 mW                 11.3 mW
Leakage                             1.24 mW (estimate)      0.44 mW
Clock                               6.73 mW                 16.8 mW
Sequential                          16.2 mW                 17.5 mW
Combinational                       10.4 mW                 4.81 mW
Macro                               71.5 mW (estimate)      838.4 mW (estimate)
Energy over the window              205.7 nJ (estimate)     1,722 nJ (estimate)
==================================  ======================  ======================

Clock, sequential, combinational and macro power add up to the total.
Internal, switching and leakage power are the Liberty figures of the level's
own instances. In the slice they include the SRAM models and leave out the
36.0 mW added for the nine SRAMs. In the top they cover the top's own cells
(39.1 mW), and each slice enters the macro power with the 104.8 mW of its
own run.

11.3 SRAMs
----------

The specification counts each SRAM at 4 mW when active and 0.2 mW when
idle. The power check gives one figure to every instance of a macro, so
sign-off counts every SRAM as active. It adds the 4 mW to the power of the
SRAM's Liberty model over the window, which is mostly the clock pin's
internal energy, and each SRAM counts at about 7.9 mW. The figures are given
in the table below.

=======================================  ==========  ==========  ==========
Figure                                   Each SRAM   A slice     Block (72)
=======================================  ==========  ==========  ==========
Specification, active                    4 mW        36 mW       288 mW
Specification, idle                      0.2 mW      1.8 mW      14.4 mW
Liberty model over the window (s09)      3.9 mW      35.5 mW     283.7 mW
Added by sign-off                        4 mW        36 mW       288 mW
Counted by sign-off (s09)                7.9 mW      71.5 mW     571.7 mW
=======================================  ==========  ==========  ==========

12 Static IR drop
=================

The static drop of each level is given in the table below, as a share of the
TT supply of 0.70 V. The specification allows 3% per rail at 1.25 times the
peak power, split as 0.6% in the slice and 1.8% in the top at the peak
itself. The sum adds the worst points of both levels, which lie in
different places, so it is an upper bound.

===========================  ===================  ===================  ==============
Figure                       VDD                  VSS                  Limit
===========================  ===================  ===================  ==============
Slice, peak (s09)            0.437% (3.06 mV)     0.461% (3.23 mV)     0.6%
Top, peak (t15)              1.404% (9.83 mV)     1.519% (10.63 mV)    1.8%
Sum, peak                    1.841% (12.89 mV)    1.980% (13.86 mV)    2.4%
Sum, 1.25 times peak         2.30% (16.1 mV)      2.48% (17.3 mV)      3% (21.0 mV)
===========================  ===================  ===================  ==============

The slice's worst point is at its point SRAM ``u_point_buffer/u_point1``.
The top's worst VDD point is at a buffer of the egress at the east edge
(895.2, 210.9 um), and its worst VSS point at a clock buffer of the spine
near the west slice column (250.1, 185.2 um). The maps below show the drop
of each rail of both levels, drawn from the voltage data of runs t15 and
s09.

.. image:: images/ir_jacana_pfn_VDD.png
   :width: 600
   :alt: Static drop of VDD in jacana_pfn, sign-off run t15

.. image:: images/ir_jacana_pfn_VSS.png
   :width: 600
   :alt: Static drop of VSS in jacana_pfn, sign-off run t15

.. image:: images/ir_pfn_slice_VDD.png
   :width: 400
   :alt: Static drop of VDD in pfn_slice, sign-off run s09

.. image:: images/ir_pfn_slice_VSS.png
   :width: 400
   :alt: Static drop of VSS in pfn_slice, sign-off run s09

13 Limits of the hand-off
=========================

The hand-off has the limits below.

* The kit's SRAM timing views are typical only. Sign-off derates them by
  10%, and every path through an SRAM is an estimate.
* Power and static IR rest on the abstract SRAM models and are estimates.
  Each SRAM counts at its model's power plus the active 4 mW, about 7.9 mW
  whether it is accessed or idle, against the specification's 4 mW active
  and 0.2 mW idle.
* DRC ran on a sample of 10 um windows, 71 of 352 in the slice (s09) and 684
  of 3,420 in the top (t15). The slice's check took the SRAMs as their LEF
  pins. Markers of rules that the kit's stock blocks break too are counted
  and not judged (44,311 in the slice, 1,146,730 in the top).
* The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  to the cells' pins, and the top's trace stops at each slice's pins.

The items below are open.

* Global routing of the top ends without overflow, but 4 tracks in the
  spine exceed the capacity that the layer adjustment leaves (flow run
  r65). Detailed routing finishes there without a marker.
* ``cv_tready``'s hold reads +7.8 ps in sign-off (run t15) and +5.7 ps
  against the worst register within 1 ps of the mean clock arrival (flow
  run r65), under the +8 ps that the next release keeps.

The design itself has the limits below.

* A frame's canvas is at most 64 x 64 tiles of 8 x 8 cells, and chunks must
  arrive sorted by tile. A chunk out of order is dropped and counted.
* The configuration registers cannot be read back, and the weights have no
  reset value.
* Memory BIST runs only on an idle block, closes both streams while it runs
  and leaves every SRAM undefined.
* The error counters are 16 bits wide and saturate.
