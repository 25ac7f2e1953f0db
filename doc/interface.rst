Cooktown-LFS interface
======================

Cooktown-LFS finishes the AV1 loop filtering that the tile cores of the
decoder cannot do alone. It receives unfiltered 10-bit 4:2:0 samples from
the bands around every tile seam, together with the per-edge filter
parameters, runs the AV1 deblocking filter and AV1 CDEF on the 8x8 blocks
on both sides of each seam, and sends every finished sample once to the
frame writer. This document gives everything that is seen at the ports
and registers. A testbench can be written from it alone.

Terms
-----

We work in 8x8 luma positions, called blocks. Block coordinates are
counted in units of 8 luma samples (block x = luma x / 8).

* A *stitch block* is a block that lies within 8 luma samples of a seam,
  together with its co-located 4x4 Cb and 4x4 Cr blocks (96 samples).
* An *input block* is a block within 16 luma samples of a seam, with its
  chroma, before any loop filtering.
* A *segment* is a rectangle of input blocks that the sender transmits as
  one unit on both input streams. It is 4 blocks wide across its seam and
  ``L`` blocks long along it. A row of 4 blocks across the seam is a
  *line*.

The output of a stitch block is a function of the unfiltered samples of
its 3x3 neighbourhood of input blocks (its *window*), the parameters in
its record and the two frame values (sharpness and CDEF damping). The
block keeps no other state between stitch blocks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.485 GHz, or 1.6335 GHz in the faster speed grade
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``s_smp_tdata``
     - in
     - 256
     - ``clk``
     - sample stream data
   * - ``s_smp_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a segment
   * - ``s_smp_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a segment
   * - ``s_smp_tvalid``, ``s_smp_tready``
     - in, out
     - 1, 1
     - ``clk``
     - handshake
   * - ``s_par_tdata``
     - in
     - 64
     - ``clk``
     - parameter stream data
   * - ``s_par_tuser``
     - in
     - 1
     - ``clk``
     - segment header word
   * - ``s_par_tlast``
     - in
     - 1
     - ``clk``
     - last word of a segment
   * - ``s_par_tvalid``, ``s_par_tready``
     - in, out
     - 1, 1
     - ``clk``
     - handshake
   * - ``m_out_tdata``
     - out
     - 256
     - ``clk``
     - output stream data
   * - ``m_out_tuser``
     - out
     - 32
     - ``clk``
     - position of the stitch block
   * - ``m_out_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a stitch block
   * - ``m_out_tvalid``, ``m_out_tready``
     - out, in
     - 1, 1
     - ``clk``
     - handshake
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - byte addresses
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``axil_clk``
     - write data and byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - ``axil_clk``
     - read data, response always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains (15 on ``clk``, chain 15 on ``axil_clk``)

The three streams follow AXI4-Stream. A transfer takes place on a rising
edge of ``clk`` at which both ``tvalid`` and ``tready`` are 1. The sender
may raise ``tvalid`` without waiting for ``tready``, and must hold the
beat until it is taken. The block may drop ``tready`` at any time, and the
frame writer may drop ``m_out_tready`` at any time.

Sample stream
-------------

A beat carries 24 samples of 10 bits in ``tdata[239:0]``, sample ``i`` in
bits ``10i+9:10i``. Four beats carry one input block:

.. list-table::
   :header-rows: 1

   * - beat
     - samples 0 to 23
   * - 0
     - luma rows 0, 1, 2 (8 samples each, left to right)
   * - 1
     - luma rows 3, 4, 5
   * - 2
     - luma rows 6, 7, then Cb rows 0 and 1 (4 samples each)
   * - 3
     - Cb rows 2 and 3, then Cr rows 0 to 3

So the 96 samples of a block are numbered in one order: luma 0 to 63 in
raster order, Cb 64 to 79 and Cr 80 to 95, each in raster order, and beat
``b`` carries samples ``24b`` to ``24b+23``.

``tdata[255:240]`` of the first beat of a segment (the beat with
``tuser`` = 1) carries the 16-bit segment number. These bits are ignored
on all other beats. ``tlast`` marks the last beat of the segment.

The input blocks of a segment are sent line by line along the seam, and
within a line in the order of position 0 to 3 across the seam:

* vertical seam: lines are block rows, top to bottom, and positions are
  the four block columns, left to right;
* horizontal seam: lines are block columns, left to right, and positions
  are the four block rows, top to bottom.

A segment of ``L`` lines is therefore ``16 L`` beats long.

Parameter stream
----------------

Each segment starts with a header word (``tuser`` = 1), followed by one
record of 8 words for each of its stitch blocks. ``tlast`` marks the last
record word.

.. list-table:: Segment header
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``horizontal``
     - 0 for a vertical seam, 1 for a horizontal seam
   * - 1
     - ``frame_start``
     - first segment of a frame
   * - 2
     - ``edge_first``
     - line 0 lies on the frame edge and has no context line before it
   * - 3
     - ``edge_last``
     - line ``L-1`` lies on the frame edge and has no context line after it
   * - 14:4
     - ``origin_x``
     - block column of the segment's first input block (line 0, position 0)
   * - 25:15
     - ``origin_y``
     - block row of that block
   * - 35:26
     - ``lines``
     - ``L``, the number of lines sent, 1 to 1023
   * - 51:36
     - ``number``
     - segment number, equal to the one on the first sample beat
   * - 63:52
     -
     - zero

Context lines are the first and the last line, unless the edge flag on
that side is set. Every other line is a *stitch line*, and its positions 1
and 2 are stitch blocks. A segment has ``S = L - 2 + edge_first +
edge_last`` stitch lines, which must be at least 1, and ``2S`` records, so
the parameter segment is ``1 + 16 S`` words long. Records come in the
order line by line, position 1 before position 2.

The input block at line ``j`` and position ``p`` sits at block column
``origin_x + p`` and block row ``origin_y + j`` for a vertical seam, and
at ``origin_x + j``, ``origin_y + p`` for a horizontal seam. Consecutive
segments of one seam overlap by two lines, so that every stitch line has
its context. A horizontal segment ends at the vertical band and takes the
band's stitch column as its context line. The four stitch blocks where
seams cross belong to the vertical segment.

Record
------

A record is 512 bits, word ``w`` being bits ``64w+63:64w``. It holds one
byte for each edge segment that the stitch block's window filters,
``level`` in bits 5:0 and ``size`` in bits 7:6:

.. list-table:: Edge size code
   :header-rows: 1

   * - ``size``
     - luma
     - chroma
   * - 0
     - not filtered
     - not filtered
   * - 1
     - 4-tap filter
     - 4-tap filter
   * - 2
     - 8-tap filter
     - 6-tap filter
   * - 3
     - 14-tap filter
     - not filtered

An edge with ``level`` 0 is not filtered either. The sender resolves the
AV1 rules for the filter level (segment and reference deltas, the level
of the previous block where the current one is 0) and for the filter
length (the smaller transform size on the two sides of the edge, and no
filtering where both sides are skipped inter blocks inside one
prediction block). The sizes must be those that real transform sizes give,
so that no two filters in one pass read and write the same sample.

Coordinates below are in samples relative to the top-left sample of the
stitch block, for luma, and of its 4x4 chroma block, for chroma. A
vertical edge at ``x`` lies between columns ``x-1`` and ``x``, a
horizontal edge at ``y`` between rows ``y-1`` and ``y``. Each byte covers
4 samples along the edge.

.. list-table:: Record layout
   :header-rows: 1

   * - bytes
     - edges
     - byte index
   * - 0 to 17
     - luma vertical edges at x = 0, 4, 8, rows ``4g-8`` to ``4g-5`` for g = 0 to 5
     - ``3g + e``, edge ``x = 4e``
   * - 18 to 29
     - luma horizontal edges at y = 0, 4, 8, columns ``4g-4`` to ``4g-1`` for g = 0 to 3
     - ``18 + 3g + e``, edge ``y = 4e``
   * - 30 to 35
     - Cb vertical edges at x = 0, 4, rows ``4g-4`` to ``4g-1`` for g = 0 to 2
     - ``30 + 2g + e``, edge ``x = 4e``
   * - 36 to 41
     - Cb horizontal edges at y = 0, 4, columns ``4g-4`` to ``4g-1`` for g = 0 to 2
     - ``36 + 2g + e``, edge ``y = 4e``
   * - 42 to 47
     - Cr vertical edges, as for Cb
     - ``42 + 2g + e``
   * - 48 to 53
     - Cr horizontal edges, as for Cb
     - ``48 + 2g + e``
   * - 54 to 55
     - CDEF
     - see below
   * - 56 to 63
     - zero
     -

.. list-table:: CDEF field (record bits 447:432)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 432
     - ``skip``
     - the 8x8 block is not CDEF filtered (all its 4x4 blocks skip, or the
       64x64 block has no CDEF index)
   * - 436:433
     - ``y_pri``
     - ``cdef_y_pri_strength`` of the block's 64x64 CDEF index
   * - 438:437
     - ``y_sec``
     - ``cdef_y_sec_strength`` as coded (3 means 4)
   * - 442:439
     - ``uv_pri``
     - ``cdef_uv_pri_strength``
   * - 444:443
     - ``uv_sec``
     - ``cdef_uv_sec_strength`` as coded (3 means 4)
   * - 447:445
     -
     - zero

Filtering
---------

For each stitch block the result equals that of the AV1 loop filter
process and CDEF process (AV1 Bitstream and Decoding Process
Specification, sections 7.14 and 7.15) run over the whole frame, for the
block's 64 luma and 32 chroma samples, at a bit depth of 10 with 4:2:0
subsampling. Deblocking runs all vertical edges before all horizontal
edges. CDEF reads the deblocked samples.

An input block outside the frame is never sent. An edge between a block
inside the frame and one outside is never filtered, whatever its record
byte says, and CDEF treats samples outside the frame as unavailable, as
AV1 does at the frame edge. Seams lie at least 16 luma samples from every
frame edge, so only lines at the ends of a segment can be missing.

Output stream
-------------

Each stitch block leaves as 4 beats in the sample order of the input
stream. ``tdata[255:240]`` is zero. ``tuser[15:0]`` is the block column
and ``tuser[31:16]`` the block row of the stitch block, the same on all
four beats, and ``tlast`` is 1 on the fourth beat. Stitch blocks leave in
the order of their records on the parameter stream, across segments and
frames, and each exactly once.

Segment protocol and resynchronisation
--------------------------------------

Ingest and the scheduler check both streams against each header:

* the sample segment must be exactly ``16 L`` beats, with ``tuser`` on the
  first beat only and ``tlast`` on the last only;
* the parameter segment must be exactly ``1 + 16 S`` words, with the same
  rule for ``tuser`` and ``tlast``;
* the first sample beat must carry the header's segment number;
* ``S`` must be at least 1, and the segment must lie inside the frame
  size that the core uses for the frame.

A segment that breaks a rule sets the sticky error bit of the stream on
which the fault was seen (STATUS bit 0 for the sample stream, bit 1 for
the parameter stream, bit 1 for a segment number that differs) and puts
the block in resynchronisation. Stitch blocks of that segment that were
already issued to a lane are sent; no further stitch block of the segment
is issued. A segment still arriving on either stream when the fault is
seen is dropped with it, apart from its stitch blocks already issued. A
segment taken whole at both ports before the fault is sent whole. A
header and a first sample beat whose numbers differ both belong to the
faulty segment and are dropped.

In resynchronisation the block drops input on both streams until both
agree again:

* the parameter stream drops words up to a header with ``frame_start`` =
  1, and holds it;
* the sample stream drops beats up to a first beat (``tuser`` = 1), and
  holds it;
* if the two segment numbers differ, the stream whose number is behind
  (in 16-bit serial-number order, ``(a - b) mod 65536 >= 32768`` means
  ``a`` is behind ``b``) drops that whole segment and looks again. At a
  distance of exactly 32,768 the parameter segment is the one dropped;
* when the numbers are equal, work restarts with that segment.

The two input streams must flow independently. The band store holds 64
lines of input blocks and the parameter store 32 records, so a sender
that holds back the records of a segment until its samples are accepted
(or the reverse) can stop both streams for good.

After ``rst_n`` the block starts in resynchronisation, so the first
segment that it processes is one that starts a frame. Every segment of a
frame is therefore filtered with the frame values that were loaded for
it.

Frame values
------------

The sharpness, the CDEF damping and the frame size come from the FILTER
and FRAME_SIZE registers. The core keeps its own copy. It takes the frame
size when the header and first sample beat of a segment with
``frame_start`` = 1 agree, and checks that segment against it. It takes
the sharpness and damping as soon as that segment is the next to issue
and every lane has finished all earlier stitch blocks, whether or not its
first window is in. A register write therefore takes effect at the next frame start
after it, and never changes a frame in progress. ``axil_rst_n`` alone
clears the registers but not the core's copy, so it changes nothing until
the next frame start.

Registers
---------

AXI4-Lite, 32-bit data, addresses in bytes. Addresses whose bits 1:0 are
not 0 are unmapped. Unmapped addresses read 0 and ignore writes. Every response is OKAY. ``wstrb`` is honoured on the
RW fields byte by byte.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C465301
     - identification
   * - 0x004
     - FRAME_SIZE
     - RW
     - 0
     - [11:0] frame width in blocks, [27:16] frame height in blocks
   * - 0x008
     - FILTER
     - RW
     - 0
     - [2:0] loop filter sharpness, [9:8] ``cdef_damping_minus_3``
   * - 0x00C
     - STATUS
     - W1C, RO
     - 0x4
     - [0] sample stream error (W1C), [1] parameter stream error (W1C),
       [2] in resynchronisation (RO), [3] busy (RO)
   * - 0x010
     - BLOCKS
     - RO
     - 0
     - stitch blocks sent on the output stream, wraps at 2^32
   * - 0x014
     - STALLS
     - RO
     - 0
     - cycles of ``clk`` in which the lanes were stalled by backpressure
   * - 0x018
     - SEGMENTS
     - RO
     - 0
     - segments whose header and first sample beat agree and pass the
       checks; a later length fault of the segment does not take it back
   * - 0x01C
     - CONFIG
     - RO
     - build
     - [3:0] number of filter lanes

STATUS, BLOCKS, STALLS and SEGMENTS belong to the core clock domain and are
reset by ``rst_n`` only. ID and CONFIG are constants. FRAME_SIZE and
FILTER are reset by ``axil_rst_n`` only. Busy is 1 while any stitch block
has been issued and not fully sent, or any beat or word taken at an input
port is still held, a header or first beat held in resynchronisation
included.

Where requests meet
-------------------

* AW and W may arrive in either order, or together. The slave takes each
  one when it holds none, performs the write once it holds both, and
  raises BVALID on the edge after. It accepts the next AW and W only after
  the B handshake.
* One read is served at a time. RVALID rises on the edge after the AR
  handshake, and RDATA is the register's value before that edge.
* A read and a write of the same register in the same cycle: the write
  takes effect at the edge on which BVALID rises. A read whose RVALID
  rises on that same edge returns the old value, a later one the new
  value.
* A W1C write to STATUS and a new error in the same ``clk`` cycle: the bit
  stays set.
* A write to FRAME_SIZE or FILTER in mid-frame: the new value is used from
  the next frame start on (see Frame values).
* An ingest write and a window read at the band store: they never address
  the same slot, because a block is issued only after its window is
  written, and a slot is freed only after every window read of it. The
  order between them is free and changes only timing.
* The parameter store is written by the parameter stream and read for
  issued blocks at different records for the same reason.

Resets
------

Each reset enters a synchroniser, so it may be asserted at any time. A
transfer on the first rising edge of the domain's clock after the reset
falls still completes normally, because its ready and valid were set
before. Just after that edge every ready and valid output of the domain
falls to 0, on the clock edge and never between edges, and no transfer
completes until the reset has ended. The domain's logic enters reset one
cycle after its ports are closed, so the last accepted transfer is
discarded with the rest of the state.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - ingest, scheduler, lanes, packer, core frame values, STATUS,
       counters; starts in resynchronisation
     - band store and parameter store contents (not read before they are
       written again), FRAME_SIZE, FILTER
     - 16 ``clk`` cycles
   * - ``axil_rst_n``
     - FRAME_SIZE, FILTER, any AXI4-Lite transaction in progress
     - everything in the core domain
     - 8 ``axil_clk`` cycles

A reset may be released in any cycle. The ports open again no more than
6 cycles of their clock after the release. The first transfer after that
is handled normally.

A core reset while a stitch block is being sent cuts its output short:
the beats already sent stay sent and the block never ends with
``tlast``. The frame writer drops such a block. A core reset alone does
not disturb the AXI4-Lite side, and an AXI4-Lite reset alone does not
disturb the streams.

Performance
-----------

* A lane finishes one luma job or one chroma job (the two halves of a
  stitch block) every 32 cycles or faster, under a sustained workload of
  segments of any length, with no backpressure.
* The last output beat of a stitch block leaves no more than 128 cycles
  after the later of its record's last word and the last beat of the
  last input block of its window, when a lane is idle and the output is
  not held.
* Output backpressure stops every lane, the scheduler and the parameter
  broadcast together, and the output is the same with and without it.
  Input starvation never stops the lanes.
