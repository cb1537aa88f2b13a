.. ===========================================================================
.. interface.rst : Jacana-PFN ports, packets and registers
.. ===========================================================================

==================================
Jacana-PFN Interface Specification
==================================

Jacana-PFN takes lidar pillars on a 128-bit AXI4-Stream (the point stream),
encodes every point into 64 INT8 channels and writes the per-cell maximum into
a bird's-eye-view canvas. The canvas leaves on a 512-bit AXI4-Stream (the
canvas stream), one 64-channel cell per beat, tile by tile in raster order. A
TAP on its own clock reads status and runs memory BIST. This document gives
everything that can be seen at the ports and registers of ``jacana_pfn`` and of
its hardened partition ``pfn_slice``.

1 Ports of jacana_pfn
=====================

The top-level ports are listed in the table below. Directions are seen from
the block.

================  =====  =====  ==================================================
Port              Dir    Width  Function
================  =====  =====  ==================================================
clk               in     1      Core clock, 1.4 GHz
rst_n             in     1      Core reset, active low, asynchronous assertion
pt_tdata          in     128    Point stream data
pt_tvalid         in     1      Point stream valid
pt_tlast          in     1      Last beat of a packet
pt_tuser          in     1      First (header) beat of a packet
pt_tready         out    1      Point stream ready, driven from a register
cv_tdata          out    512    Canvas cell, byte c is channel c
cv_tvalid         out    1      Canvas stream valid
cv_tlast          out    1      Last beat of a frame
cv_tuser          out    1      First beat of a frame
cv_tready         in     1      Canvas stream ready
tap_tck           in     1      TAP clock, 50 MHz, asynchronous to clk
tap_tms           in     1      TAP mode select
tap_tdi           in     1      TAP data in
tap_trst_n        in     1      TAP reset, active low, asynchronous
tap_tdo           out    1      TAP data out, changes on the falling edge of TCK
tap_tdo_en        out    1      TAP data out enable, high in Shift-IR and Shift-DR
scan_en           in     1      Scan shift enable
scan_mode         in     1      Scan test mode, 0 in functional operation
scan_in           in     36     Scan chain inputs
scan_out          out    36     Scan chain outputs
================  =====  =====  ==================================================

Both streams follow AXI4-Stream. A beat transfers on a rising edge of ``clk``
where valid and ready are both high. Once ``cv_tvalid`` is high it stays high,
with ``cv_tdata``, ``cv_tlast`` and ``cv_tuser`` unchanged, until the beat
transfers. ``pt_tready`` may rise and fall at any time. ``scan_en`` and
``scan_mode`` must be 0 in functional operation and in memory BIST.

2 Point stream packets
======================

Every packet starts with a header beat, marked by ``pt_tuser`` = 1, and ends
with the beat that carries ``pt_tlast`` = 1. Bits [3:0] of the header give the
packet type. The three packet types are given in the table below.

====  =================  ================================================
Type  Packet             Beats
====  =================  ================================================
1     Pillar chunk       1 + ceil(count / 2)
2     Configuration      2 to 17 (header and 1 to 16 data beats)
3     Frame end          1
====  =================  ================================================

Header bits that a packet type does not use are ignored.

2.1 Pillar chunk
----------------

The pillar chunk header carries the fields below.

=========  ======  ========================================================
Bits       Field   Meaning
=========  ======  ========================================================
3:0        type    1
13:8       col     Tile column, 0 to 63
19:14      row     Tile row, 0 to 63
31:24      cell    Cell in the tile, 0 to 63, row-major (cell[5:3] row)
39:32      count   Points in this chunk, 1 to 32
40         first   First chunk of the pillar (carried, not checked)
41         last    Last chunk of the pillar (carried, not checked)
63:48      mean_x  Pillar mean x, signed
79:64      mean_y  Pillar mean y, signed
95:80      mean_z  Pillar mean z, signed
=========  ======  ========================================================

The tile index is the 12-bit value {row, col}. The points follow two per beat:
point 2k in bits [63:0] and point 2k+1 in bits [127:64] of data beat k. With
an odd count the upper half of the last beat is ignored. Each point has the
layout below.

=========  =========  ==========================
Bits       Field      Type
=========  =========  ==========================
15:0       x          signed 16-bit
31:16      y          signed 16-bit
47:32      z          signed 16-bit
55:48      intensity  unsigned 8-bit
63:56      time       unsigned 8-bit (sweep time)
=========  =========  ==========================

A pillar larger than 32 points arrives as several chunks with the same tile
and cell. Chunks are independent. Any number of chunks may name one cell, and
their results are combined by maximum.

2.2 Configuration
-----------------

Bits [15:8] of the header hold the start address. Data beat k writes the
128-bit register word at start address + k. Writes to addresses that the map
in section 4 does not list are ignored. Addresses past 0xFF are not in the
map, so their writes are ignored.

2.3 Frame end
-------------

The frame end is a single beat with ``pt_tlast`` = 1. It closes the frame.
Every tile of the frame's canvas then leaves on the canvas stream, as zeros
where no chunk fell.

2.4 Dropped packets
-------------------

A packet that breaks a rule below is dropped whole, has no effect and is
counted in one error counter. The rules are checked in the order of the table,
and only the first that applies is counted. Dropping never stalls the stream.

=======  ===========================================================================
Counter  Rule
=======  ===========================================================================
field    Header type not 1, 2 or 3; or chunk cell above 63; or chunk count 0 or above 32
length   ``pt_tlast`` not on the packet's last beat: early, late, or a new header
         (``pt_tuser`` = 1) before the end; a configuration packet with no data beat
         or more than 16
range    Chunk tile row at or above the frame's canvas height, or column at or above
         its width
order    Chunk tile index below the index of an earlier accepted chunk of the same frame
stray    A beat with ``pt_tuser`` = 0 outside a packet, counted per beat
=======  ===========================================================================

A packet with a field error is dropped up to and including its ``pt_tlast``
beat. A packet that is too long is dropped up to and including its
``pt_tlast`` beat. A header beat always starts a new packet, so a packet cut
short by a new header loses only itself. After ``rst_n`` the block is outside
a packet, so beats before the first header are stray.

3 Processing
============

This section gives the arithmetic exactly. The reference model of the
testbench computes it in the same way.

3.1 Features
------------

For each point of a chunk ten features are formed, each from a difference
``d = a - b`` taken exactly in 17 bits, then ``s = d >>> shift[f]``
(arithmetic) and ``feature[f] = clamp(s, -128, 127)``. Intensity and time are
zero-extended.

===  ==========  ==================
f    a           b
===  ==========  ==================
0    x           offset_x
1    y           offset_y
2    z           offset_z
3    intensity   offset_i
4    time        offset_t
5    x           mean_x
6    y           mean_y
7    z           mean_z
8    x           centre_x
9    y           centre_y
===  ==========  ==================

The cell centre is computed in 16 bits, wrapping:

* ``centre_x = origin_x + {col, cell[2:0]} * pitch`` (mod 2^16, as signed)
* ``centre_y = origin_y + {row, cell[5:3]} * pitch`` (mod 2^16, as signed)

3.2 Channels
------------

For channel c (0 to 63), with signed INT8 weights ``W[c][f]``:

* ``acc = sum over f of W[c][f] * feature[f]`` (exact, held in 20 bits)
* ``y = (acc * scale[c] + bias[c]) >>> out_shift``, exact, with ``scale``
  signed 16-bit, ``bias`` signed 24-bit and ``out_shift`` 0 to 31
* ``out[c] = clamp(y, 0, 127)``

3.3 Chunk and cell
------------------

A chunk's result is ``R[c] = max(0, max over its points of out[c])``. The
canvas cell is the bytewise maximum of the results of every chunk of the frame
that names it, or zero where no chunk does. Byte c of ``cv_tdata`` is channel
c.

3.4 Canvas order
----------------

The canvas has W x H tiles (width and height in tiles, 1 to 64 each), taken by
a frame from the configuration at its start. Tiles leave in raster order: rows
0 to H-1, and in each row columns 0 to W-1. Each tile leaves as 64 beats, cells
0 to 63. ``cv_tuser`` is 1 on the first beat of a frame and ``cv_tlast`` on its
last. A frame holds exactly 64 x W x H beats.

Chunk tile indices must not decrease within a frame (order rule), but tiles
may be skipped, and one tile may take any number of chunks.

A frame starts with its first accepted pillar chunk or frame end after reset
or after the previous frame end. It takes the canvas size that the register
holds at that moment, so a size written during a frame applies to the next
one.

3.5 Configuration ordering
--------------------------

A configuration packet takes effect only after every chunk accepted before it
has been merged into the canvas, and before any chunk accepted after it is
processed. The order of chunks and configuration packets on the stream is
therefore the order in which they apply. The point stream stalls while this
drains.

4 Configuration registers
=========================

The registers below are written by configuration packets, in 128-bit words.
They are not readable. The reset value applies after ``rst_n``. The weight
memory has no reset: the weights are undefined after power-up and after memory
BIST, and must be written before the first chunk.

=============  ==========  ==========================================================
Address        Reset       Contents
=============  ==========  ==========================================================
0x00 to 0x27   none        Weights: see 4.1
0x40 to 0x4F   0           Bias: word 0x40+k, bits [32i+23:32i] is ``bias[4k+i]``, i = 0 to 3; bits [32i+31:32i+24] ignored
0x50 to 0x57   0           Scale: word 0x50+k, bits [16i+15:16i] is ``scale[8k+i]``, i = 0 to 7
0x60           0           Shifts: bits [4f+3:4f] is ``shift[f]``, f = 0 to 9; bits [44:40] ``out_shift``, other bits ignored
0x61           0           Offsets: [15:0] ``offset_x``, [31:16] ``offset_y``, [47:32] ``offset_z``, [63:48] ``offset_i``, [79:64] ``offset_t``, each signed, other bits ignored
0x62           0           Cell centre: [15:0] ``origin_x`` (signed), [31:16] ``origin_y`` (signed), [47:32] ``pitch`` (unsigned), other bits ignored
0x70           see text    Control: [6:0] canvas width in tiles, [14:8] canvas height in tiles, [31:16] piece threshold in beats, other bits ignored
=============  ==========  ==========================================================

The control word resets to a 64 x 64-tile canvas and a threshold of 16. A
width or height of 0, or above 64, is taken as 64. A threshold of 0 is taken
as 1. The threshold changes only how chunks are spread over the slices, never
the canvas.

4.1 Weight words
----------------

The 640 weights form 20 weight words of 32 bytes. Word t (0 to 19) holds
feature ``f = t mod 10`` for the channels of parity ``h = t div 10``. Byte b
(0 to 31) of word t is ``W[2b + h][f]``. Configuration address ``2t`` carries
bytes 0 to 15 of word t and address ``2t + 1`` bytes 16 to 31, byte k in bits
[8k+7:8k]. The low half must be written before the high half, either earlier in
the same packet or in an earlier packet, because the word is stored when its
high half arrives. Each word keeps its own low half, so a low half written to
another word in between does not change it. A later packet may rewrite only
the high half of a word, which then pairs with the last low half written to
that word.

This layout does not depend on ``COLUMNS``: a slice with C columns takes
``S = ceil(32 / C)`` cycles per word, and in sub-cycle s column j multiplies
byte ``s * C + j``.

5 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register. The instruction register captures 0001 in Capture-IR and is loaded
on the falling edge of TCK in Update-IR. ``tap_trst_n`` resets the controller
to Test-Logic-Reset at once and releases it without a synchroniser. A rising
edge of TCK at least half a period (10 ns) after the release is decoded, and
TMS must be held high until then. TDO changes on the falling edge of TCK.

5.1 Instructions
----------------

The instructions are listed below. Codes not listed select BYPASS.

====  ============  ======  ======================================================
Code  Instruction   Length  Data register
====  ============  ======  ======================================================
0001  IDCODE        32      0x15046001: version 1, part 0x5046, manufacturer field 0
0100  MBIST_CTRL    1       Bit 0: BIST request (read and write)
0101  MBIST_STATUS  74      Capture only: see 5.2
0110  STAT_CTRL     1       Bit 0: snapshot request (read and write)
0111  STATUS        84      Capture only: see 5.3
1111  BYPASS        1       Bypass
====  ============  ======  ======================================================

The manufacturer field of IDCODE is zero and is set at integration. Data
registers shift least significant bit first. MBIST_CTRL and STAT_CTRL are
loaded on the falling edge of TCK in Update-DR. In Test-Logic-Reset, IDCODE is
selected and both request bits are cleared on the falling edge of TCK, and
``tap_trst_n`` does the same at once. A request therefore takes effect with
TCK stopped low after that falling edge, and the BIST run or the snapshot
starts a few ``clk`` cycles later.

5.2 Memory BIST
---------------

A rising edge of the BIST request starts memory BIST if the block is idle: no
frame open, no packet in the ingress, every slice empty and every tile bank
free, and the canvas stream empty. A frame is open from its first chunk to its
last canvas beat. Otherwise the start is refused and the refusal is reported.
While BIST runs, ``pt_tready`` and ``cv_tvalid`` are 0. BIST runs March C- at
speed over all 72 SRAMs and takes about 2,600 ``clk`` cycles. Afterwards the
contents of every SRAM, the weights included, are undefined. The configuration
registers held in flip-flops are kept.

The MBIST_STATUS register captures the fields below.

=======  =======  ==============================================================
Bits     Field    Meaning
=======  =======  ==============================================================
0        done     The last accepted run has finished (synchronised to TCK)
1        refused  The last request edge was refused (synchronised to TCK)
73:2     fail     Fail bit of SRAM ``9s + m`` of slice s, 0 whenever done reads 0
=======  =======  ==============================================================

The SRAMs of a slice are numbered m = 0 to 8: point memories 0 and 1, weight
memory 2, row queue 3 (channels 0 to 31) and 4 (channels 32 to 63), tile bank 0
low and high halves 5 and 6, tile bank 1 low and high halves 7 and 8.

The request must fall before the next run can start. A request edge that
arrives while a run is in progress is refused, and the run goes on. ``done``
is cleared when a run starts, and the fail bits are loaded in the cycle in
which it rises. ``refused`` is set when a request edge is refused and cleared
when a run starts. A run is started only by a rising edge seen after reset, so
a request that is already high when ``rst_n`` is released starts nothing. A
request edge that comes before ``pt_tready`` has risen after a core reset can
be refused.

A core reset clears ``done`` and ``refused`` and keeps the fail bits. A
capture that meets a core reset therefore reads either the result from before
it (done 1 with its fail bits) or done 0 with fail 0, never a mix. After a
core reset alone MBIST_STATUS reads done 0, refused 0 and fail 0 once the
TAP's synchronisers have passed the cleared bits (two TCK edges).

5.3 Status snapshot
-------------------

Every change of the snapshot request copies the counters into a snapshot and
then sets the acknowledge equal to the request. The STATUS register captures
the fields below, which are valid when ``ack`` equals the request and read 0
otherwise.

=======  ===============  ========================================================
Bits     Field            Meaning
=======  ===============  ========================================================
0        ack              Snapshot acknowledge (synchronised to TCK)
16:1     err_length       Packets dropped under the length rule
32:17    err_stray        Stray beats
48:33    err_field        Packets dropped under the field rule
64:49    err_range        Packets dropped under the range rule
80:65    err_order        Packets dropped under the order rule
83:81    merge_latency    Worst cycles from a canvas read to its merged write, over all slices
=======  ===============  ========================================================

Each counter is 16 bits, saturates at 0xFFFF and is cleared by ``rst_n``.

A core reset keeps the snapshot and sets the acknowledge unequal to the
request. Once the TAP has seen that acknowledge, the counters as they stand
after the reset are copied into the snapshot and the acknowledge is set equal
to the request again. After a core reset alone, STATUS first reads either the
snapshot from before the reset, still valid, or ``ack`` unequal to the
request. A few TCK cycles after the release it reads a valid snapshot of the
counters after the reset. A capture that reads ``ack`` equal to the request
always takes a whole snapshot, from before the reset or after it. A change of
STAT_CTRL that meets a core reset, from a few ``clk`` cycles before it until
the TAP has seen the acknowledge change, can be answered by the snapshot from
before the reset.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` asserts asynchronously and releases through a synchroniser on
``clk``. It must stay low for at least 32 ``clk`` cycles with ``clk`` running.
This clears every control register on ``clk``, including those behind clock
gates, the reset stages to the slices and the credit counters. ``pt_tready``
and ``cv_tvalid`` fall in the cycle in which ``rst_n`` falls and stay low
during the reset. After the release ``pt_tready`` rises only when every slice
has left reset, a few tens of cycles later. A beat offered in the first cycle
after the release waits and is then accepted normally.

A core reset alone clears the canvas, the configuration registers, the error
counters and the BIST ``done`` and ``refused`` bits, and aborts a BIST run. It
keeps the BIST fail bits and the status snapshot, and sections 5.2 and 5.3
give what MBIST_STATUS and STATUS read afterwards. The TAP keeps its state. A
BIST request that is high at the release starts nothing. Weight memory
contents, the low halves of section 4.1 included, are kept unless the reset
aborts a BIST run.

6.2 TAP reset
-------------

``tap_trst_n`` is asynchronous in both directions and has no minimum length
beyond one TCK period. It puts the controller in Test-Logic-Reset, selects
IDCODE and clears both request bits. It has no effect on ``clk`` logic: a BIST
run in progress finishes, and its ``done`` and ``fail`` bits can then be read
through MBIST_STATUS as usual. Five TCK cycles with TMS high reset the
controller in the same way.

7 Ports of pfn_slice
====================

Every slice port is on the south edge of the partition. All inputs are
registered at the slice edge before use, and all outputs are driven from
registers. The ports are listed in the table below.

================  =====  =====  =============================================================
Port              Dir    Width  Function
================  =====  =====  =============================================================
clk               in     1      Core clock
rst_n             in     1      Synchronous reset, active low, from the top's registered reset,
                                held low for at least 32 cycles
rst_done          out    1      1 once the slice has left reset
dp_valid          in     1      Dispatch beat for this slice
dp_kind           in     2      0 chunk header, 1 point pair, 2 tile close, 3 configuration word
dp_addr           in     8      Configuration word address, read with kind 3 only
dp_data           in     128    Header beat, point pair or configuration word, ignored with kind 2
dp_credit         out    1      One-cycle pulse for each point-buffer entry freed
dp_idle           out    1      No entry in the point buffer and no work in flight
rd_req_valid      in     1      Canvas cell read request
rd_req_cell       in     6      Cell of the request
rd_req_sel        in     1      This slice holds a copy of the tile
rd_data           out    512    The cell, 3 cycles after the request; zero when not selected
rd_tile_done      out    1      One-cycle pulse when a closed tile is fully merged
rd_merge_latency  out    3      Worst cycles from a canvas read to its merged write since reset
bist_start        in     1      One-cycle pulse: start March C-
bist_done         out    1      BIST finished; cleared by the next start
bist_fail         out    9      Fail bit of each SRAM, numbered as in 5.2
scan_en           in     1      Scan shift enable
scan_mode         in     1      Scan test mode
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
================  =====  =====  =============================================================

7.1 Dispatch
------------

A chunk header, a point pair and a tile close each take one entry of the
256-entry point buffer. The top starts with 256 credits for each slice and
sends a beat only against a credit. A configuration word takes no entry and is
applied on arrival; the top sends it only while the slice is idle. The slice
writes a weight half into its weight SRAM in the cycle after it arrives, so a
kind-3 word to an address below 0x28 must not be followed in the next cycle
by another kind-3 word. The top never does so. A tile close follows the last point of a
tile in this slice. The first chunk after a tile close opens the other tile
bank, and waits until that bank is free.

``dp_idle`` falls no later than the ``dp_credit`` pulse of the entry being
processed, both are registered alike, and ``dp_idle`` stays 0 until every
merge of that entry has been written.

7.2 Readout
-----------

A request presented in cycle n is answered in cycle n + 3 with the cell of the
oldest tile bank that is not yet free, cells never written reading zero.
Requests may come in consecutive cycles. The slice frees the bank after it
answers cell 63 with ``rd_req_sel`` = 1. ``rd_tile_done`` pulses once for
each tile close, after the last merge of that tile has been written, in tile
order. The top reads a tile only after every slice that holds a copy has
pulsed for it.
