.. ===========================================================================
.. integration.rst : Jacana-PFN notes for SoC integration
.. ===========================================================================

=================
Integration Notes
=================

1 Design
========

``jacana_pfn`` is a hard macro of 896.256 x 373.140 um that encodes lidar
pillars into a bird's-eye-view canvas. It takes points from the voxelizer on a
128-bit AXI4-Stream on its west edge and sends canvas cells to the NPU on a
512-bit AXI4-Stream on its east edge. A TAP on its own clock runs memory BIST
and reads status. The ports, packets and registers are given in the
Jacana-PFN Interface Specification, and the design in the Jacana-PFN
Specification.

2 Hand-off views
================

The hand-off views are listed in the table below. ``make handoff`` builds
them from the routed flow and collects them in ``build/handoff/``, with the
constraints of every mode. Where the whole sign-off runs of ``make signoff``
exist, their reports, the static IR maps of each supply (``ir/``) and the
power of each instance over the workload's peak window are copied too.

===========  ============================================================  ================================
View         Contents                                                      File
===========  ============================================================  ================================
GDS          ``jacana_pfn`` with the eight slices merged                   ``jacana_pfn.gds``
LEF          Abstract of ``jacana_pfn``: outline, pins, obstructions       ``jacana_pfn.lef``
Liberty      Timing model of ``jacana_pfn``, one per corner (SS, FF)       ``jacana_pfn_<corner>.lib``
LEF          Abstract of ``pfn_slice``                                     ``pfn_slice.lef``
Liberty      Timing model of ``pfn_slice`` (SS, TT, FF)                    ``pfn_slice_<corner>.lib``
Netlist      Final Verilog netlists of ``jacana_pfn`` and ``pfn_slice``    ``<level>.v``
SPEF         Parasitics of ``jacana_pfn`` and of ``pfn_slice``             ``<level>.spef``
SDC          Constraints of ``jacana_pfn`` for each mode                   ``constraints/<mode>.sdc``
IR, power    Static IR maps and instance power of each level               ``signoff/<level>/``
===========  ============================================================  ================================

Each timing model is written in a session with its one corner loaded, from
constraints without the input driver, so that no arc counts the driver and
the fast view keeps the fast clock-to-output. The power and IR figures rest
on the abstract SRAM models, each counted at 4 mW, and are estimates.

The modes are ``func`` (functional), ``shift`` (scan shift) and ``bist``
(memory BIST at speed). The SS corner is 0.63 V and 100 C.

3 Clocks
========

The SoC supplies both clocks, as the table below gives them.

=========  ===========  ============================  ===================================================
Clock      Port         Frequency                     Source
=========  ===========  ============================  ===================================================
``clk``    ``clk``      1.4 GHz in ``func`` and       SoC core clock, and the tester's scan clock in
                        ``bist``, 200 MHz in          ``shift``
                        ``shift``
``tck``    ``tap_tck``  50 MHz                        SoC test controller, asynchronous to ``clk``
=========  ===========  ============================  ===================================================

``clk`` enters at the centre of the south edge. Its insertion delay to the
port registers is in the Liberty view, and the SoC balances its own registers
against it.

4 Resets
========

``rst_n`` resets the ``clk`` logic and ``tap_trst_n`` the TAP. Both are active
low and asynchronous. The table below gives their minimum lengths.

==============  ======================================  ====================================
Reset           Minimum length                          Release
==============  ======================================  ====================================
``rst_n``       32 ``clk`` cycles with ``clk`` running  Synchronised inside the block
``tap_trst_n``  One TCK period                          Not synchronised, any time
==============  ======================================  ====================================

At power-up both resets are asserted together and may be released in either
order. ``pt_tready`` and ``cv_tvalid`` fall in the cycle in which ``rst_n``
falls, so a canvas beat that is offered but not yet taken is withdrawn. The
NPU's input must therefore be reset with the block, or discard the partial
frame. After the release ``pt_tready`` rises once every slice has left reset.
A core reset clears the canvas, the configuration registers, the error
counters and the BIST results, and keeps the weights and the TAP's state. A
TAP reset has no effect on the ``clk`` logic. In scan test ``scan_mode`` = 1
passes ``rst_n`` straight to the registers, so the tester holds it high during
shift.

5 Port budgets
==============

Each interface leaves the SoC a share of its clock period, counted from the
mean clock arrival at the block's port registers. The budgets and what they
require of the SoC are given in the table below.

==============  =====  ==========================  ========================================================
Interface       Edge   Outside the block           SoC side
==============  =====  ==========================  ========================================================
Point stream    West   40% of ``clk`` (286 ps),    The voxelizer is adjacent. It drives ``pt_tdata``,
                       in and out                  ``pt_tvalid``, ``pt_tlast`` and ``pt_tuser`` from
                                                   registers and takes ``pt_tready`` into a register.
Canvas stream   East   65% of ``clk`` (464 ps),    The NPU buffer lies across the die. The 464 ps cover
                       in and out                  the buffered wires to its input registers and its
                                                   unregistered ready back to ``cv_tready``.
TAP             South  50% of ``tck`` (10 ns)      ``tap_tdo`` changes on the falling edge and is
                                                   sampled on the next rising edge.
Scan            South  50% of ``clk``, each mode   ``scan_en`` and ``scan_mode`` are 0 except in scan test.
==============  =====  ==========================  ========================================================

The views assume a ``BUFx4_ASAP7_75t_R`` driving every input and a 5 fF load
on every output. Inside the block the point stream meets its registers at the
west edge and the canvas stream at the east edge, with little logic between
the pins and the registers. ``pt_tready`` may fall at any time, and
``cv_tvalid`` holds its beat until it transfers, as AXI4-Stream requires.

Scan test uses 36 chains, each from ``scan_in[k]`` to ``scan_out[k]``, shifted
with ``clk`` at 200 MHz, ``scan_mode`` held at 1 and ``scan_en`` high. Every
chain inverts at each flip-flop.

6 TAP, memory BIST and status
=============================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no
boundary register, because the block has no pads. ``tap_tdo_en`` is high in
Shift-IR and Shift-DR, where ``tap_tdo`` is driven. After reset IDCODE is
selected. It reads 0x15046001, with a manufacturer field of zero that is set
at integration. The instruction codes and register layouts are given in the
Jacana-PFN Interface Specification (section 5). Registers shift least
significant bit first, and the steps below start and end in Run-Test/Idle.

Memory BIST is run with the steps below.

#. Reset the TAP with ``tap_trst_n``, or with five TCK cycles at TMS = 1, and
   go to Run-Test/Idle.
#. Make sure that the block is idle: every frame has ended and its last canvas
   beat has been taken, and no packet is being sent.
#. Shift 0100 (MBIST_CTRL) into the instruction register, then shift 1 into
   its data register. The request rises at Update-DR.
#. Stay in Run-Test/Idle for at least 100 TCK cycles. The run takes about
   2,600 ``clk`` cycles.
#. Shift 0101 (MBIST_STATUS) into the instruction register and shift its 74
   bits out. If bit 1 (refused) is set, the request was refused. Otherwise
   bit 0 (done) marks the end of the run, and bit 2 + 9s + m is then the fail
   bit of SRAM m of slice s. While neither bit is set, repeat the data
   register scan.
#. Shift 0100 (MBIST_CTRL) into the instruction register and shift 0 into its
   data register. The request must fall before another run can start.
#. Write the weights again before the next chunk, because every SRAM is
   undefined after the run.

A refused request means that the block was not idle. Nothing is changed, and
the request can be lowered and raised again once the block is idle.

The error counters and the worst merge latency are read with the steps below.

#. Shift 0110 (STAT_CTRL) into the instruction register, then shift the
   inverse of the last value written into its data register (1 after a TAP
   reset). Each change of this request takes a snapshot.
#. Stay in Run-Test/Idle for at least 8 TCK cycles.
#. Shift 0111 (STATUS) into the instruction register and shift its 84 bits
   out. The fields are valid when bit 0 equals the value written in the first
   step. Otherwise repeat the data register scan.

7 Configuration order
=====================

The block needs its configuration in the order below.

#. After a core reset, wait until ``pt_tready`` is high.
#. Write the weights (addresses 0x00 to 0x27) before the first chunk. The low
   half of each word goes before its high half, and the 40 words need three
   packets of at most 16 data beats. The weights are undefined after power-up
   and after memory BIST and are kept through a core reset.
#. Write the bias, scale, shift, offset and cell-centre registers (0x40 to
   0x62). They are cleared by every core reset.
#. Write the control word (0x70) if the canvas is not 64 x 64 tiles or the
   piece threshold not 16 beats. The canvas size takes effect at the next
   frame.
#. Send the chunks of each frame sorted by tile, and end each frame with a
   frame end.

A configuration packet stalls the point stream until every chunk before it
has been merged, so configuration is best sent between frames.

8 Power and IR drop
===================

The block has one supply (VDD and VSS), fed from bumps at a 50 um pitch that
alternate VDD and VSS over the whole outline. The SoC's bump plan must place
them so. The power and the drop of each level are measured by the sign-off
run over the peak window of the testbench's sustained workload, in which every
MAC column is busy and a canvas cell leaves every cycle. They are reported
with the project's sign-off results, and their limits are given below.

===================================  ===========================  ===============================
Figure                               Condition                    Limit
===================================  ===========================  ===============================
Power                                Peak window, typical corner
Static IR drop in each slice         Peak power                   0.6% of the supply
Static IR drop in the top            Peak power                   1.8% of the supply
Static IR drop, both levels          1.25 times peak power        3% of the supply
===================================  ===========================  ===============================

Every SRAM is counted at its active 4 mW, 288 mW for the 72 macros. The
power and IR figures rest on abstract SRAM models and are estimates.

9 Floorplan
===========

The outline is about 800 um wide and 380 um tall. The point stream pins are on
the west edge and the canvas stream pins on the east edge, both near the
middle of the height. Clock, reset, TAP and scan pins are on the south edge,
with ``clk`` and ``rst_n`` at the centre, and the north edge has no pins.
Signals route up to M7, and M8 and M9 carry the supply mesh over the whole
outline, so the SoC routes nothing across the block.

10 Known limitations
====================

The following limitations are part of the design.

* A frame's canvas is at most 64 x 64 tiles of 8 x 8 cells, and chunks must
  arrive sorted by tile. A chunk out of order is dropped and counted.
* The configuration registers cannot be read back, and the weights have no
  reset value.
* Memory BIST runs only on an idle block, closes both streams while it runs
  and leaves every SRAM undefined.
* The error counters are 16 bits wide and saturate.
* The TAP's registers and the reset synchronisers' flip-flops are not on the
  scan chains.
* Timing and power figures that involve the SRAMs rest on abstract models with
  a single typical timing view and are estimates.
