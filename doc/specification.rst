.. ===========================================================================
.. specification.rst : Jacana-PFN design specification
.. ===========================================================================

========================
Jacana-PFN Specification
========================

1 Design
========

Jacana-PFN is the pillar feature encoder and bird's-eye-view scatter block of
the lidar SoC. Pillars of lidar points arrive sorted by canvas tile on a
128-bit AXI4-Stream. Every point is turned into 64 INT8 channels by a linear
layer, the maximum over each pillar is kept, and the result is merged into a
canvas of 64-channel cells. Finished tiles leave in raster order on a 512-bit
AXI4-Stream, one cell per beat, and tiles that received no pillar leave as
zeros.

The work is spread over eight identical hardened slices under one top level.
The top hands each tile out in pieces to the slices in rotation, and every
slice merges its points into its own copy of the tile. The copies are combined
by a byte-wise maximum on the way out. The rotation follows the eight engines
of *A Possible 100 MSPS Altera FPGA FFT Processor* (section 3, figures 6 and
7), which are started in turn and read out in the same order.

Everything visible at the ports and registers, the arithmetic included, is
given in the Jacana-PFN Interface Specification, which is binding. This
document describes the design behind it and is the basis for the RTL, the
testbench, the constraints and the layout. The names below are fixed.

==============================  ==========================================================
Item                            Name
==============================  ==========================================================
Top level, one in the SoC       ``jacana_pfn``
Hardened partition              ``pfn_slice``, instances ``u_slice_0`` to ``u_slice_7``
Core clock                      ``clk``, 1.4 GHz
TAP clock                       SDC clock ``tck`` on port ``tap_tck``, 50 MHz, asynchronous
Modes                           ``func``, ``shift`` (scan shift), ``bist`` (memory BIST)
Sizing parameter                ``COLUMNS``, MAC columns per slice, 32 (accepted 8 to 32)
Slice port prefixes             ``dp_`` dispatch, ``rd_`` readout, ``bist_``, ``scan_``
==============================  ==========================================================

The block is built in ASAP7 and holds 72 SRAMs. The plan estimated 334,000
cells (38,000 in each slice and 30,000 in the top). Synthesis of the current
RTL gives 45,925 cells a slice and 55,534 in the top, about 423,000 in all
(run r05). The slice holds more pipeline registers than planned, in the
carry-save accumulators and the requant stages, and the top's egress FIFO,
ingress packet buffers and spine registers are larger than the estimate
allowed for.

2 Throughput and sizing
=======================

2.1 Clock
---------

The load is a frame of 10.4 M points (eight lidars, ten sweeps) every 20 ms.
At 1.4 GHz a frame has 28.0 M cycles, which allows 2.692 cycles per point.
The rate must hold for chunks of 1 to 32 points at any tile density while
``cv_tready`` is high. The canvas stream also needs 64 cycles a tile. A point
needs 640 multiply-accumulates (10 features for each of 64 channels).

2.2 Column count
----------------

A weight word holds 32 bytes and a point takes 20 words (Jacana-PFN Interface
Specification, section 4.1). A slice with ``COLUMNS`` columns spends
``S = ceil(32 / COLUMNS)`` cycles on a word, so a point takes ``20 S`` cycles
in one slice and ``2.5 S`` cycles in the block. The table below gives the
figures for the accepted range.

===============  ===============  ============================  =========================
COLUMNS          Cycles per word  Cycles per point, one slice   Cycles per point, block
===============  ===============  ============================  =========================
32               1                20                            2.5
16 to 31         2                40                            5.0
11 to 15         3                60                            7.5
8 to 10          4                80                            10.0
===============  ===============  ============================  =========================

Only 32 columns meet the load. The 2.692 cycles per point then leave 7.7% over
the arrays' 2.5 cycles, which must cover headers, tile hand-over, rotation
stalls and configuration. Fewer columns are accepted so that a trial
synthesis can shrink the slice if the cell count requires it.

2.3 Tile pieces
---------------

Tiles differ greatly in size. 10.4 M points on the largest canvas (512 x 512
cells, 4,096 tiles) average 2,540 points a tile, and a slice buffers 512
points (256 beats of two). If a whole tile went to one slice, the sorted
stream would wait on that slice for 20 cycles a point once its buffer was
full. For tiles of N points the block would take
``max(2.5, 20 (1 - 512 / N))`` cycles a point, which exceeds 2.692 at
N = 592 and comes to about 16 at the average tile.

Tiles are therefore split into pieces. A piece closes at the first chunk
boundary after a threshold of beats, and the tile's next piece goes to the
next slice in the rotation that has room for it (section 4.2). The slices
then share the points whatever the tile sizes, and a dense tile lies in up to
eight slices, or goes round the rotation again. The threshold is a field of the control register
with a default of 16 beats, so that every full chunk closes a piece. A piece
is at most 16 beats longer than the threshold.

The default is kept small because a slice holds only two tiles and tiles
leave in raster order. The slice holding a tile's last piece delays that
tile's eviction by the piece's MAC time (20 cycles a point), and meanwhile
every other slice can take only one tile beyond its finished one. With pieces
of 128 beats the delay reached 5,120 cycles and the stream stopped between
dense and light tiles. At 16 beats a piece holds at most 60 points (a chunk
of 28 points, 15 beats, and then a full one), or 1,200 cycles.

With a strict rotation and this threshold the sustained workload measured
2689 cycles per 1,000 points, inside the limit of 2692 by 0.1%. A slice that
received short chunks frees its buffer sooner than one that received full
ones, so the next slice in a strict rotation is often the one still busy. The
rotation therefore passes over a slice that has no room for a chunk, which
brought the figure to 2550 (runs b04 and b06). Pieces still start in rotation
order among the slices that can take them, and tiles are still read out in
raster order. This is the design's rotation rule (section 4.2): the engines
started in turn are the model for the order in which pieces start and tiles
are read out, and a slice without room for a whole chunk passes its turn.

3 Structure
===========

3.1 Block diagram
-----------------

The top logic lies in an east-west spine between two rows of four slices.
Points enter at the west end, where the ingress checks each packet and the
dispatcher hands chunks to the slices over a dispatch bus that runs east
through four spine stages. Each slice forms the features, runs the MAC array
and the requantizers, keeps the running maximum of each chunk and merges it
into a tile bank.
The evictor at the west end sends cell reads that travel east through the
same stages, each stage adds its two slices' copies by a byte-wise maximum,
and the canvas leaves through the egress at the east end.

Slices 0, 2, 4 and 6 lie north of the spine from west to east and are placed
R0. Slices 1, 3, 5 and 7 lie south of it and are mirrored about the x axis
(MX), so every copy faces the spine with its south edge. Spine stage k serves
slices 2k and 2k+1, and the rotation moves east two slices at a time.

The top's units are listed in the table below.

=====================  =======================================================================
Unit                   Function
=====================  =======================================================================
``pfn_ingress``        Point stream input register and queue with a registered ``pt_tready``, store-and-forward
                       packet buffers, header decode, drop rules and error counters, frame start
                       and canvas size, control register
``pfn_dispatch``       Piece rotation over slices 0 to 7, one credit counter per slice, tile-close
                       beats, pushes to the tile order queue, configuration barrier
``pfn_spine_stage``    Four instances, ``u_spine_0`` to ``u_spine_3``. One register stage per slice
                       column for the dispatch bus, the read requests and the handshakes, and the
                       byte-wise maximum of the readout words
``pfn_evict``          Tile order queue, raster walk, zero tiles, per-slice tile-done counters,
                       cell reads against egress credits
``pfn_egress``         512-bit FIFO and two output slots at the east end
``pfn_tap``            IEEE 1149.1 TAP on ``tck`` with IDCODE, BYPASS, MBIST and status registers
``pfn_mbist_ctrl``     ``clk`` side of the TAP handshakes: BIST start and result, status snapshot
Wrappers               ``pfn_reset_sync``, ``pfn_sync``, ``pfn_clock_gate``, ``pfn_sram_256x64``,
                       ``pfn_sram_64x256``
=====================  =======================================================================

Every SRAM, clock gate and synchroniser is instantiated through its wrapper.
Most of the top's cells are the readout maxima and registers in the spine
stages, the egress FIFO, the ingress packet buffers and the dispatch bus.

4 Ingress and dispatch
======================

4.1 Ingress
-----------

The point stream is registered at the west edge in a plain input register
with no enable, so ``pt_tvalid`` loads no wide enable. A queue of three beats
behind it takes the beats that can arrive after ``pt_tready`` falls.
``pt_tready`` is driven from a register and stays high while at most one
queue entry is full. Each packet is then held in flip-flops until its last beat has
been checked, in one of two buffers of 17 beats of 128 bits, so one buffer
fills while the other drains to the dispatcher. A packet that breaks a rule of
the Jacana-PFN Interface Specification (section 2.4) is dropped whole and
counted, and never reaches a slice. A header beat always starts a new packet,
and after a reset the ingress waits for the first header, counting the beats
before it as stray. Configuration packets are limited to 16 data beats so that
each fits one buffer.

A frame opens with its first accepted chunk or frame end after a reset or a
frame end. At that point the ingress latches the canvas width and height from
the control register, and the range rule checks every chunk of the frame
against the latched values. The order rule compares each chunk's tile index
with the last accepted chunk of the frame. The size travels with the packet to
the dispatcher and from there into every entry of the tile order queue, so the
ingress and the evictor always use the same size for a frame.

The control register (address 0x70) is held in the ingress and is written as
soon as a configuration packet has passed the checks, ahead of the barrier of
section 4.5. Its fields set only the size of frames that open later and the
spreading of chunks over the slices, so writing it early changes nothing at
the ports. It must not wait for the barrier, because the ingress may already
be checking the first chunk of the next frame, which has to take the new size.

4.2 Pieces and rotation
-----------------------

The dispatcher follows these rules.

#. A new piece goes to the next slice in the rotation after the slice of the
   previous piece that has room for a whole chunk (17 free entries). A slice
   short of room is passed over in that round, so one slice's backlog does
   not hold the stream while the others run dry. If no slice has room, the
   piece waits for the next slice in the rotation. The choice is computed
   from registered room flags and is two cycles old, while the credit check
   at the send uses the current count. After reset the previous piece counts
   as slice 7, so the first piece goes to slice 0.
#. A piece starts at the first chunk of a tile, and at a later chunk of the
   same tile once the beats sent in the current piece (headers and point
   pairs) have reached the threshold.
#. A chunk goes to one slice, as its header beat (kind 0) followed by its
   point pairs (kind 1). A chunk is never split.
#. A slice that receives a second piece of a tile it still holds continues the
   tile in the same bank.
#. A configuration packet ends neither the piece nor the tile.

The dispatch bus carries kind, address and data to one slice (or to all, for
configuration) and moves east one spine stage a cycle. ``dp_credit``,
``dp_idle``, ``rd_tile_done``, ``rst_done`` and the BIST results move west
through the same stages.

4.3 Credits
-----------

The dispatcher keeps one counter per slice for its 256-entry point buffer. The
counter is 256 after reset, falls by one for every header, point pair or tile
close sent, and rises by one for every ``dp_credit`` pulse. A beat is sent only
when its slice's counter is above zero, so a full slice stalls the stream
through the ingress. Configuration words take no credit.

4.4 Tile close and the tile order queue
---------------------------------------

When the stream leaves a tile, through a chunk of a later tile or a frame end,
the dispatcher sends a tile-close beat (kind 2) to every slice that holds a
piece of the tile, before any beat of the next tile. It then pushes the entry
(tile index, slice mask, canvas width, canvas height) into the tile order
queue. A frame end pushes a frame-end marker with the frame's size after the
last tile's entry.

The tile close follows the tile's last points through the slice's point buffer
and pipeline, so the slice knows exactly when the tile is complete. Tiles are
closed as soon as the stream moves on, and they are dispatched and evicted in
the same raster order. Every slice therefore reaches the close of the oldest
open tile before anything later, and the oldest unfinished tile can always
complete.

The queue stalls the dispatcher when it is full. The oldest entry can always
be evicted, so a full queue only slows the stream, and its depth is a matter
of throughput. It holds at least 16 entries, one for each tile bank of the
eight slices.

4.5 Configuration barrier
-------------------------

A configuration packet waits in the dispatcher until all eight credit counters
are back at 256 and every slice reports ``dp_idle`` in the same cycle. Because
``dp_idle`` falls no later than the credit of the entry that caused the work
and travels back alike, this means that every chunk dispatched before the
packet has been merged. The data beats then go to all slices as configuration
words (kind 3), beat k to address start + k. The point stream stalls behind
the barrier. A slice applies a word on arrival and writes each weight half
into its weight SRAM in the next cycle (section 6.3). The dispatcher
therefore sends no configuration word in the cycle after a weight half (an
address below 0x28). Each weight half that another data beat of the packet
follows adds one cycle to the packet's drain and to the stall behind it.

5 Readout and eviction
======================

5.1 Raster walk
---------------

The evictor lies at the west end of the spine. It walks each frame's canvas in
raster order, tile row 0 to H-1 and in each row tile column 0 to W-1, with W
and H taken from the frame's queue entries. At each position it waits until
the queue head is a tile entry or a frame-end marker, and then acts as
follows.

* If the head is the entry for this tile, the tile is occupied. The evictor
  waits until every slice in the entry's mask has a completed tile (section
  5.2), sends the tile's 64 cell reads with that mask and pops the entry.
* If the head names a later tile or is the frame-end marker, no chunk fell in
  this tile. The evictor sends 64 reads with an empty mask, which return
  zeros.

After the last position it pops the frame-end marker. An empty queue is never
taken as a zero tile, because the tile may still be open. The range rule keeps
every entry within the walk of its frame. The first read of a frame carries
the ``cv_tuser`` flag and the last carries ``cv_tlast``, and both flags travel
with the read to the egress.

5.2 Tile done
-------------

Each slice pulses ``rd_tile_done`` once for each closed tile, in tile order,
after the tile's last merge has been written. The pulses travel west through
the spine stages and the evictor counts them, per slice. Starting an occupied
tile takes one count from each slice in its mask. Counting pulses, rather than
reading a level, is immune to the delay of the spine stages.

5.3 Wavefront
-------------

A read (cell, mask and frame flags) leaves the evictor and moves east two
cycles per spine stage. Stage k presents it to slices 2k and 2k+1 with
``rd_req_sel`` taken from their mask bits, and each slice answers three cycles
later with its copy of the cell, or zeros when not selected. Stage k registers
the byte-wise maximum of its two slices' words, and registers the word from
stage k-1 before it takes the maximum of the two, so a hop of one slice column
(about 216 um) and an 8-bit maximum never share a cycle. Because the request
and the word both take two cycles per stage, the word arriving from the west
always belongs to the same read. Every answer therefore reaches
the egress the same number of cycles after its read left the evictor. Cells
leave in the order of their reads with no gaps, only 512 wires run east, and a
zero tile is an ordinary wavefront with an empty mask.

5.4 Egress
----------

The evictor sends a read only against an egress credit, and a credit returns
when a word moves from the FIFO into an output slot. The egress FIFO is as
deep as this credit loop, so a read can leave every cycle while
``cv_tready`` is high. A word enters the FIFO 14 cycles after its read leaves
the evictor and the credit takes 5 more to return, so the FIFO holds 19
entries of 512 bits.

Two output slots at the east edge hold the words that the stream shows.
``cv_tready`` arrives late (section 11), so it is first captured in a few
registers next to the pins: one for the slot logic, one for the port flags
and 16 copies for the data, one for each group of 32 bits. The output state
(slot flags, output select, ``cv_tvalid``, ``cv_tlast`` and ``cv_tuser``) is
kept twice, once as it stands if the shown beat left and once as it stands
if it stayed. Both copies of the next state are formed from registers, and
the registered ready chooses between them at the register inputs and, as
the last select, at the ports. ``cv_tdata`` is thus a 2:1 choice between
two slot multiplexers, whose outputs are kept through synthesis so that the
registered ready stays the last select, and each flag a 2:1 choice between
two registers.
The ready never reaches the enables of the 512-bit registers. A slot freed
by a transfer is refilled from the FIFO in the next cycle.

6 Slice
=======

``pfn_slice`` registers every input at its edge and drives every output from a
register. Its reset is registered once more inside, and ``rst_done`` rises
once its internal state is clear. The slice holds the configuration
registers of the Jacana-PFN Interface Specification (section 4) apart from the
control word, which it ignores. Its units are listed in the table below.

======================  =====================================================================
Unit                    Function
======================  =====================================================================
``slice_config``        Configuration registers, weight word staging in the weight SRAM
``slice_point_buffer``  Two 256x64 SRAMs at one address, 256 entries in order, entry kind in
                        flops, a credit for each entry read
``slice_feature``       Ten INT8 features per point, cell centre once per chunk
``slice_mac_array``     ``COLUMNS`` columns (``slice_mac_column``), INT8 multiply and 20-bit
                        accumulate, weight SRAM
``slice_requant``       Four units for scale, bias, shift and clamp, common to all columns,
                        fed from a capture register of 32 accumulators
``slice_running_max``   64 x 8-bit running maximum over a chunk
``slice_row_queue``     Two 64x256 SRAMs, 64 rows of 512 bits, row cell, bank and flags in flops
``slice_merge``         Read, compare and select, register, write, with forwarding
``slice_tile_buffer``   Four 64x256 SRAMs as two banks, a valid bit per cell and bank
``slice_readout``       Cell reads of the oldest closed bank, bank release, tile-done pulses
``slice_mbist``         March C- over all nine SRAMs at speed
======================  =====================================================================

6.1 Point buffer
----------------

A header, a point pair or a tile close takes one entry. The two 64-bit halves
of the entry are written into the two 256x64 SRAMs at the same address, one
point in each, and the entry kind is kept in flops. A beat arriving from the
dispatch bus is written in the cycle it arrives, because the dispatch port
cannot be stalled. Reads take the cycles left free by writes and keep at least
one entry ready ahead of the one in use, so a burst of writes does not starve
the MAC array. A ``dp_credit`` pulse is returned for each entry read.

6.2 Features
------------

The ten features of each point are computed as the Jacana-PFN Interface
Specification (section 3.1) gives them. The cell centre depends only on the
chunk header and is computed once per chunk by a pipelined multiplier. The
features of a point are ready before its first weight word and stay fixed for
its 20 words.

6.3 MAC array
-------------

The weight SRAM holds the 20 weight words in rows 0 to 19. Word t
carries feature ``f = t mod 10`` for channels of parity ``h = t div 10``, and
byte b of the word is the weight of channel ``2b + h``. In sub-cycle s of a
word (s = 0 to S-1) column j multiplies byte ``b = s COLUMNS + j`` by feature
f and adds the product to its accumulator for channel ``2b + h``. A column
whose byte index would be 32 or more idles for that sub-cycle. A column
therefore keeps S accumulators, and after the tenth word of each parity the
32 accumulators of that parity are complete.

At 32 columns the weight SRAM is read every cycle, word t in cycle t of the
point, and a new point starts every 20 cycles with no gap. Column j then
computes channel 2j during words 0 to 9 and channel 2j+1 during words 10 to
19, so columns 0 to 15 feed channels 0 to 31 (the west half of the slice) and
columns 16 to 31 feed channels 32 to 63 (the east half). With fewer columns
each word is read once and held for its S sub-cycles.

The 256-bit word fans out to all columns, so it is registered again for each
group of columns. Multiplier operands are registered, and the 20-bit
accumulate is exact for ten products.

A weight word arrives as two configuration words, and each word must keep
its own low half until its high half comes, in the same packet or a later
one. ``slice_config`` registers each half behind a clock gate and writes it
into the weight SRAM in the next cycle, in which the top sends no
configuration word. A low half of word t goes into the upper 128 bits of row
32 + t, so rows 32 to 51 hold the staged low halves. A high half reads that
row as it arrives, and the next cycle writes the high half with the staged
low half into row t. The write data is the half register and the SRAM's own
read data, so no multiplexer sits on the 256-bit word. Staging in the SRAM
keeps every low half without a register file of 20 words, which the slice's
area could not hold. The staged rows are kept by a core reset like the
words, and BIST overwrites them with the rest of the SRAM.

6.4 Requantization
------------------

When a parity's accumulators are complete they are copied into a capture
register of 32 accumulators, and the columns start the next parity at once.
Four units apply scale, bias, shift and clamp (Jacana-PFN Interface
Specification, section 3.2) to four channels a cycle, so they clear the
capture register in 8 cycles,
before the next 32 results arrive 10 S cycles later. Each unit is pipelined
over several stages. A requantizer in every column would be busy only 2
cycles in 20, so four units serve all the columns.

6.5 Running maximum and row queue
---------------------------------

The running maximum holds 64 bytes, starts each chunk at zero and takes four
channels a cycle from the requantizers. After the chunk's last point it pushes
the row into the row queue with the chunk's cell. The queue holds 64 rows of
512 bits in two 64x256 SRAMs (channels 0 to 31 and 32 to 63). Each row's cell
and close flag are kept in flops. A tile close becomes a flagged row with no
SRAM write, and the merge moves to the other bank after it. A row is written
in the cycle it is pushed, and a merge slot that falls in the same cycle is
skipped, so the queue's single-port SRAMs never see a read and a write
together. Rows come at most once per point, so the lost slot costs little.
When the queue is full the MAC array stops.

6.6 Merge
---------

Merges start only on even cycles of a free-running phase bit, whether or not
their cell is in flight. A merge that starts in cycle 0 goes through these
steps.

========  ===============================================================================
Cycle     Step
========  ===============================================================================
0         Read the row-queue row and the tile cell of the row's bank
1         Compare and select the byte-wise maximum, with forwarding
2         Register the result
3         Write the result to the tile cell and set its valid bit
========  ===============================================================================

Reads fall on even cycles and writes on odd cycles, so the single-port SRAMs
never see a read and a write in one cycle. Only the merge that started two
cycles earlier can be in flight at a read, since it writes in the cycle that
follows. Forwarding compares its cell and bank bit with those of the new row,
and on a match takes its registered result instead of the SRAM word. Read to
merged write is 3 cycles, within the limit of 4. A cell whose valid bit is
clear is taken as zero.

The table below shows rows for cells X, X, Y and Z leaving a backlogged queue
in consecutive slots (R read, C compare and select, G register, W write).

================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Row               0    1    2    3    4    5    6    7    8    9
================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
X, first          R    C    G    W
X, second                   R    C    G    W
Y                                     R    C    G    W
Z                                               R    C    G    W
Tile SRAM port    rd        rd   wr   rd   wr   rd   wr        wr
================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The second X reads in cycle 2 before the first X writes in cycle 3, so it
takes the forwarded result in cycle 3. The cases of two rows for one cell are
given below.

==================================  ==========  ==========  =========================================
Second row of the cell              Reads in    First       Tile word used by the second row
                                    cycle       writes in
==================================  ==========  ==========  =========================================
One slot later, same bank           2           3           First row's registered result (forwarded)
Two slots later, same bank          4           3           SRAM word, holding the first result
Three slots later, same bank        6           3           SRAM word, holding the first result
One slot later, other bank          2           3           SRAM word of its own bank, no forwarding
==================================  ==========  ==========  =========================================

The first row of a tile starts only when its bank is free, so the merge holds
it at the head of the queue until the readout has released the bank. A
flagged close row takes a slot without an SRAM access and marks its bank
closed. ``rd_tile_done`` pulses once the merge before it has written.

Each slice measures the cycles from every merge's tile read to its write and
keeps the worst since reset on ``rd_merge_latency``. The top keeps the maximum
over the slices for the STATUS register.

6.7 Tile banks
--------------

A bank is two 64x256 SRAMs, channels 0 to 31 and 32 to 63, with one valid bit
per cell in flops. A cell that was never written reads as zero, so a bank is
never cleared in SRAM. A slice keeps one tile open at a time, in one bank,
while the other bank waits for readout or is free. Releasing a bank clears
its 64 valid bits.

6.8 Readout
-----------

A request is registered at the slice edge, the SRAM read follows in the next
cycle, and the word is registered at the output, so a request presented in
cycle n is answered in cycle n + 3. The word comes from the oldest bank that
is not yet free, and is zero where the valid bit is clear or ``rd_req_sel`` is
0. The readout releases the bank after it answers cell 63 with
``rd_req_sel`` = 1. Merges never touch a closed bank, so readout and merge
never share an SRAM.

6.9 Memory BIST
---------------

``slice_mbist`` runs March C- at speed over all nine SRAMs at once, through
the wrappers' BIST ports, when ``bist_start`` pulses. Ten operations a word
make the 256-word point memories the longest, at 2,560 cycles. One fail bit
per SRAM is numbered as in the Jacana-PFN Interface Specification (section
5.2), and ``bist_done`` stays high until the next start.

7 Memories
==========

Every SRAM sits behind a wrapper that holds its BIST multiplexer. The macros
are listed in the table below with their BIST numbers.

==================  ====================  ============  =========  =====  =====
Memory              Macro                 Size (um)     BIST no.   Per    Total
                                                                   slice
==================  ====================  ============  =========  =====  =====
Points              ``fakeram_256x64``    16.72 x 42.0  0, 1       2      16
Weights             ``fakeram7_64x256``   33.25 x 46.8  2          1      8
Row queue           ``fakeram7_64x256``   33.25 x 46.8  3, 4       2      16
Tile, two banks     ``fakeram7_64x256``   33.25 x 46.8  5 to 8     4      32
==================  ====================  ============  =========  =====  =====

The weight memory holds the 20 weight words in rows 0 to 19 and their staged
low halves in rows 32 to 51 (section 6.3). Both macros give read data 0.218 ns
after the clock edge, need 0.050 ns of setup and 0.050 ns of hold on every
input at every corner, and read the old word on a write. Their signal pins lie
on the left edge on M4 and their supply stripes on M4, so every macro is
placed R0 or MY only, with its pins facing the logic. The kit's timing view is
a single typical one, so the sign-off derates these macros by 10%, and all
SRAM timing and power figures rest on abstract models and are estimates. The
kit's simulation model of the 64x256 macro is an empty stub, so the project
keeps its own models of both macros.

8 Clocks, resets and test
=========================

8.1 Clocks
----------

``clk`` enters at the centre of the south edge. The top builds a trunk along
the spine with one branch for each slice's clock pin and balances its own
registers against the slices' insertion delay, which the slice's timing view
carries. Between a top register and a slice register about 400 ps of the
clock paths are not common to both. ``tck`` clocks only ``pfn_tap`` and the
TAP side of its handshakes, on a small tree of its own.

Three offsets are built into the top's tree on purpose, each as a clock
latency on the pins that the tree builder turns into skew. The 56 egress
registers that drive the canvas stream's outputs or capture ``cv_tready``
lead the tree by 18 ps, which gives the outputs' 35% budget time inside and
leaves ``cv_tready`` enough for its hold without many buffers. The east
reset synchroniser, whose only load is the ``cv_tvalid`` gate, leads by
25 ps. The slices' clock pins come 11 ps later than their views' insertion
delay asks, so that the slices' registers lie near the top's on average, as
flat timing measures it: the port budgets count from the mean clock
arrival, and in flat timing that mean is taken over the slices' registers
too. The tree builder meets this delay in coarse steps, and in flow run r65
the slices' registers reach the clock 9.2 ps after the top's at SS.

Inside the slice the tree is built for the registers alone, with SLVT
buffers and at most 20 ps of skew. The SRAM clock pins are left off the
clock net while it is built. Each SRAM then gets a clock buffer of its own,
fed from the ungated tree net nearest to it whose arrival leads the
registers by about 30 ps (section 11). In the routed slice of run r07 the
registers' clock arrives at 215 ps mean at SS and the SRAMs 22 to 51 ps
before it.

Every clock gate is a ``pfn_clock_gate`` with its test enable on ``scan_en``.
Gates cover the MAC column groups, the requantizers, the running maximum, the
merge, the readout, the bias and scale registers, the spine stages' readout
registers and the egress FIFO and slots. Every gate's functional enable is
ORed with its active local reset, so synchronous resets reach the registers
behind closed gates.

8.2 Resets
----------

Both resets assert asynchronously. ``rst_n`` releases through a
``pfn_reset_sync`` on ``clk``. Beyond it every ``clk`` register has a
synchronous reset, or none for pure datapath registers, because ASAP7's scan
flip-flops have no asynchronous reset. The BIST fail bits and the status
snapshot have no reset either, since a core reset keeps them (section 8.5).
The reset reaches the slices through registered stages, and each slice
registers it once more inside.
``pt_tready`` and ``cv_tvalid`` are forced low straight from the synchroniser
output, so neither port accepts a transfer in the cycle the reset asserts. A
second synchroniser at the east end serves ``cv_tvalid``, so that this path
stays within the time left at the canvas port.
After the release ``pt_tready`` opens only when all eight slices report
``rst_done``. The TAP's registers reset asynchronously on ``tap_trst_n``,
with no release synchroniser, so they are defined while ``tck`` is stopped.
The constraints bound the release to half a TCK period, so a rising edge of
TCK at least 10 ns after the release is decoded, and TMS is held high until
then. No latches are used outside the clock-gate cell.

The minimum lengths and what each reset does alone are given in the table
below, as the Jacana-PFN Interface Specification (section 6) binds them.

==============  ===================  ==============================================================
Reset           Minimum length       Effect when asserted alone
==============  ===================  ==============================================================
``rst_n``       32 ``clk`` cycles,   Clears every ``clk`` control register, the canvas (by its valid
                ``clk`` running      bits), the configuration registers, the error counters and the
                                     BIST done and refused bits, and aborts a BIST run. The TAP, the
                                     BIST fail bits and the status snapshot keep their contents, and
                                     so does the weight memory unless a BIST run is aborted. A BIST
                                     request high at the release starts nothing.
``tap_trst_n``  One TCK period       Puts the TAP in Test-Logic-Reset with IDCODE selected and clears
                                     both request bits. ``clk`` logic is untouched, and a BIST run
                                     in progress finishes.
==============  ===================  ==============================================================

The 32 cycles of ``rst_n`` are twice the longest chain that the reset must
clear. The budget below holds the RTL to 16 cycles.

===============================================  ===============
Part of the chain                                Cycles, at most
===============================================  ===============
Stages to the farthest slice's inner register    8
Clock gate opening for its local reset           1
Credit pulse in flight back to the dispatcher    7
===============================================  ===============

The first item counts every registered stage from the synchroniser, the slice's
edge register and its inner stage included. The last covers a credit pulse
that a slice sent just before its own reset arrived.

8.3 Clock-domain crossings
--------------------------

The crossings between ``clk`` and ``tck`` are listed below. Every other signal
stays in one domain.

=======================================  ==========  ==================================================
Signal                                   Direction   Scheme
=======================================  ==========  ==================================================
BIST request, snapshot request           tck to clk  Level through ``pfn_sync``
done, refused, snapshot acknowledge      clk to tck  Level through ``pfn_sync``
Acknowledge as seen by the TAP           tck to clk  Level through a further ``pfn_sync``
72 fail bits                             clk to tck  Loaded in the cycle in which done rises and kept
                                                     by a core reset. Captured as 0 while the
                                                     synchronised done is 0
Snapshot (counters, merge latency)       clk to tck  Copied one cycle before the acknowledge changes,
                                                     once the TAP has seen the acknowledge as it
                                                     stands, and kept by a core reset. Captured as 0
                                                     while the synchronised acknowledge differs from
                                                     the request
``rst_n``                                pin to clk  ``pfn_reset_sync``
``tap_trst_n``                           pin to tck  Asynchronous reset of the TAP registers
=======================================  ==========  ==================================================

8.4 Scan
--------

Every ``clk`` register is a scan flip-flop on one of 36 chains, four in each
slice and four in the top. The reset synchronisers' flip-flops, the TAP's
``tck`` registers and the spare flip-flops (section 9.3) stay off the
chains. In the RTL a slice's ``scan_out`` is
tied to 0, the top connects slice k's chains to ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]``, and ``scan_out[35:32]`` is tied to 0. The flow replaces
the flip-flops by scan flip-flops after the floorplan and stitches the chains
by location after a first global placement. ASAP7's scan flip-flops have only
an inverted output, so each chain inverts at every flip-flop.

In ``shift`` mode ``clk`` runs at 200 MHz and ``scan_mode`` is held at 1,
which bypasses the reset synchronisers so that ``rst_n`` acts directly.
``scan_en`` is left free there and timed as an input. It drives every clock
gate's test enable. Both ``scan_en`` and ``scan_mode`` are held at 0 in
``func`` and ``bist``.

8.5 Memory BIST control
-----------------------

The TAP raises a level request, which ``pfn_mbist_ctrl`` synchronises into
``clk``. A run starts only on a rising edge, with the edge detector's previous
value reset to 1, so a request that is already high when either reset ends
starts nothing. The edge starts a run only when the block is idle: no frame
open, nothing in the ingress, every slice empty with both tile banks free,
the tile order queue empty and the egress empty. Otherwise the request is
refused and the refusal is reported in the MBIST_STATUS register.

During a run ``pt_tready`` and ``cv_tvalid`` are held low. The start pulse
goes to all slices, and their done and 72 fail bits return to
``pfn_mbist_ctrl``. The SRAM contents, weights included, are undefined
afterwards, while the configuration registers in flip-flops are kept. The
fail bits are loaded in the cycle in which done rises and have no reset, and
the TAP shows them as 0 while its synchronised done reads 0. A core reset
clears done and refused and keeps the fail bits, so a capture that meets the
reset reads either the earlier result with done 1 or done 0 with fail 0,
never a mix.

A change of the snapshot request copies the error counters and the merge
latency into a snapshot register, and the acknowledge follows the request
one cycle later. The TAP shows the snapshot only while its synchronised
acknowledge equals the request. The acknowledge returns from ``tck`` to
``clk`` through one more ``pfn_sync``, and a copy waits until that returned
value equals the acknowledge as it stands, because until then the TAP may
still take the present snapshot as valid. A core reset clears the counters,
keeps the snapshot and sets the acknowledge unequal to the request. Once the
TAP has seen that acknowledge, the counters as they stand after the release
are copied and the acknowledge is set equal to the request again. The TAP
therefore never takes a snapshot as valid while it changes.

9 Floorplan
===========

9.1 Slice
---------

A slice holds about 12,300 um2 of SRAM and about 6,500 um2 of cells. Counting
macros and cells together, 62% utilization gives a core of about 30,300 um2.
The height follows from a column of three 64x256 macros (140.4 um) with rows
above and below, about 155 um, and the width is then about 195 um. The first
synthesis gave about 7,100 um2 of cells and the scan swap 900 um2 more. The
clock tree, the port and hold buffers and the taps then add about 10% of
the cell area, so the slice is built 218.16 x 155.52 um (33,928 um2).

The hold repair of the clock tree stage pads the scan hops, from a
flip-flop's output to the next scan input, against estimated wires, and on
extracted wires many of these buffers keep more hold than they need. A last
stage on the routed slice takes them out, or gives them a smaller cell
(the kit's HB1xp67 to HB4xp67 delay cells among them), where hold keeps
12 ps. It leaves every hop behind a register that launches a path to an
output port as it is, so no cell on a path through the slice's ports
changes, and the top is placed and routed against the slice's views from
before this stage, since the stage's rerouting moves every arc of the
views by hundredths of a picosecond and a top built on them comes out as
another layout. Sign-off and the hand-off use the final views. In flow
run r32 the stage takes out 177 buffers and changes 1,992 cells, and the
slice's cells come to 8,868 um2, 62.38% of the core with the SRAMs.

The table below gives the placement of the macros, which follows the data
flow from the dispatch pins through the MAC array to the merge.

=========================  ==============================================================
Region                     Contents
=========================  ==============================================================
West column                Channel 0 to 31 SRAMs (tile bank 0 and bank 1 low halves, row
                           queue low half), mirrored MY so their pins face east, 0.96 um
                           apart so the pins at each joint can be reached
East column                Channel 32 to 63 SRAMs, placed R0 so their pins face west
North edge, middle         Weight SRAM, above the MAC array
South edge, middle         Both point SRAMs, beside the dispatch pins
Between the columns        MAC columns 0 to 15 on the west side and 16 to 31 on the east,
                           requantizers, running maximum, merge and readout
=========================  ==============================================================

Every slice pin (689 in all) is on the south edge. The dispatch and scan pins
sit toward the west and middle near the point SRAMs, and the readout pins
spread along the edge for the 512-bit word. A channel between macros, or
between a macro and the core edge, holds no more than 12 um of plain space.
Wider gaps hold cells. The slice routes up to M6.

9.2 Top
-------

The top is about 800 um wide and 380 um tall in the plan. Four slice columns
with a few microns between them set the width. Two rows of 155 um around a
spine of about 50 um, with a few microns at the north and south edges, set the
height. With the built slice the top is 896.256 x 372.870 um. The plan
sized the spine by wiring, since the top's cells took about 5,100 um2 there
while about 700 wires (the readout word, the dispatch bus and the requests)
run its length and the eight slices' pins face it. M4 and M6 give about
2,200 horizontal tracks across 60 um. As built the cells take about
12,600 um2, and half of them sit in the east column's stretch of the
spine, so the cells set its height: at 61% density there they give 207
rows (flow run r61), and the area goal of 334,430 um2 allows 208. The top routes
up to M7.

The top's ports sit on the edges given in the table below.

=========  ======  ================================================================
Edge       Pins    Ports
=========  ======  ================================================================
West       132     ``pt_tdata``, ``pt_tvalid``, ``pt_tlast``, ``pt_tuser``,
                   ``pt_tready``, beside the spine
East       516     ``cv_tdata``, ``cv_tvalid``, ``cv_tlast``, ``cv_tuser``,
                   ``cv_tready``, beside the spine
South      82      ``clk`` and ``rst_n`` at the centre, ``tap_*``, ``scan_*``
North      0
=========  ======  ================================================================

The first and last registers of the point stream sit at the west end of the
spine, and the egress slots at the east end next to the canvas pins. The
canvas flags' registers, the slot logic's capture of ``cv_tready`` and the
east reset synchroniser are held in a box of 8 x 40 um at the canvas pins
during global placement, since the egress control and ``rst_n`` would
otherwise draw them up to 250 um west.

9.3 Spare cells
---------------

Both levels carry spare gates and flip-flops for a later metal-only change.
They are placed after the first global placement in groups of eight cells:
a scan flip-flop (SDFHx1) clocked from ``clk``, two NAND2, two NOR2, an
AOI22, an inverter and a tie-low cell that holds every other input of the
group low. The flip-flop's D, SI and SE are tied low, so it launches and
captures nothing, and it stays off the scan chains. One group goes to each
window of a grid over the free standard-cell area, at the free point of a
row nearest the window's centre, and detailed placement then makes the
group legal. The gates are kept from repair, and the flip-flops are left to
the clock tree. A change that needs more cells than the groups near it hold
is made as an ECO that places new cells in the free rows.

The spare cells of each level are given in the table below, with their
share of the cells of the routed layout without taps, fill and decaps (flow
runs r32 and r23). Against the synthesized netlists (45,916 and 55,273
cells, sign-off runs s05 and t09) the shares are 1.15% and 1.04%.

==============  ==========================  ======  =====  ===============
Level           Grid                        Groups  Cells  Share of cells
==============  ==========================  ======  =====  ===============
``pfn_slice``   12 x 7 over the core        66      528    0.94% of 55,987
``jacana_pfn``  24 x 3 along the spine      72      576    0.52% of 110,549
==============  ==========================  ======  =====  ===============

10 Power grid
=============

Bumps at a 50 um pitch alternate VDD and VSS over the whole outline and feed
an M8 and M9 mesh. M7 straps carry the supply down to each slice's M6 straps,
which are the slice's supply pins. Inside the slice the grid is M1 and M2
rails with M5 pairs every 2.7 um and M6 pairs every 5.4 um, and the M5
straps over each SRAM connect to its M4 supply stripes. The 0.12 um M5 and
0.288 um M6 straps take 9% of M5 and 11% of M6, so the 256-bit weight word
and the slice buses keep their tracks. Along a rail the drop grows with the
square of the strap spacing. At a pitch of 10.8 um a run of clock buffers
beside an SRAM halo, fed from one side, dropped 52 mV, and on the present
grid the whole slice drops 0.461% (3.2 mV, sign-off runs s04 and s05).

The top's grid is sized by the mesh. At the peak window each bump carries
about 17 mA, and a mesh of sheet resistance R spreads it with a drop of about
I R / 2 pi ln(r / r0), where r is half the spacing of one net's bumps and r0
the reach of the pad. M8 and M9 have 0.4 ohm per square, so a mesh with 6% of
each layer for each net drops about 40 mV. The top's first grid was such a
mesh, and sign-off run t03 read 7.5% (about 47 mV) on it, more than the
formula gives with the pad's reach r0 = 8 um, partly because each pad then
fed its strap at only three points. The straps are therefore as wide as the
kit allows (2 um) less a margin. They alternate every 3.125 um on M9 and
every 3.0 um on M8, so that each net holds about 30% of both layers and
every pad lies over two M9 straps of its own net. On this mesh the top
drops 1.41% (9.9 mV on VSS, sign-off run t09). Run t08 read 1.66% at the
east end of the spine, where 55 egress clock buffers stood beside one
feed, and the tree builder's lead of section 8.1 took them away. The bump
array takes as many 50 um steps as fit with each 16 um pad 2 um inside the
die, which gives 18 by 8 bumps on the present outline.

The slices' current leaves each slice along the centres and ends of its M6
straps, where the sign-off model draws it, and reaches the mesh over M7. Over
the slices, where the top routes only the few wires that cross a slice row,
M7 pairs stand every 2.8 um and one pair straddles each slice's centre line.
In the spine an M7 pair every 11.2 um keeps the same line, and M5 pairs every
5.4 um keep the rails short beside the egress drivers. The layers of the top's
grid are given in the table below, with the share of each layer's area that
the straps of both nets take.

=====  ==========  ============  ===============  ==============================
Layer  Width (um)  Pitch (um)    Metal share      Extent
=====  ==========  ============  ===============  ==============================
M1/M2  0.018       rows          rails            spine rows
M5     0.12        5.4 a pair    4%               spine
M6     0.288       10.8 a pair   5%               spine
M7     0.544       11.2 a pair   10%              spine
M7     0.544       2.8 a pair    39%              over each slice and its halo
M8     1.9         6.0 a pair    63%              whole outline
M9     1.9         6.25 a pair   61%              whole outline
=====  ==========  ============  ===============  ==============================

Static IR drop must stay within 3% per rail at 1.25 times the peak power. The
drops of the two levels add, so the limit is split between them at the peak
window itself. The slice may drop 0.6% and the top 1.8%, which come to 3.0%
together at 1.25 times the power.

Each SRAM draws 4 mW when active and 0.2 mW when idle. The power check gives
one figure to every instance of a macro, so sign-off counts every SRAM as
active. It adds the 4 mW to the power of the SRAM's Liberty model, which is
about 3.9 mW over the peak window (sign-off run s07), mostly the clock pin's
internal energy, and every SRAM therefore counts at about 7.9 mW. The power
and IR figures rest on the abstract SRAM models and are estimates, above
those that the 4 mW alone would give.

11 Timing budgets
=================

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at SS and
FF, with 5% OCV on cells and nets. A ``clk`` path has 714 ps, less 21 ps of
setup uncertainty and the derate, which leaves about 660 ps for
clock-to-output, logic and setup. Hold is checked with 8 ps of uncertainty.
Long paths are pipelined in the RTL. The budgets are given in the table
below.

====================================================  =============  =====================
Path                                                  Inside         Usable
====================================================  =============  =====================
Register to register, ``clk``                         714 ps         about 660 ps
SRAM read to register (8-bit compare, 2:1 select)     after 218 ps   about 400 ps of logic
Spine hop, one slice column (about 216 um)            one cycle
Slice output register to 8-bit maximum to spine       714 ps         about 640 ps
Top register to slice register                        714 ps         about 640 ps
``pt_*`` port to first or from last register (40%)    428 ps         about 370 ps
``cv_tready`` to its capture registers (65%)          250 ps         about 200 ps
Last register to ``cv_*`` outputs (65%)               250 ps         about 200 ps
``tap_*`` (50% of ``tck``)                            10 ns
``scan_*`` (50% of ``clk`` in each mode)              357 ps, or
                                                      2.5 ns in
                                                      shift
====================================================  =============  =====================

Port budgets are percentages of the port's clock taken outside the block, and
count from the mean clock arrival at the registers. The registers on port
paths must therefore sit near that mean. The egress registers that lead
the tree by 18 ps (section 8.1) are the exception: their canvas outputs get
about 220 ps instead of 200, and ``cv_tready`` about 180 ps to them. With a
hold budget of 0 a led output must take about 45 ps from the clock edge at
SS and 30 ps at FF, which the repair adds where the select is faster. The derate on the 400 ps of clock
that is not common costs about 20 ps, which the top-to-slice and port figures
already take off. Any register within 1 ps of the mean can be the
reference, and an output is credited only with the clock path that it
shares with its reference, which can be the root buffer alone (about 90 ps
at SS). The top's layout stages therefore repair each interface's outputs
against the near-mean registers whose clock paths join those of its
launching registers earliest, setup against the earliest of them at SS and
hold against the latest at FF. With the typical-only view of section 7 the SRAM read counts
as about 240 ps.

``tap_tdo`` changes on the falling edge of TCK, as IEEE 1149.1 requires, and
is sampled outside on the next rising edge. Its budget is therefore taken
against the falling edge that launches it, which leaves 10 ns inside. Against
the rising edge the same budget would leave nothing.

The SRAMs' hold of 50 ps is more than a register's clock-to-output at FF
(34 to 42 ps). Their clock pins are placed about 30 ps earlier than those of
the registers that drive them, and the 218 ps read path gains the same 30 ps
back. Paths into an SRAM lose it, so addresses, write data and enables come
from registers with little logic after them. Any hold buffers still needed are
counted in the cell count.

12 Verification
===============

The self-checking testbench drives ``jacana_pfn`` at its ports only, with a
reference model written from the Jacana-PFN Interface Specification. Every run
checks each canvas beat against the model, checks the AXI4-Stream rules on
both streams and ``pt_tready`` low in reset by assertions, has a watchdog and
ends with ``BENCH PASS`` or ``BENCH FAIL``. The slice is tested where it
stands by the same runs. The runs are listed in the table below.

================  ==========================================================================
Run               Covers
================  ==========================================================================
workload          Sustained dense urban traffic over several frames, tiles from empty to
                  over 2,048 points, some split over all eight slices, ``cv_tready`` high.
                  At seed 1 it must take exactly 49,290 cycles
merge             Multi-chunk pillars, same-cell rows one, two and three slots apart, the
                  X, X, Y, Z pattern, a same-cell pair across a bank change
split             One tile over all eight slices and two rounds of the rotation, with a
                  low threshold, among other tiles
readout           Every order of slice-column changes between tiles, zero tiles between
                  occupied ones, output order beat by beat
errors            Every drop rule (field, length early, late and by a new header, range,
                  order, stray, configuration with 0 and 17 data beats) among good traffic,
                  counters read through the TAP
config            Configuration within and between frames, a canvas size change during a
                  frame, a frame that starts while the previous one is still evicted, then
                  low halves of two words followed by their high halves, each in a packet of
                  its own, and rounds of packets from random addresses below 0x28 with 1 to
                  16 beats, high halves alone among them, each followed by a checked frame
backpressure      ``cv_tready`` low for long stretches and toggling at random
reset             ``rst_n`` alone in mid-traffic at the minimum length, with ``cv_tready``
                  low and both egress slots full, both resets together, ``tap_trst_n`` alone,
                  a reset in each cycle of a TAP-to-core handshake, an access in the first
                  cycle after each reset
bist              BIST on an idle block, injected stuck-at-1, stuck-at-0 and stuck-open words
                  that set exactly their fail bits, a request refused while a frame is open,
                  a request high across a core reset, weights rewritten and a clean frame
                  afterwards. A stuck-open word 0 is found only while March C- visits the
                  addresses in order. The run with injected faults then asserts ``rst_n``
                  alone at six times over the two TCK periods before the capture of
                  MBIST_STATUS, and of STATUS after a snapshot of unequal counters. A
                  capture is whole from before the reset or from after it, and the next
                  capture is valid again
tap               IDCODE, BYPASS, the IR capture value, and a release of ``tap_trst_n`` with
                  TMS high followed by TMS 0, 1, 0, 0 that must reach Shift-DR on the fifth
                  edge, with TDO sampled on the rising edge, then MBIST_CTRL and STAT_CTRL
                  written with TCK stopped low after the falling edge in Update-DR, and
                  Test-Logic-Reset entered from Shift-DR with TCK stopped after its falling
                  edge, each with a field error sent meanwhile
================  ==========================================================================

The runs print the figures below, each as a line ``FIGURE name value``.

======================================  ========  =============================================  =====
Figure                                  Run       Meaning                                        Limit
======================================  ========  =============================================  =====
``cycles_per_kpoint``                   workload  Cycles from the first accepted point beat to   2692
                                                  the last canvas beat, per 1,000 points
``merge_latency_cycles``                merge     Worst canvas read to merged write, read from   4
                                                  the STATUS register
``peak_start_ns``, ``peak_end_ns``      workload  A window of some thousands of cycles in which
                                                  the input is saturated and a cell leaves
                                                  every cycle. Power and IR are taken over it.
======================================  ========  =============================================  =====

The following checks complete the verification.

* Every run passes on the synthesized and on the final netlist, from three
  random start states and from all ones, which also gives the resets a random
  start.
* All runs together cover 90% of the RTL's lines and branches, and catch 26
  of 30 mutants drawn over all modules and 14 of 20 in control logic.
* Each level's final netlist is proved equivalent to the RTL, with
  ``scan_en`` and ``scan_mode`` held at 0.
* A scan shift simulation of the final netlist shifts a pattern through each
  of the 36 chains and checks its length and inversion.
* A short four-state simulation, with ``tck`` stopped, checks that no control
  output is unknown after reset.
* Setup and hold are checked flat across the hierarchy, since the top alone is
  timed with the slices' Liberty views. Each corner is timed in a session of
  its own, as sign-off does, because the port budgets' reference register is
  chosen at the mean clock arrival of the corners loaded.
* The top's ports are timed against every register whose clock arrival,
  midway between early and late, lies within 1 ps of the mean at that
  corner, since any of them can be the port budgets' reference. Setup is
  timed at SS and hold at FF, one mode and corner a session, on the
  flow's extraction and on sign-off's, and no slack may be negative on
  sign-off's. The aims for the canvas stream are +5 ps setup and +8 ps
  hold, and the two extractions within 5 ps of each other.
* A floorplan check holds the placed design to utilization, keep-outs, pin
  edges, macro orientation, scan chains, routing layers and tied spare
  inputs, and a script measures the SLVT share.
* Flat timing also reports the mean clock arrival at the slices' registers
  against the top's, which the top's tree aims to keep within 10 ps.

13 Targets
==========

The targets are listed in the table below. Their measured values are kept with
the project's results.

====================================  ==================================================  ====================
Target                                Limit                                               Checked by
====================================  ==================================================  ====================
Throughput                            ``cycles_per_kpoint`` at most 2692                  workload run
Canvas read to merged write           At most 4 cycles                                    merge run
Clock                                 1.4 GHz (714 ps) at SS, hold at SS and FF, every    sign-off timing
                                      mode
Clock uncertainty                     21 ps setup, 8 ps hold                              sign-off timing
On-chip variation                     5% on cells and nets                                sign-off timing
Point stream ports                    Input and output delay 40% of ``clk``               sign-off timing
Canvas stream ports                   Input and output delay 65% of ``clk``               sign-off timing
Test ports                            50% of their clock                                  sign-off timing
SLVT cells                            At most 32% of cells                                own script
Slice utilization                     62%                                                 own script
Plain channels                        At most 12 um                                       own script
Flat timing across the hierarchy      No negative slack, every mode, SS and FF            own script
Static IR drop                        3% per rail at 1.25 times peak power (0.6% slice,   sign-off IR
                                      1.8% top at peak)
Sign-off                              Both levels pass with the IR limits above           sign-off command
====================================  ==================================================  ====================

14 RTL freeze
=============

The RTL is frozen at commit ca4eb4d, whose last change made the registered
ready the last select of the canvas data. After it the whole sign-off of
the slice passes, and the reports of the routed top call for no RTL change.
Later RTL changes need a reason from a report, a review or a failing test,
given in their commit message.

The outlines, which join the targets as a goal on the die area, are given
in the table below.

==============  ========================  ============  =========================
Level           Outline                   Area          Utilization
==============  ========================  ============  =========================
``pfn_slice``   218.16 x 155.52 um        33,928 um2    62.0% (cells and SRAMs)
``jacana_pfn``  896.256 x 372.870 um      334,187 um2   86% (slices and routed cells)
==============  ========================  ============  =========================
