.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=============
Design Review
=============

1 Review
========

Before any design work the plan of Jacana-PFN was reviewed against the
requirements and the plan alone. Concrete cases
were worked through the plan step by step: throughput and tile sizes, readout
order, merge hazards, resets, malformed packets, mode changes, and timing
budgets across the hierarchy and the corners. Only faults shown by a failing
case were kept. Rows R1 to R11 come from that review. A second review of the
plan with those fixes in place found S1 to S6. S7 was found by the
testbench's sustained workload run, not by reading, and changes the plan's
default piece threshold. S8 comes from the same run and was then reviewed by
reading together with S9, which that review found. S10 was found by the
top's first static IR run. A review of the plan's changed grid, top clocking
and egress, with the requirements and the plan alone, found S11 to S14. A
review of the top's clock offsets and the spare cells in the same way found
S15 to S18. A review of the plan for timing the canvas ports against every
register near the mean clock arrival, and for the next release, found J1 to
J5. A review of the kept output selects, the 21 ps egress lead and the
flow's stream references of run r34, made from the requirements, the plan
and the change alone, found K1 to K5. Of that change the kept selects are
in the design from run r43. A review of egress port registers selected by
``cv_tready`` at their inputs (runs r39 and r40), with a side-by-side
simulation of the two egress versions and a proof of their equivalence,
found L1. That change is not in the design. Tests of the RTL against the
Jacana-PFN Interface Specification found N1 to N3, and a review of their
fixes (weight halves staged in the weight SRAM, the TAP's updates on the
falling edge of TCK, results kept through a core reset), made from the
requirements, the plan and the change alone, found N4 and N5. A later
change to the architecture is reviewed in the same way.

A fault is serious when it gives a wrong canvas, breaks a port protocol, hangs
the block or misses a target, and minor when it only misplaces a budget or a
margin. Every fix is part of the Jacana-PFN Specification. The runs named
below are the testbench runs of its section 12 and the flow's timing and
synthesis runs.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A tile sent whole to one slice holds the sorted stream once the slice's
       512-point buffer is full. Tiles of N points then need
       ``max(2.5, 20 (1 - 512 / N))`` cycles a point, over 2.692 from N = 592
       and about 16 at the average tile of 2,540 points.
     - Serious
     - Tiles are dispatched in pieces that close at the first chunk boundary
       after a beat threshold (16 by default, see S7) and rotate over the slices. The
       spine stages combine the copies by a byte-wise maximum. A tile-close
       beat goes to every slice holding a piece as soon as the stream leaves
       the tile, because two slices waiting for each other's next piece would
       otherwise never close their tiles.
     - workload (``cycles_per_kpoint`` at most 2692), split
   * - R2
     - With the evictor at the east end, a read to column c+1 returns two
       cycles before a read to column c, so one bubble does not keep their
       words apart. Zero cells written straight into the egress overtook real
       ones.
     - Serious
     - The evictor sits at the west end and every read moves east with its
       data, one stage a cycle, so all answers reach the egress the same
       number of cycles after the read leaves the evictor. A zero tile is a
       read with an empty mask.
       Each slice's tile-done is a pulse that the evictor counts.
     - readout
   * - R3
     - Row A for cell X reads in cycle 0 and writes in cycle 3. Row B for X
       reads in cycle 2, gets the word from before A and overwrites A. A
       compare on the 6-bit cell alone also forwarded the last row of one tile
       into the first row of a later tile in the same bank.
     - Serious
     - Forwarding compares the cell and the bank bit. With merges on even
       cycles only (S1) the single merge in flight at a read is the one
       started two cycles earlier, and its registered result is taken. Read to
       merged write is 3 cycles.
     - merge (``merge_latency_cycles`` at most 4)
   * - R4
     - A chunk whose tile lies at or beyond the canvas size was queued, never
       evicted, and its bank never freed. After ``rst_n`` alone in mid-packet
       the next point beat was decoded as a header.
     - Serious
     - Such chunks are dropped and counted under the range rule, against the
       size latched for their frame (S3), so no queued tile lies beyond the
       walk. ``pt_tuser`` marks header beats, and after a reset every beat
       before the first header is counted as stray.
     - errors, reset (a reset in mid-packet, then clean traffic)
   * - R5
     - TAP registers with a synchronous reset were undefined while ``tck`` was
       stopped. A request level still high after a core reset started BIST
       again and overwrote the weights and the canvas.
     - Serious
     - The TAP's registers reset asynchronously on ``tap_trst_n``. A run
       starts only on a rising edge of the synchronised request, with the
       detector's previous value reset to 1. Both streams are closed during a
       run, and the loss of every SRAM's contents is specified.
     - bist, reset, four-state reset simulation with ``tck`` stopped
   * - R6
     - The slices leave reset through registered stages, so a beat accepted
       just after the release could be lost with its credits. Credits returned
       while the reset was asserted could push a counter past 256.
     - Serious
     - Each slice returns a registered ``rst_done``, and ``pt_tready`` opens
       only when all eight are high. The minimum reset length of 32 cycles
       covers the stages and the credits in flight.
     - reset (minimum length, alone and together, an access in the first
       cycle after the release), gate-level runs from random states
   * - R7
     - The tile order queue held only tile and slice, so after a frame end
       with tiles still in flight a tile of the next frame matched the walk of
       the current one.
     - Serious
     - The queue carries frame-end markers, and the evictor matches only
       entries of the frame it is walking.
     - config (a frame that starts while the previous one is evicted)
   * - R8
     - A requantizer in every column (a 20 by 16-bit multiply each) costs
       about 64,000 cells a slice against the estimate of 38,000, and each is
       busy 2 cycles in 20.
     - Serious
     - Four requantizers serve all columns. They are fed from a capture
       register of 32 accumulators and clear it in 8 cycles of every 10.
     - cell count by unit at the first synthesis
   * - R9
     - The SRAMs need 50 ps of hold at every corner, and a register at FF
       gives 34 to 42 ps, so about 2,000 pins a slice would need hold buffers
       at the macros' crowded pin edges.
     - Minor
     - The SRAM clock pins are placed about 30 ps early on the tree, and the
       hold buffers that remain are counted.
     - flow run r07: SRAMs 22 to 51 ps early at SS, hold +8.0 ps at FF
       after about 3,960 hold buffers a slice (inputs held to a minimum
       delay of 0 and scan shift paths among them)
   * - R10
     - The budgets left out the derate on about 400 ps of clock path that is
       not common to launch and capture, which costs about 20 ps on
       top-to-slice and port paths.
     - Minor
     - The timing budgets give usable figures of about 640, 370 and 200 ps.
     - setup slack at SS after the clock tree
   * - R11
     - ``tap_tdo`` changes on the falling edge of TCK, and a 50% output delay
       against the rising edge leaves nothing inside.
     - Minor
     - The budget is taken against the falling edge that launches the output,
       and the constraints state the reason.
     - sign-off timing in all three modes
   * - S1
     - A merge for a cell in flight skipped its tile read, which broke the
       single-port schedule and the forwarding window once a backlogged queue
       drained back to back. Rows X, X, Y and Z starting in cycles 0, 1, 2 and
       4 put the second X's write on Z's read in cycle 4, and Y's read had two
       merges of X to forward from.
     - Serious
     - Merges start only on even cycles of a free-running phase bit, whether
       or not their cell is in flight. Reads fall on even cycles and writes on
       odd ones, and only one merge can be in flight at a read.
     - merge
   * - S2
     - Synchronous resets did not reach registers behind closed clock gates.
       With ``cv_tready`` low across a reset, the egress slots kept their old
       words and flags.
     - Serious
     - Every clock gate's functional enable is ORed with its active local
       reset. The minimum reset length covers the gate.
     - reset (a reset with ``cv_tready`` low and both slots full)
   * - S3
     - The ingress and the evictor read the canvas size from the control
       register at different times, so a size change applied to different
       frames in each, and the walk disagreed with the range check.
     - Serious
     - The ingress latches the size at the start of each frame, at its first
       chunk or frame end, and the size travels with every entry of the tile
       order queue. The evictor uses only that value.
     - config
   * - S4
     - A packet cut short could not be dropped whole, because its first beats
       were already in a slice.
     - Serious
     - The ingress holds each packet in flip-flops until its last beat has
       been checked, in two buffers of 17 beats so that one fills while the
       other drains. Configuration packets are limited to 16 data beats.
     - errors
   * - S5
     - A BIST request during traffic withdrew ``cv_tvalid`` in mid-frame, and
       the stream then resumed with March data as canvas.
     - Serious
     - A request starts a run only when the block is idle (no frame open, the
       ingress, every slice, the tile order queue and the egress empty, and
       both tile banks of every slice free). Otherwise it is refused and the
       refusal is reported in MBIST_STATUS.
     - bist
   * - S6
     - A synchronised release of ``tap_trst_n`` made the TAP miss its first
       TCK edges, so a tester that releases the reset and then drives TMS 0,
       1, 0, 0 did not reach Shift-DR.
     - Minor
     - The TAP's registers reset asynchronously with no release synchroniser,
       so the first edge after the release is decoded. The fault is minor
       because five TCK cycles with TMS high recover the TAP and no data is
       at risk.
     - tap
   * - S7
     - With the plan's default piece of 128 beats, the slice holding a tile's
       last piece delays the tile's eviction by up to 5,120 cycles. Every
       other slice then already holds a finished tile and an open one, so it
       cannot take a third, and the stream stops. The sustained workload took
       2942 cycles per 1,000 points against 2692.
     - Serious
     - The default threshold is 16 beats, so each full chunk closes a piece
       and the delay is at most 640 cycles. The same workload then took 2688.
     - workload
   * - S8
     - A strict rotation sends the next piece to a slice that is still busy
       with full chunks while a slice that had short chunks waits empty. The
       sustained workload then met its limit by 0.1% (2689 against 2692).
     - Serious
     - A new piece goes to the next slice in the rotation that has room for
       a whole chunk; a slice short of room passes its turn. Pieces still
       start in rotation order among the slices that can take them, and tiles
       leave in raster order. This is the design's rotation rule: the
       engines started in turn are the model for the order of pieces and of
       readout, and a slice without room for a whole chunk passes its turn.
     - workload
   * - S9
     - The rotation's room flags are two cycles old. A slice with exactly 17
       free entries could be chosen after a tile close had taken one, and the
       piece's last beat then waits on a slice whose bank is blocked, while
       other slices have room.
     - Minor
     - Room means 20 free entries: 17 for a chunk, one for a tile close and
       two for the flags' age.
     - workload
   * - S10
     - The plan's top mesh had 1.6 um M8 and M9 straps, a pair every 25 um,
       and three feed points on one strap a bump. Each net then held 6% of
       both layers, and a bump's 17 mA spread through it with a drop of
       about 40 mV. Sign-off run t03 read 7.5% (VDD) and 7.6% (VSS) against
       the top's 1.8%.
     - Serious
     - Straps of 1.9 um alternate every 3.125 um on M9 and every 3.0 um on
       M8, the bump array
       fills the outline (18 by 8), every pad feeds both straps of its net
       beneath it, M7 pairs over the slices stand every 2.8 um, and the
       spine's M5 pairs every 5.4 um.
     - sign-off run t06, ir
   * - S11
     - The plan gave the slice's M5 and M6 straps as pairs every 5.4 um.
       Scaled by the square of the spacing, its own figure of 52 mV at 10.8
       um then gives about 13 mV beside an SRAM halo, against the slice's
       share of 0.6% (3.8 mV).
     - Serious
     - No design change. The slice has M5 pairs every 2.7 um and M6 pairs
       every 5.4 um, and the plan now says so. Sign-off run s04 reads
       0.461% (3.2 mV) over the whole slice.
     - sign-off run s04, ir
   * - S12
     - The plan gave both mesh layers an alternation of 3.125 um, while its
       grid table gave M8 a pair every 6.0 um (3.0 um).
     - Minor
     - The plan gives 3.125 um for M9 and 3.0 um for M8, as built.
     - flow run r13, grid stage
   * - S13
     - The plan's spreading formula gives 25 to 31 mV for the first mesh,
       not the 40 mV it stated, and sign-off read about 47 mV. Scaled by the
       same ratio, the new mesh alone could use most of the top's 1.8%.
     - Minor
     - The plan gives the pad's reach and the top's measured drop on the new
       mesh (1.66%, 11.6 mV), which leaves 0.14% of the share.
     - sign-off run t06, ir
   * - S14
     - The plan's egress section had ``cv_tready`` steering the flag
       registers and ``cv_tvalid`` coming from a register, while the frozen
       RTL first registers the ready and uses it as the last select of every
       canvas output.
     - Minor
     - The plan describes the registered ready, the two copies of the
       output state and the 2:1 output select, and section 11 budgets
       ``cv_tready`` to its capture registers.
     - sign-off slack, every mode; flat timing
   * - S15
     - The egress registers lead the tree by 33 ps against a port-register
       skew limit of 35.7 ps, which leaves 2.7 ps for the tree builder's
       own error. Aimed SRAM clocks in the slice landed up to 21 ps beyond
       their aim, and the same error here would fail the limit.
     - Serious
     - The lead is built by the tree builder as skew on purpose, not by
       buffers aimed at nearby feeds, and lands within a few ps of the aim.
       With one select after the registered ready the lead is 18 ps from
       flow run r43, which leaves the tree builder over 10 ps. Every whole
       sign-off run judges the spread.
     - sign-off port-register skew; clock report of the project's checks
   * - S16
     - The timing budgets gave 200 ps to ``cv_tready`` and to the canvas
       outputs, which the egress lead (33 ps, 18 ps from run r43) moves to
       about 170 ps in and 240 ps out, with a hold budget of 0 on the led
       outputs.
     - Minor
     - Section 11 gives the led registers' figures and the clock-to-output
       that hold asks at SS and FF.
     - sign-off setup and hold on the canvas ports at SS and FF
   * - S17
     - The spare cells (528 in each slice and 576 in the top) serve
       no function of the block, and 72 inverters and 144 NAND2 at the top
       could not repair a 512-bit canvas path by a metal-only change.
     - Serious
     - None. The spare cells are the provision for a metal-only change that
       the hand-off asks for. A change beyond them is an ECO that places new
       cells in the free rows (section 9.3 and the Jacana-PFN Integration
       Notes).
     - floorplan check (spares item), routed cell counts
   * - S18
     - The scan section put every ``clk`` register on a chain, with only the
       reset synchronisers and the TAP's registers as exceptions, while the
       spare flip-flops are ``clk`` scan flip-flops on no chain.
     - Minor
     - Section 8.4 names the spare flip-flops among the exceptions, and the
       floorplan check and the scan shift harness count them apart.
     - floorplan check (scan chains), scan shift simulation
   * - J1
     - The flow picks the port budgets' reference register with both corners
       loaded, sign-off one corner a session on its own extraction. On the
       layout of run r30 the two took registers about 800 um apart, whose
       clock paths shared with the egress registers differ by about 24 ps
       of setup, so the flow's and sign-off's figures could never agree
       within 5 ps.
     - Serious
     - The project's ``port_picks`` check times every port against every
       register within 1 ps of each corner's mean, on both extractions, and
       compares the worst figures.
     - ``port_picks`` in ``make measure``; run r34 (flow's minus sign-off's
       extraction -1.1 ps setup, +1.2 ps hold)
   * - J2
     - A top built on the slice's final views without a change at the
       canvas ports repeats run r30: setup -7.9 ps and hold +6.5 ps in the
       flow, 12 tracks over, which fails the routed slack check and the
       hold aim.
     - Serious
     - The top moves to the final views only with a change at the canvas
       ports that meets the aims there. Run r34 did so but missed the
       die-area goal, and r37, r38 and r44 to r47 missed, so the top stays
       on the views from before the slice's ECO stage.
     - runs r34, r37, r38 and r44 to r47; ``port_picks``
   * - J3
     - The testbench's workload run takes exactly 49,290 cycles at seed 1.
       An egress change that adds a cycle at a port, such as an output
       register after the last select or a longer credit loop, fails it.
     - Serious
     - Only changes that keep every port's cycle behaviour are made. The
       kept output selects of runs r33 to r38 changed no cycle, as a
       side-by-side simulation of the two egress versions over 100,000
       cycles showed.
     - workload run of the testbench (49,290 cycles)
   * - J4
     - The set of reference registers was not defined as the SDC defines
       the mean.
     - Minor
     - A pick is a register whose clock arrival, midway between early and
       late, lies within 1 ps of that corner's mean, one corner a session.
       Setup is timed at SS over the SS picks and hold at FF over the FF
       picks.
     - ``port_picks``
   * - J5
     - A release compares its figures with the committed record, so a record
       and a release in one run are circular, and a clean checkout
       elsewhere cannot read the locked files.
     - Minor
     - The record run comes first, from a clean checkout of the last design
       commit, and its table is committed. The release runs from a clean
       checkout of that commit where the locked files can be read.
     - release runs
   * - K1
     - Neither timer credits shared clock path to an input delay with a
       reference pin, so ``cv_tready`` reads least against the reference
       with the latest clock arrival, not against the westmost register
       that the flow now takes. In run r34 sign-off's worst setup (+12.1 ps)
       is ``cv_tready`` to ready_lane_q[0], which the flow read above +12 ps.
     - Minor
     - The flow's references of commit 5902478 leave every input delay on
       the SDC's own reference, as run r38 did.
     - ``port_picks`` (canvas inputs); sign-off setup
   * - K2
     - The westmost near-mean register is not the one that shares the least
       clock path with the egress registers, and the flow takes candidates
       within 1 ps at both corners at once. In r34 the flow closed the
       canvas outputs at +8.9 ps while ``port_picks`` read +6.8 ps on the
       same extraction.
     - Minor
     - Run r38 chose the register that shares the fewest tree cells with
       the outputs' launching registers and read -4.1 ps against the worst
       pick, because a count over all launching registers does not find
       the worst pair. Commit 5902478 takes each side's candidates at its
       own corner's mean and ranks them by the arrival of the net at which
       each one's clock path joins the launching registers' paths. On run
       r61's layout it picked the worst registers of ``port_picks``.
     - ``port_picks`` (canvas outputs), run r65
   * - K3
     - One reference serves setup and hold, so hold is also repaired
       against the far register. The canvas output cones carry 1,436 hold
       buffers in r34 against 302 in r33, for 1 ps more hold, and two of
       them sit on the worst setup paths.
     - Minor
     - Since commit 5902478 setup and hold each have their own reference:
       hold counts from the latest of the least-sharing registers at FF.
       Run r65 has 35,210 hold buffers in the top, against 38,340 in r61.
     - ``port_picks``; hold buffer count of the top
   * - K4
     - The change's comment said that sign-off's canvas slack moves by
       about 20 ps with the reference. Sign-off's timer credits no shared
       clock path there, and its spread is 5 ps. The 20 ps are the router's.
     - Minor
     - The record of runs r33 to r38 and the README name the router's
       timer.
     - text
   * - K5
     - The plan's text on the 33 ps lead (sections 8.1 and 11, rows S15 and
       S16, integration notes section 5) no longer holds with a 21 ps lead.
     - Minor
     - With the 18 ps lead of run r43 in the design, those sections and
       rows give it.
     - text
   * - L1
     - Port registers that take ``cv_tready`` as the select of their inputs
       are equal to the old egress at every port in every cycle, but
       synthesis folded ``cv_tready`` six gates deep into the next-state
       logic, and with the select kept on the input path, where neither
       timer credits shared clock path, the input lost as much window as
       the outputs gained. The early-clock list of the tree stage also
       named the old registers without failing.
     - Serious
     - Not made (runs r39 and r40). The design keeps the registered ready
       and its one select before the canvas pins (run r43), and the tree
       stage fails unless it finds every led register.
     - side-by-side simulation, 3.4 million cycles and three broken
       copies; two-state proof at a FIFO depth of 19; runs r39 and r40
   * - N1
     - Low halves of words t1 and t2, then the high halves of t1 and t2,
       each in a packet of its own. One staging register served every
       word, so word t1 was stored with the low half of t2 and the canvas
       was wrong with no error.
     - Serious
     - Each half is written into the weight SRAM in the cycle after it
       arrives, a low half into row 32 + t and a high half with the staged
       low half into row t, and the dispatcher leaves that cycle free
       (section 6.3). A register file of 20 words would have widened the
       slice past its die-area goal.
     - ``config`` run
   * - N2
     - MBIST_CTRL written and TCK stopped low after the falling edge in
       Update-DR: no run started until the next rising edge. A field error
       sent while TCK stood after the fifth falling edge of a
       Test-Logic-Reset entry was counted in the snapshot of the cleared
       request.
     - Serious
     - The instruction and both request bits change on the falling edge
       of TCK in Update-IR, Update-DR and Test-Logic-Reset, as IEEE 1149.1
       asks.
     - ``tap`` run
   * - N3
     - ``rst_n`` alone in the two TCK periods before MBIST_STATUS or
       STATUS is captured. The reset cleared the fail bits and the
       snapshot while the TAP still saw done and the acknowledge of
       before, so failing SRAMs read as a pass and cleared counters as
       valid.
     - Serious
     - The fail bits and the snapshot have no reset. The reset sets the
       acknowledge unequal to the request, and a copy waits until the
       acknowledge as the TAP sees it has returned through a synchroniser
       (section 8.5).
     - ``bist`` run with injected faults
   * - N4
     - The testbench releases ``tap_trst_n`` as little as 0.5 ns before the
       rising edge of TCK that it expects to be decoded, while the
       Interface Specification promises decoding only for an edge at least
       10 ns after the release.
     - Minor
     - Not changed. The testbench runs without cell delays, where the
       earlier edge is decoded too, and the specification's bound is the
       one the constraints hold in the layout.
     - ``tap`` and ``reset`` runs
   * - N5
     - A packet that ends on a weight half adds no cycle, since its free
       cycle falls where the next header is taken, while the text said
       that every weight half adds one.
     - Minor
     - The text counts only weight halves that another data beat follows
       (section 4.5).
     - text
