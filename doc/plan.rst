Cooktown-LFS design specification
=================================

Cooktown-LFS is one ASAP7 hard macro, ``cooktown_lfs``, clocked at
1.485 GHz. It finishes AV1 loop filtering across the tile seams of the
eight-core decoder. The tile cores filter their own interiors and export
the unfiltered samples around each seam, with the parameters of the edges
there. The block runs the AV1 deblocking filter (all vertical edges, then
all horizontal edges) and CDEF on the 8x8 blocks on both sides of each
seam, in 10-bit 4:2:0, and sends each finished sample once to the frame
writer.

What is seen at the ports and registers is specified in the interface
specification (Cooktown-LFS interface) and is not repeated here. The
design is one level with no hardened partition, because the stall and the
parameter broadcast reach every unit in one cycle. The block is built with
``NUM_LANES`` = 1 and ``PIXEL_UNITS`` = 4 (see Size).

Data model
----------

We work in 8x8 luma positions, with the terms of the interface
specification (section Terms): stitch block, input block, segment and
window. A stitch block depends on its window, its record and the frame
values only, so the block keeps no state between segments. For luma
columns (rows are the same):

* CDEF reads 2 samples beyond the block and needs the deblocked columns
  -2 to 9.
* Only the vertical edges at x = 0, 4 and 8 can change those columns. An
  edge at x = -4 or 12 lies on a 4-wide transform, so its filter is at
  most 4-tap and changes columns -6 to -3 or 10 to 13 only.
* The 14-tap filter reads 7 samples either side of its edge. At x = 0 it
  reads columns -7 to 6, and at x = 8 columns 1 to 14.

The unfiltered window is therefore columns and rows -7 to 14, inside the
3x3 input blocks (-8 to 15). For chroma the 6-tap filter reaches 3
samples, and the 4x4 block needs columns and rows -3 to 6, inside its 3x3
chroma blocks.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - band ingest
     - ``lfs_ingest``
     - two-entry input stage at the west pins, checks the segment counts
       and number, holds beats 0 to 2 of the block being assembled and
       writes the block into the band store with beat 3
   * - band store
     - ``lfs_band_store``
     - eight ``lfs_sram_256x128`` banks, the arbiter (the ingest write
       first, then the lanes in turn) and one landing register
   * - seam scheduler
     - ``lfs_scheduler``
     - segment headers, band slots, presence check, the core copy of the
       frame values, and issue of the stitch blocks to the lanes in turn,
       each in the cycle after its window and record are present and its
       lane is ready
   * - parameter broadcast
     - ``lfs_param_bcast``
     - writes records into the parameter store and broadcasts the record
       of each issued block, one 128-bit word a cycle
   * - filter lane (``NUM_LANES``)
     - ``lfs_lane``
     - window load, vertical and horizontal deblocking passes, CDEF
       direction search and CDEF filter, with the four deblock stores
   * - output packer
     - ``lfs_packer``
     - one 96-sample result buffer and a one-entry skid per lane, emits
       whole stitch blocks in issue order, raises the stall request
   * - registers
     - ``lfs_regs``
     - AXI4-Lite slave in the ``axil_clk`` domain

A record takes 4 broadcast words, so the scheduler issues at most one
stitch block every 4 cycles. An idle lane takes a ready block in the next
cycle.

Filter lane
~~~~~~~~~~~

A lane takes one stitch block at a time and overlaps the passes of
consecutive blocks. Filtering starts on the read data as it arrives. The
stages are:

* Window load (``lfs_lane_load``). The 9 input blocks are read window row
  by window row. The row buffer holds the first two blocks of a row until
  the third lands.
* Vertical pass. Two luma rows a cycle go through 6 filter units, and one
  Cb row and one Cr row a cycle through 4 chroma units. The results are
  kept as 22 rows of the 12 luma columns -2 to 9 and 10 rows of the 8
  columns -2 to 5 of each chroma plane.
* Horizontal pass. One column a cycle goes through the same units. It
  takes 13 + ``DBF_LAT`` steps.
* Luma result. Each deblocked column of the 12x12 luma window is written
  to a deblock store pair, and columns 0 to 7 also go to the direction
  search (``lfs_cdef_dir``).
* CDEF. Once the direction and the variance-adjusted strength are known,
  two ``lfs_cdef_pixel`` units filter 2 pixels a cycle for 48 cycles:
  the 32 chroma pixels first, straight from the chroma arrays, then the
  64 luma pixels from the deblock store read-back.

.. list-table:: Filter units of one lane
   :header-rows: 1

   * - units
     - module
     - use
   * - 4 wide luma units
     - ``lfs_dbf_filter`` (luma)
     - edges at 0 and 8 of two rows or one column
   * - 2 narrow units
     - ``lfs_dbf_filter`` (chroma)
     - luma edges at 4, where only the 4-tap filter can occur
   * - 4 chroma units
     - ``lfs_dbf_filter`` (chroma)
     - Cb and Cr edges at 0 and 4
   * - ``PIXEL_UNITS`` pixel units (2 or 4)
     - ``lfs_cdef_pixel``
     - CDEF filter, one pixel a cycle each
   * - 1 direction search
     - ``lfs_cdef_dir``
     - direction and variance of the 8x8 luma block

The latencies are ``DBF_LAT`` = 2, ``CDEF_LAT`` = 5 and ``DIR_LAT`` = 15,
defined in ``lfs_pkg`` and read from there by the other units.

Chroma goes first in the CDEF stage because the chroma arrays are single.
They are released 8 cycles into the CDEF stage, and the next block's
vertical pass can then start. The deblock stores form two pairs (stores
0 and 1, 2 and 3) that alternate between stitch blocks, each with its own
landing register, so a block's horizontal pass never waits for the CDEF
reads of the previous block. With one pair (``STORE_PAIRS`` = 1, used at
two lanes) the horizontal pass waits for the pair's last read. The lane
bench gives the following figures at an idle lane with prompt grants:

.. list-table::
   :header-rows: 1

   * - store pairs
     - cycles per stitch block, back to back
     - issue to last write
   * - 2 (one lane)
     - 49
     - 100
   * - 1 (two lanes)
     - 59
     - 100

These are the figures with the overlapped load below; release 1.0 gave
57 and 59 cycles and 108. The single chroma array now limits the
interval.

Four pixel units
~~~~~~~~~~~~~~~~

``PIXEL_UNITS`` = 4 shortens the lane's interval. It is the built
configuration; 2 gives the schedule above.

* Four pixel units filter the chroma pixels in 8 cycles, one column of
  one plane a cycle (counts 0 to 7), and the luma pixels in 16, half a
  column a cycle (counts 11 to 26). The CDEF stage takes 27 cycles in
  place of 48. The deblock store is read every other cycle from count 0
  to 22, because a read is issued only after the shift that empties its
  landing register, and filling the five-column window under that rule
  leaves counts 8 to 10 without a pixel.
* The CDEF stage reads chroma from a copy of rows -2 to 5 of both chroma
  arrays (1,280 flops), loaded as the horizontal pass ends. The arrays are
  released there, and the horizontal pass of the next block waits until
  the CDEF stage of the one before has started, so the copy is never
  loaded twice before it is read. An assertion checks this.
* The CDEF stage copies its record fields into a register of its own when
  it starts, and the tap stage registers strength and damping with each
  pixel, so the next block's fields never reach a pixel in flight.
* The packer takes 4 samples a cycle from the lane.

Overlapped lane
~~~~~~~~~~~~~~~

The horizontal pass feeds its columns through row 0 of the load's row
buffer. In release 1.0 the next window was therefore read only after that
pass, and window load, vertical pass and horizontal pass ran in series at
41 cycles per stitch block. The lane now overlaps them:

* The next block is issued in the cycle after the last vertical feed. The
  bytes of the horizontal edges, the window's present flags and the CDEF
  fields (214 flops) are copied at that feed, so the next record can
  arrive while the horizontal pass and the CDEF stage still use them.
* Each block row lands in a skid (input blocks 0 and 1 of the row, 1,760
  flops) and in the band store's landing register (block 2), which only
  this lane's next grant reloads at one lane. The row moves into the row
  buffer at once: the first row in the cycle after the horizontal pass's
  last column has left row 0, the later rows with the last feed of the
  row before. At two lanes the landing register is shared, and block 2
  takes a third skid part.
* A grant lands two cycles later whatever the stall does, so the next
  row's first grant comes no earlier than the move, with the move's own
  enable. The lane keeps its own copy of the landing flag for the move,
  which keeps the band store's output off the request path.
* The CDEF stage starts every 28 cycles (27 counts and the start), which
  now sets the interval. The horizontal pass waits for the last block's
  CDEF stage to start, as before, and the front end follows the CDEF
  stage with one cycle to spare.
* With four pixel units the next vertical pass writes its first chroma row
  DBF_LAT + 1 cycles after its first feed, after the copy for the CDEF
  stage is taken at the end of the horizontal pass. At two pixel units it
  still waits for the chroma arrays.
* The packer keeps four blocks a lane in its order queue, because a block
  holds its place from issue to its last beat (about 90 cycles), and a
  skid of four lane writes, because the next block's first writes come
  two cycles after the last block's last write, before its four beats
  have left.

.. list-table:: One block back to back (lane bench), from its issue
   :header-rows: 1

   * - step
     - cycle
   * - first block row moves in, after the last horizontal feed of the
       block before
     - 15
   * - vertical pass, 12 feeds in 12 cycles, rows 1 and 2 move in at 19
       and 23
     - 16 to 27
   * - next issue (the interval)
     - 28
   * - horizontal pass, after the CDEF stage of the block before has
       started
     - 30 to 44, last feed at 42
   * - direction known, CDEF stage starts
     - 57
   * - last write
     - 90

The lane bench gives 28 cycles per stitch block with two store pairs and
46 with one, and 79 cycles from issue to the last write at an idle lane.

Cycle budget
~~~~~~~~~~~~

Every shared resource of the lane, its busy cycles in one stitch block of
28 cycles, and what sets them:

.. list-table::
   :header-rows: 1

   * - resource
     - busy cycles of 28
     - note
   * - band-store port
     - 9 reads and 2.5 to 6 ingest writes (N = 8 to 1)
     - rows 1 and 2 want their reads in the three cycles from the move;
       an ingest write there costs one cycle
   * - filter units
     - 12 vertical feeds, 12 horizontal feeds, 2 cycles of DBF_LAT and
       the move
     - 27; the front end has one cycle to spare
   * - luma result array
     - 12 writes and 12 rotations
     - 24
   * - chroma arrays
     - 10 row writes and 11 ring shifts
     - the copy is taken at the end of the horizontal pass
   * - row buffer
     - 12 feeds, 12 horizontal columns and the move
     - 25
   * - skid
     - holds the next block row from its landing to the move
     - never waits for a row at prompt grants
   * - deblock store pair
     - 12 writes and 12 reads every second block
     - 24 of 56
   * - direction search
     - 8 columns; column 0 at least 7 + DIR_LAT = 22 cycles apart
     - 28 apart
   * - CDEF stage
     - 27 counts and the start
     - 28, the interval
   * - packer and output
     - 24 lane writes, 4 output beats
     - skid holds at most 3 writes, output port 14% busy
   * - order queue
     - a block's place from issue to its last beat, about 90 cycles
     - 3.2 of 4 places
   * - scheduler and broadcast
     - one issue and 4 record words
     - 14%

The workload run gives 28.0 cycles per stitch block, 14.00 cycles per job,
12.5% under the goal of 16.

Stall
~~~~~

The lanes run in lockstep. The stall has one source, output
backpressure. Input starvation stalls nothing, and blocks already in a
lane drain.

* The packer raises the stall request when a lane writes into a result
  buffer that still holds a whole block. That write goes into the
  one-entry skid, which empties into the buffer once the block has left.
  The request stays raised as long as the skid is full, so the lane,
  frozen one cycle later, never writes into a full skid (an assertion in
  the packer checks this).
* Each lane, the scheduler and the parameter broadcast register the
  request into a copy of their own, kept through synthesis.
* The registered stall gates every pipeline enable and clock-gate enable
  of its unit in the next cycle.

The stall paths carry no multicycle or false-path exception.

SRAM reads under the stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM wrappers give read data in the cycle after the read, and the
data is unknown after a cycle without access, so it must be captured in
that cycle. Two rules cover every SRAM in the block:

* A read is issued only while not stalled and only into a destination
  register that is free.
* The register that captures read data is not gated by the stall. It
  holds the word until the gated logic behind it takes it.

The band store's landing register, the lane's skid, the deblock store
landing registers and the broadcast register follow these rules, and
every SRAM output is registered before any logic. The landing register
keeps its word until the next read lands, and a single lane takes a
row's last input block from there at the move.

Memories
--------

All memories are single-port, one access per cycle, on ``clk``, behind one
wrapper per size. The kit ships no simulation model of
``fakeram7_128x64``, and the project models it from the Liberty pins.

.. list-table::
   :header-rows: 1

   * - memory
     - macro (um)
     - count
     - organisation
     - accesses per stitch block
   * - band store
     - ``fakeram_256x128`` (16.72 x 84)
     - 8
     - one input block per address across the banks. Bank r holds luma
       row r (80 bits) and chroma row r (40 bits, Cb in banks 0 to 3, Cr
       in banks 4 to 7). 256 slots.
     - 9 reads and 2 + 4/N writes for a segment of N stitch lines
   * - deblock store
     - ``fakeram_256x64`` (16.72 x 42)
     - 4
     - two pairs. Column c of the 12x12 deblocked luma window at address
       c, or c + 12 for columns -2 and -1. Rows -2 to 3 in the first
       store of a pair and 4 to 9 in the second, 60 of 64 bits.
     - 12 writes and 12 reads in each store of the pair in use
   * - parameter store
     - ``fakeram7_128x64`` (16.72 x 21.6)
     - 2
     - words 0 to 3 of record slot s in bank 0 and words 4 to 7 in bank 1,
       both at address 4s + (w mod 4), 32 records in flight
     - 4 writes and 4 reads in each bank

There are 8 + 4 + 2 = 14 macros at either lane count. At two lanes each
lane has one pair.

Port budgets at one lane
~~~~~~~~~~~~~~~~~~~~~~~~

A segment of N stitch lines is N + 2 lines of 4 input blocks and holds 2N
stitch blocks, so it costs 2 + 4/N writes per stitch block. With 9 reads
a stitch block takes 11.5 accesses at N = 8 and 15 at N = 1. Against one
stitch block every 28 cycles:

.. list-table::
   :header-rows: 1

   * - memory
     - accesses per 28 cycles
     - share
   * - band store, N = 8
     - 11.5
     - 41%
   * - band store, N = 1
     - 15
     - 54%
   * - each deblock store (24 accesses every other block)
     - 12
     - 43%
   * - each parameter bank
     - 8
     - 29%

The ingest write always takes the band-store port first. It comes at most
once in 4 cycles, because a block is 4 beats, so a window read waits at
most one cycle and ingest needs no block queue. The 256 slots hold 64
lines of input blocks against the 3 lines that a stitch line's windows
span, and the rest lets the sender run ahead.

Throughput and capacity
-----------------------

A job is one 8x8 luma block or its chroma equivalent, so a stitch block
is two jobs. With one lane the lane's and the block's figures are the
same. The workload run measures 14.00 cycles per job and the lane bench
28 cycles per stitch block back to back. Release 1.0, with the passes in
series, gave 23.05 and 41. The lane limit is 32 cycles per job. The block
must reach 16 cycles per job, the rate of two lanes at the lane limit.

The demand at 8K120 follows from these assumptions:

* The frame is 7680 x 4320 at 120 frames per second, which is 1.485e9 /
  120 = 12.375 M cycles a frame.
* A vertical seam has a stitch block on each side in every 8-row band, so
  a superblock row of height S gives it S / 4 stitch blocks, S / 2 jobs.
* The stitcher has a seventh of a superblock-row period after the later
  core beside a seam finishes the row. In the worst order every core
  finishes the row at the same time, so all vertical seams of the row are
  released together.
* Level 6.2 allows at most 64 tile columns and 128 tiles (AV1 Bitstream
  and Decoding Process Specification, Annex A). With 64x64 superblocks the
  frame is 120 superblocks wide, so 64 columns are possible with unequal
  tile widths and 60 with equal ones. With 128x128 superblocks it is 60
  wide. Two tile rows remain within 128 tiles.
* The horizontal seam between the tile rows is sent a superblock at a time
  as the upper core finishes it, which spreads its 1,920 stitch blocks
  over the row.

``model/capacity.py`` gives the table below, for each speed grade
(``--clock-ghz``). The window is a share of real time, so it holds more
cycles at the faster clock. Lanes are counted at 32 cycles per job.

.. list-table::
   :header-rows: 1

   * - superblock
     - tile grid
     - jobs at the row's end
     - window at 1.485 GHz (cycles)
     - block cycles per job needed at 1.485 GHz
     - window at 1.6335 GHz (cycles)
     - block cycles per job needed at 1.6335 GHz
   * - 64
     - 4 x 2
     - 96
     - 25,998
     - 270.81
     - 28,598
     - 297.89
   * - 64
     - 52 x 2
     - 1,632
     - 25,998
     - 15.93
     - 28,598
     - 17.52
   * - 64
     - 60 x 2
     - 1,888
     - 25,998
     - 13.77
     - 28,598
     - 15.14
   * - 64
     - 64 x 2
     - 2,016
     - 25,998
     - 12.89
     - 28,598
     - 14.18
   * - 128
     - 60 x 2
     - 3,776
     - 51,996
     - 13.77
     - 57,195
     - 15.14

The figures needed are rounded down, so that a block at or below them
fits its window. At 1.485 GHz the worst tiling that the level allows
needs 12.89 cycles per job, 2.48 lanes of 32 cycles. This disagrees with the requirement's two lanes: two
lanes at 16 cycles per job cover up to 51 tile columns, and the last 13
columns that the level allows are not covered. The requirement's figure
matches a tiling of about 50 columns, or a window of about a sixth of the
row. The built lane at 14.00 cycles per job needs 1.09 times the window
at 64 tile columns and covers 59. The 4 x 2 grid of the first estimate loads
the block lightly, and it is not the requirement's case.

If the sender held the horizontal seam until the row is complete, the
window would hold 1,920 more stitch blocks, about 7 lanes' work. We
therefore require the horizontal seam to be sent a superblock at a time
(Cooktown-LFS integration notes).

The goal of 16 cycles per job is met. At 1.485 GHz the gap to 12.89 is
listed as open, and the block covers 59 of the 64 tile columns. The
1.6335 GHz grade needs 14.18 cycles per job at 64 columns, and the block's
14.00 covers every tiling that level 6.2 allows, with 1.3% to spare.

Input bandwidth follows from the segment format. A vertical segment of 8
stitch lines takes 10 sample beats and about 8 parameter words per stitch
block, and the output 4 beats. At 28 cycles per stitch block the sample
stream is 36% busy, the parameter stream 29% and the output stream 14%.

Latency
-------

The limit is 128 cycles from the later of the record's last word and the
last input beat of a stitch block's window to the block's last output
beat, with an idle lane and no output backpressure. The latency run
measures 88 cycles, and the lane bench 79 from issue to the lane's last
write:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - source
   * - input stage, block write, presence check and issue
     - about 5
     - 88 less the parts below
   * - window load and vertical pass to the start of the horizontal pass
     - 20
     - lane bench
   * - horizontal pass to column 7 (``DBF_LAT`` + 8), then the direction
       search (``DIR_LAT`` = 15)
     - 26
     - lane bench (CDEF starts at 46)
   * - CDEF, 27 cycles, the pixel units (``CDEF_LAT`` = 5) and the lane
       output
     - 33
     - lane bench
   * - issue to last write
     - 79
     - lane bench
   * - last samples in the result buffer to the fourth output beat
     - 4
     - latency run
   * - total
     - 88
     - latency run

This leaves 40 cycles (31%) to the limit. Release 1.0 measured 95.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - source
   * - ``clk``
     - 673.4 ps (1.485 GHz)
     - 5 ns (200 MHz)
     - 10 x the chip's 148.5 MHz video reference
   * - ``axil_clk``
     - 1346.8 ps (742.5 MHz)
     - 5 ns (200 MHz)
     - ``clk`` divided by 2 outside the block, rising edges aligned with
       ``clk`` at the pins

* The two clocks are synchronous and the paths between them are timed.
  Since each ``axil_clk`` edge falls on a ``clk`` edge, a crossing path
  has one ``clk`` period. Both trees are balanced to one insertion delay.
* Setup uncertainty is 20 ps and hold uncertainty 8 ps, in both modes.
* Core-domain skew must stay within 60 ps.
* Setup is met at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 200 MHz. There are 16 scan chains, 15 balanced chains
in the core domain and chain 15 in the ``axil_clk`` domain, so no chain
crosses clocks. The RTL ties ``scan_out`` to 0, and the chains are
swapped in and stitched by location in the layout. In release 1.2 the
layout swaps 23,367 flops, and the core chains hold 1,550 or 1,551 flops
each (run release-1.2).

Clock gating uses the kit's ICG cell behind ``lfs_clock_gate``, with SE
tied to ``scan_en``, which makes the gates pass the clock in shift. Each
pipeline register group in the lanes, and each wide group elsewhere, has
a gate. Its enable is the group enable ORed with the domain's reset, so
each group sees the synchronous reset. Valid bits and control state sit
in ungated flops.

Resets
~~~~~~

``rst_n`` resets the core domain (``u_core_reset``) and ``axil_rst_n``
the AXI4-Lite domain (``u_axil_reset``). Both are ``lfs_reset_sync``
instances:

* Two asynchronous-reset flops from the kit form
  the synchroniser. They assert at once and release on the domain's
  clock. These are the only flops left out of the scan chains.
* The synchroniser's output passes through two more flops, which makes
  assertion synchronous at the ports. The first closes the ports
  (``port_open`` falls) on the first clock edge after the reset falls,
  and the second puts the logic into reset (``rst`` rises) one cycle
  later, as the interface specification requires (section Resets).
* Every ready and valid output is ANDed with ``port_open``. These outputs
  therefore change only at clock edges, and they stay 0 from the edge
  that closes the ports until the ports open again.
* On release the ports open and the logic leaves reset on the fourth
  clock edge, two for the synchroniser and two for the flops behind it.

Inside each domain resets are synchronous and active high, because the
kit's scan flops have no reset pin. What each reset clears and keeps,
its minimum length and the time for the ports to open are given in the
interface specification (section Resets).

Timing budgets
--------------

The stage budgets at SS come from the period less the flop's
clock-to-output (SDFH, about 105 ps), its setup (about 33 ps), the 20 ps
uncertainty and 5% OCV on the data path. The SRAM figures rest on the
kit's typical-only model at 0.7 V (218 ps access, 50 ps setup), which we
derate by 10%, so they are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - logic and wire
     - derivation
   * - flop to flop
     - 486 ps
     - (105 + L) x 1.05 = 673.4 - 20 - 33
   * - SRAM output to flop
     - 362 ps
     - 218 x 1.1 + L x 1.05 = 673.4 - 20 - 33
   * - flop to SRAM pin
     - 465 ps
     - (105 + L) x 1.05 = 673.4 - 20 - 50 x 1.1

486 ps is about 10 RVT or 13 LVT gate levels (a loaded NAND2 is near 42
ps in RVT and 33 ps in LVT at SS, a full adder near 99 and 74 ps). The
mask logic, the filter arithmetic, the constrain function and the
direction search are each cut to that depth. A stage that starts at an
SRAM output holds no logic beyond the route to its capture register.

The paths that bind across the floorplan are the stall request and its
fan-out, the record broadcast, the window read request (lane request,
grant, band-store address and enable pins, budget 465 ps), the window
read data (362 ps) and the landing register to the row buffer. The stall
and broadcast paths are reported on their own. A clock-gate enable must
arrive at the gate, earlier in the tree than the flops behind it, so the
stall fan-out has a little less than 486 ps.

Port budgets are set by the surroundings. The input streams arrive 336 ps
into the cycle and the output stream must leave 269 ps before its end,
so inputs are registered within a few microns of their pins and outputs
leave from registers beside theirs. AXI4-Lite has 606 ps each way on
``axil_clk``.

Speed grades
------------

The block has two speed grades from one RTL. 1.485 GHz is the grade that
the requirements fix, and every limit of the block applies to it. The
faster grade runs ``clk`` at 1.6335 GHz, eleven times the 148.5 MHz video
reference, so that the worst tiling that level 6.2 allows at 8K120 fits
its window (Throughput and capacity). Its limits are the block's limits
with these changes only:

.. list-table::
   :header-rows: 1

   * - limit
     - 1.485 GHz
     - 1.6335 GHz
     - derivation
   * - ``clk`` period in ``func``
     - 673.4 ps
     - 612.18 ps
     - 1 / (11 x 148.5 MHz)
   * - ``axil_clk`` period in ``func``
     - 1346.8 ps
     - 1224.36 ps
     - ``clk`` divided by 2
   * - block cycles per job, at most
     - 16
     - 14.18
     - 28,598-cycle window over 2,016 jobs at 64 tile columns

The shift period, uncertainties, OCV, the port budgets in ps (336, 269 and
606, which the wires outside the block set), the IR limit of 2.5% a rail,
the M7 top layer, 28% SLVT, 60 ps of skew and the frozen outline are the
same at both grades. The scan ports keep half a period of their own clock
outside the block at each grade.

At 612.18 ps the stage budgets of Timing budgets become:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.485 GHz
     - 1.6335 GHz
   * - flop to flop
     - 486 ps
     - 427 ps
   * - SRAM output to flop
     - 362 ps
     - 304 ps
   * - flop to SRAM pin
     - 465 ps
     - 407 ps
   * - input port to its register (336 ps outside)
     - 284 ps
     - 223 ps

The release 1.1 layout timed at 612.18 ps misses by 50 ps at 206
endpoints, and the same RTL synthesized and placed at the grade misses by
71 ps at 1,004 (run grade-1, with the slack by unit and path class).
Threshold swaps alone leave its register paths 22 ps short. We
cut the worst stages again by moving logic between the registers that
they already have, so no latency changes and the cycle budget stays as it
is (interval 28 cycles, filter units 27 of 28, direction search 22 of 28):

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - flops
   * - chroma filter (6 units)
     - inner pairs p0 + p1 and q0 + q1 registered in stage 1, so each
       6-tap sum adds four operands
     - +22 a unit
   * - luma filter (4 units)
     - partial sums p0..p4, p4 + p5 + 4 p6 and p2..p4 + 3 p6 in place
       of p4..p6 and 3 p6, so each 14-tap sum adds at most five operands
     - +6 a unit
   * - every filter unit
     - the edge sum adds both magnitudes in ones' complement, with the
       signs as carries
     - 0
   * - pixel unit (4 units)
     - below-centre magnitude stored inverted in stage 2; primary taps
       summed in stage 3, so stage 4 adds four operands
     - -6 a unit
   * - direction search
     - a negative line's constant as a row of the squarer's tree
     - 0
   * - input skids
     - the write entry loads whenever the port is ready, so the valid
       input reaches only the count register
     - 0

The cuts add 132 flops. The instance area at the start of the floorplan
is 29,033 um2 at 1.485 GHz and 29,071 um2 at 1.6335 GHz, a start of
70.5% and 70.6% in the frozen outline against the 71% ceiling
(Floorplan). Each grade is synthesized and laid out at its own
period, so the two layouts differ. Paths that are still short after
routing get SLVT cells in the ECO stage, within the 28% limit
(Threshold voltages).

Size
----

The sizing parameters are ``NUM_LANES``, legal at 1 and 2, and
``PIXEL_UNITS``, legal at 2 and 4. The plan expected 2 lanes at about
80,000 cells, but trial synthesis at 2, 3 and 4 lanes gave 160,884,
232,570 and 304,863 cells (run synthesis-trial), so two lanes exceed both
the planned size and the roughly 110,000 cells that one sign-off level
holds. The requirements allow the parameter below its planned range when
trial synthesis gives more, and the block is built at one lane with all
four deblock stores and four pixel units. With the trimmed lane, two
lanes still give 141,994 cells and do not place in the frozen outline
(run closure-1).

The per-unit build keeps the units apart, so its sums lie a little above
the flat build's figures, and a unit's count moves by a few percent
between builds with no change to it. At one lane with four pixel units
(``make synth``, report ``synth_units.txt``), for release 1.0 and for the
overlapped lane:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, release 1.0
     - cells
     - registers
     - area (um2)
   * - luma (array and 6 filter units)
     - 24,097
     - 24,791
     - 4,976
     - 3,554
   * - chroma (arrays and 4 filter units)
     - 10,079
     - 10,490
     - 2,328
     - 1,448
   * - window load, skid and field copy
     - 8,359
     - 10,256
     - 5,145
     - 1,967
   * - direction search
     - 10,701
     - 11,660
     - 1,291
     - 1,483
   * - CDEF control, taps and pixel units
     - 21,539
     - 22,114
     - 4,604
     - 3,081
   * - lane control and top of the lane
     - 223
     - 192
     - 34
     - 2,775 (with the four deblock stores)
   * - shared logic (ingest, band store, scheduler, broadcast, packer, registers, resets)
     - 14,965
     - 16,296
     - 4,861
     - 14,160 (with ten SRAMs)
   * - sum
     - 89,963
     - 95,799
     - 23,239
     - 28,468

.. list-table::
   :header-rows: 1

   * - figure at one lane, ``PIXEL_UNITS`` = 4
     - release 1.0
     - overlapped lane
     - source
   * - cells after synthesis
     - 84,335
     - 87,584
     - synthesis
   * - registers
     - 20,996
     - 23,239
     - synthesis
   * - cell and macro area after synthesis
     - 27,499 um2
     - 28,269 um2
     - synthesis
   * - starting utilisation in the frozen outline
     - 67.5%
     - 69.4%
     - floorplan check

The overlapped lane adds 770 um2 after synthesis: the skid (1,760 flops)
and the field copy (214) in the window load, two more places in the
order queue and three more in the packer's skid. Nothing of that size
could be taken out elsewhere without moving storage that the lane's rate
needs (run closure-1), so the start in the frozen outline rises to 69.4%.
It routes with no global-route overflow and no DRC marker. The
floorplan check's ceiling for a later netlist is 71%, above the densest
start that has routed clean, 70.6% (run repair-1).

The arithmetic of a lane (filter units, direction search, taps and pixel
units) is 58% of its logic area at two pixel units, and the storage in
registers 42%.

Floorplan
---------

The outline is derived from the one-lane netlist. The die is a 3:2
rectangle, the core keeps a 2.16 um pin margin on every side, and the
starting utilisation is 63% of all instance area, macros included:

* The SRAMs take 8 x 16.72 x 84 + 4 x 16.72 x 42 + 2 x 16.72 x 21.6 =
  14,767 um2.
* Synthesis gives about 11,200 um2 of cells, so the instances take
  25,961 um2.
* The core area is 25,961 / 0.63 = 41,210 um2. With the margin and a 3:2
  die this gives a core of 249.642 x 164.970 um and a die of
  253.962 x 169.290 um.

The first estimate of 270 x 180 um assumed 15,000 um2 of cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen with the outline that 63% starting utilisation gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 253.962 x 169.290 um, 42,993 um2
   * - core
     - 249.642 x 164.970 um, 41,183 um2
   * - starting utilisation
     - 63.0% (25,961 um2 of instances, 14,767 um2 of them SRAMs)

The floorplan reads the die from ``flow/outline.tcl`` and the floorplan
check holds the layout to it, so a later netlist changes the utilisation
and never the outline. From freeze on, an RTL change needs a reason from
a sign-off report, a review finding or a failing test, given in its
commit and in the run records.

Macro placement:

* Two stacked band-store banks need 84.24 + 84 = 168.24 um, more than the
  core height, so the eight banks stand in one row along the north edge
  (y 82 to 166 um) as four facing pairs. The even bank of each pair is
  mirrored so that both pin edges face a 14 um pin channel. The row runs
  east from an 18 um strip for the input pins and ingest.
* The two parameter stores face each other under the middle of the row
  (y 47.5 to 69.1 um), between the scheduler and the lane.
* The four deblock stores stand as two facing pairs against the south
  edge, from x = 118.7 to 233.6 um, with the lane logic around them.

Data flows west to east. The packer and the output register sit in a
14 um strip along the east edge.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
   * - west
     - ``s_smp_*``, ``s_par_*``
     - 328
   * - east
     - ``m_out_*``
     - 291
   * - south, x = 82 to 172 um
     - ``s_axil_*``, ``rst_n``, ``axil_rst_n``, ``scan_*``, with ``clk``
       and ``axil_clk`` at its centre
     - 143

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. A third of the
M7 tracks are left to the top level for the bus that crosses the block
north to south. M7 runs vertically, and we block it for our own wiring in
vertical bands, each at most 15 um wide, spread over the core with equal
gaps. The bands must hold a third of the M7 tracks across the whole die
width, the pin margins included. The kit's M7 grid (offset 0.016 um,
pitch 0.064 um) has 3,968 tracks across the 253.962 um die, so the bands
need 1,323. At one lane that is 6 bands of 14.144 um (221 tracks each),
which hold 1,326 tracks, 33.4% of the die's. The LEF abstract shows the
bands free of our metal.

Power grid
~~~~~~~~~~

* Rails on M1 and M2 along the cell rows, and a mesh of M5 and M6 straps
  at a 5.4 um pitch over the whole core.
* M8 and M9 straps of 1.6 um at a 5.4 um pitch for each net, which cover
  about 60% of both layers. The block draws about 3 W/mm2, and M8 and M9
  have about 0.4 ohm a square, so sparser straps dropped 11% (run
  signoff-1).
* M7 straps only in the seven gaps between the reserved M7 bands, five
  pairs of 0.544 um in each gap, so every stack from M9 to M6 lies outside
  the bands.
* Under each band, horizontal M6 straps carry the supply across from the
  stacks on both sides. No point under a band is more than 7.5 um from a
  stack.
* Over the SRAMs, vertical M5 straps reach the macros' M4 supply pins and
  join the M6 straps.

The top level is assumed to feed each rail from bumps 75 um apart across
the block and 60 um along it, with a 16 um pad that joins every M9 strap
of its net beneath it. These are the feed points of the IR analysis.

Static IR drop must stay within 2.5% of the supply on each rail (17.5 mV
at 0.7 V) under the sustained workload, with the activity of the
testbench's workload run. SRAM power is estimated at 3.0 mW per
256x128, 2.0 mW per 256x64 and 1.2 mW per 128x64 macro, in all 8 x 3.0 +
4 x 2.0 + 2 x 1.2 = 34.4 mW. The band store's 24 mW (about 34 mA at 0.7
V) enters the macros through the M5 straps, which is why they are needed
where the bands cross the band-store row.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells must be at most 28% of the cells, for the decoder's leakage
budget. RVT and LVT are unrestricted. Synthesis maps to RVT and LVT, and
SLVT comes in only through timing repair. The ECO stage first gives the
data-path cells of every path with less than 8 ps of routed setup slack
their SLVT twins, up to 27.5%, and then gives the SLVT cells with the
most slack back to LVT, in steps of 250, until the share is 26% or the
worst setup slack would fall under 10 ps. The clock tree keeps its
cells, except that a clock gate whose enable still misses then takes its
SLVT twin, with every copy of the same gate, because its setup is about
20 ps shorter at SS. Release 1.2 ended at 20.0% at 1.485 GHz and 19.0% at 1.6335 GHz,
and release 1.3, whose repairs give spare slack back for area and power,
at 24.6% and 24.9% (run signoff-10).

Cell power
~~~~~~~~~~

Sign-off measures power on the workload run at the grade's clock, at TT.
About 93 mW at 1.485 GHz and 98 mW at 1.6335 GHz are the SRAMs: their
Liberty power, a fixed energy per clock edge and leakage, and the access
estimates above, which the limits fix. The rest is cell power, the part
that the design controls. Release 1.2 draws 76.33 mW of cell power at
1.485 GHz and 85.15 mW at 1.6335 GHz (run power-1), in these classes:

.. list-table::
   :header-rows: 1

   * - class
     - 1.485 GHz (mW)
     - 1.6335 GHz (mW)
   * - clock tree buffers, of which the roots of gated branches
     - 20.18, 9.06
     - 25.00, 14.35
   * - clock gates
     - 2.38
     - 2.56
   * - register clock pins
     - 19.48
     - 21.50
   * - register data
     - 11.27
     - 12.24
   * - logic
     - 17.97
     - 17.32
   * - hold buffers, other repair buffers, port buffers
     - 0.76, 4.12, 0.16
     - 0.58, 5.75, 0.20

The budget for release 1.3 is 10% less cell power at each grade, at most
68.70 mW at 1.485 GHz and 76.64 mW at 1.6335 GHz, with every limit and
figure of release 1.2 held. Its levers, in the order of their expected
savings, each with its cost (design review O16 to O19):

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving
     - where it comes from
     - cost
   * - gated branches' roots sized to their load (O16)
     - 3 to 4 mW, 5 mW at the faster grade
     - internal power of 575 and 838 BUFx24 that drive 20 to 32 registers
     - none on timing by construction: each root keeps its registers'
       clock within -3 and +6 ps; about 600 um2 less area
   * - gate copies for 64 registers instead of 32 (O17)
     - 1 to 2 mW
     - half the copies and their roots, and the nets between them
     - a copy's registers spread wider, so its root drives more; enables
       are timed as before
   * - repairs that give spare slack back and price power on the
       workload (O19)
     - 1 to 3 mW
     - the logic that repair grows after the tree, and SLVT cells
     - thinner setup margins at the faster grade; the SLVT share moves
   * - SRAMs clocked with the earliest registers (O18)
     - under 0.2 mW
     - hold buffers at SRAM inputs
     - setup at SRAM inputs, in the registers' spread (skew)

Left out: gating the SRAM clocks, whose saving rests on the macro model's
fixed clock-pin energy and would be reported apart; finer gating of
register groups that take most edges but change on few, such as the
load unit's held rows (an RTL change whose enables no locked test can
tell from always-on ones, so its mutants would survive); and a scan order
by clock arrival, whose longer scan links would cost more in switching
on the shared output nets than the hold buffers they save.

Release 1.3 took all four levers, two faults that its attempts showed
(design review O20 and O21), and two changes for the area and hold-buffer
aims (O25 and O26, run area-1). Sign-off measured (runs power-2,
signoff-10 and release-1.3):

.. list-table::
   :header-rows: 1

   * - class
     - 1.485 GHz, budget / result (mW)
     - 1.6335 GHz, budget / result (mW)
   * - clock tree buffers and clock gates (release 1.2: 22.56 and 27.56)
     - 16.6 to 18.6 / 14.79
     - 20.6 to 21.6 / 16.67
   * - register clock pins and data (30.75 and 33.74)
     - unchanged / 30.53
     - unchanged / 33.70
   * - logic, hold, repair and port buffers (23.01 and 23.85)
     - 19.8 to 21.8 / 21.12
     - 20.7 to 22.7 / 23.36
   * - cell power
     - at most 68.70 / 66.44 (-13.0%)
     - at most 76.64 / 73.72 (-13.4%)

The clock side gave more than planned, the gates most of all: half the
copies, and their roots sized to the load. The logic side gave less
than planned at 1.6335 GHz: before O25, the repair after the tree
rewrote logic from nearby nets where slack was short, and the logic
grew by 3.1 mW over release 1.2's there (run signoff-9). Rebuilt from
each cone's own leaves at the clock stage, the logic draws 14.80 and
16.32 mW, while the repair buffers that finish the paths later grow.
SRAM feeds near the earliest registers, taken from the nearest clock
buffers (design review O23), took SRAM-input hold buffers from 3,284 to
1,987 at 1.485 GHz, and a hold margin of 6 ps (O26) took the hold
buffers to 6,000 and 5,024, under release 1.1's count at 1.6335 GHz
only.

Two-lane derivative
-------------------

At 1.485 GHz the block gives 14.00 cycles per job, and the worst tiling
of level 6.2 at 8K120 needs 12.89 (Throughput and capacity), so the
block covers 59 of 64 tile columns. The derivative ``cooktown_lfs_2l``
covers all 64 at 1.485 GHz with two lanes. It is a second hard macro,
and the one-lane block and its faster grade stay as released. Function,
ports, stream formats, registers, memories, clocks, modes, I/O budgets,
pin sides, routing layers, the M7 share, Vt, IR and skew limits are the
block's. The ``CONFIG`` register reads 2 lanes.

Levels
~~~~~~

Two lanes give more cells than one sign-off level holds, so the
derivative has two levels. The lane is hardened once and placed twice.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - cells, trial synthesis
     - flops
   * - ``cooktown_lfs_lane``
     - ``lfs_lane``
     - one lane with its deblock store pair (two ``fakeram_256x64``)
     - 75,152
     - 19,185
   * - ``cooktown_lfs_2l``
     - ``cooktown_lfs``
     - ingest, band store, scheduler, parameter store and broadcast,
       packer, registers, resets; the lanes ``g_lane[0].u_lane`` and
       ``g_lane[1].u_lane``
     - 21,817
     - 6,238
   * - flat
     - 
     - both levels, the lane counted twice
     - 172,121
     - 44,608

Each configuration's file list names one sizing package
(``rtl/cfg``), which sets ``NUM_LANES``, ``LANE_BITS``, ``STORE_PAIRS``,
``PIXEL_UNITS``, ``SHARED_LAND`` and ``SPLIT_STALL``. The top has no
parameters and checks that the sizes fit each other. The lane takes
no parameter from the top, so the hardened lane is exactly the lane that
the top places. Its index is an input port, tied at the top.

.. list-table::
   :header-rows: 1

   * - package value
     - one lane
     - two lanes
   * - ``NUM_LANES``, ``LANE_BITS``
     - 1, 1
     - 2, 1
   * - ``STORE_PAIRS``, ``PIXEL_UNITS``
     - 2, 4
     - 1, 4
   * - ``SHARED_LAND``
     - 0
     - 1
   * - ``SPLIT_STALL``
     - 0
     - 1

With ``SPLIT_STALL`` the lane exports its result valid and its band-store
read request before its own stall term, and the packer and the band
store's read arbiter each AND them with a stall copy of their own,
loaded from the stall request like every other copy. No stall copy then
drives a lane output, and the stall loop runs from the packer's copy
through the skid count to the stall request and into each lane's copy,
across one lane edge. Every copy holds the same value in every cycle, so
behaviour is unchanged. The two-lane design has six stall copies: one in
each lane, the scheduler's, the broadcast's, the packer's and the
arbiter's. The one-lane package keeps the lane's own term, so the
released block's netlists stay those of release 1.3 byte for byte.

Partition plan
~~~~~~~~~~~~~~

Every signal between the top and a lane starts and ends at a register,
with the combinational logic listed below in between. The top's part of
a crossing counts from the mean register clock to the lane pin, the
lane's part from the pin to the capturing register, both with the
uncertainty and OCV of the constraints. A lane's budgets
(``constraints/lane_budget.tcl`` and the lane's limits) give the top's
part of the 673.4 ps period as the input or output delay, and the lane
keeps the rest. The trial split is the worst path of each group in the
trial netlists of both levels, linked in one session, with ideal clocks
and no wires (run partition-1). Every crossing but the tied index and the
scan inputs is launched by a register of the top, so the lane's inputs
also carry a minimum arrival of 0.03 of the period (20.2 ps) in both
modes, for hold.

.. list-table::
   :header-rows: 1

   * - crossing
     - launched by
     - captured by
     - top's share
     - trial split, top / lane
   * - ``rst``
     - top reset synchroniser
     - every lane register with a reset
     - 0.35
     - 0.25 / 0.64
   * - ``stall_req``
     - packer's stall copy, skid counts
     - lane stall copy
     - 0.78
     - 0.45 / 0.09
   * - ``sharpness``, ``damping_minus_3``
     - scheduler's frame copies
     - lane frame copies
     - 0.50
     - 0.14 / 0.07
   * - ``issue_valid``, ``issue_slot``, ``issue_present``
     - scheduler issue registers, lane ``ready``
     - lane load unit
     - 0.56
     - 0.54 / 0.25
   * - ``bcast_*``
     - broadcast register
     - lane record capture
     - 0.45
     - 0.13 / 0.39
   * - ``rd_gnt``
     - lane requests and ingest write, through the arbiter
     - lane load unit, slot clock gate
     - 0.63
     - 0.78 / 0.23
   * - ``rd_valid``, ``rd_data``
     - band store's landing register
     - lane skid and row buffer
     - 0.49
     - 0.14 / 0.24
   * - ``ready``
     - lane load unit
     - scheduler, and the lane's ``issue_valid`` again
     - 0.79
     - 0.52 / 0.18
   * - ``empty``
     - lane busy flags
     - scheduler frame logic
     - 0.55
     - 0.30 / 0.23
   * - ``rd_req``, ``rd_slot``
     - lane load unit
     - bank address and enable, the other lane's grant
     - 0.67
     - 0.71 / 0.22
   * - ``out_valid``
     - lane CDEF output stage
     - packer skid and buffers, stall request
     - 0.77
     - 0.37 / 0.13
   * - ``out_index``, ``out_data``, ``out_last``
     - lane CDEF output stage
     - packer buffers
     - 0.70
     - 0.49 / 0.22
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - top flop or port
     - lane chain ends
     - 0.50
     - 
   * - ``lane_index``
     - tie
     - lane record capture
     - 0.001
     - 

The trial's worst case is the read request: a lane's request reaches the
arbiter, the eight banks' address and enable and the other lane's grant
in the same cycle. The arbiter, the scheduler, the broadcast and the
stall copies of the packer and the arbiter therefore stand at the west
end of the channel between the lanes, which is where the lanes put
their control pins.

Clock plan
~~~~~~~~~~

Each lane builds its own tree. Its views record its mean insertion from
the clock pin to its registers and SRAMs at each corner. The top feeds
the lanes' clock pins from its clock port through a buffer at the port
and one at each pin, ahead of its own tree, and delays its own tree at
the root until its registers' mean arrival equals a lane pin's arrival
plus the lane's insertion. Registers and SRAMs of both levels are thus
clocked together, and the project's skew check holds every core-domain
register and SRAM pin of both levels within 60 ps at SS and FF. Before
the top's tree exists, its placement sets the lane clock pins' ideal
latency to minus the lane's insertion, so that the lane model's arcs
line up with the top's ideal registers.

Scan plan
~~~~~~~~~

There are 16 chains through both levels. Each lane carries seven chains
of 2,740 or 2,741 flops between scan ports of its own, stitched by place
in the lane. At the top, chains 0 to 13 each run from their port through
one top flop into one lane chain (0 to 6 into ``g_lane[0]``, 7 to 13
into ``g_lane[1]``), then through 226 more top flops to their port, so
that a top flop launches into and captures from every lane chain end.
Chain 14 holds the other 2,951 top flops on ``clk`` and chain 15 the 105
``axil_clk`` flops, so no chain crosses clocks. The ``clk`` chains are
2,951 to 2,968 flops long, within 1%.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The lane has rails on M1 and M2, a mesh on M5 and M6, M7 straps in the
gaps between the chip's M7 bands, and M8 straps that are its supply
pins. The top's M9 straps cross the lanes and drop onto those pins. Of
the 2.5% static drop per rail, the lane takes 1.0% from its pins to its
cells and the top 1.5% from the bumps to the lane pins and its own
cells. Fed ideally at its pins, the lane as committed drops 0.90% on VDD
and 0.80% on VSS (run lane-7).

Outlines and arrangement
~~~~~~~~~~~~~~~~~~~~~~~~

The trial netlists hold 41,135 um2 counted flat: 3,409 um2 of the top's
cells and 11,958 um2 of its SRAMs, and twice 11,480 um2 of lane cells
and 1,404 um2 of deblock stores. At 63% and 3:2 this gives a core of
314.01 x 207.90 um inside 2.16 um margins, a die of 318.33 x 212.22 um.
The lanes stand one above the other against the east side of the core,
the upper one mirrored about x, with a channel of 21.6 um between them
for the packer, so a lane is 92.88 um high (a whole number of 2.16 um
steps) and 216.0 um wide (a whole number of 1.728 um steps, on the site,
M5 and M7 grids). The band store's two rows of four banks fill the west
part against the south and north edges, each row two facing pairs around
a 10 um pin channel, beside a 6 um strip for the ingest and the input
pins. The parameter store, the scheduler, the broadcast, the arbiter and
the landing register stand in the gap between the rows, level with the
channel. The north row is mirrored about x, so that every bank's
address, enable and clock pins face that gap.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - core
     - start
   * - derivative, counted flat
     - 318.33 x 212.22 um
     - 314.01 x 207.90 um
     - 63.0%
   * - lane (its cells and stores)
     - 216.0 x 92.88 um
     - 213.84 x 90.72 um
     - 66.4%
   * - top (its cells and SRAMs, core less the lane outlines)
     - 
     - 25,159 um2
     - 61.1%

Both outlines are fixed at the derivative's RTL freeze
(``flow/derivative.tcl``) and held by the floorplan check of each level.

The M7 bands of the chip cross the derivative's whole width. They are
sized as in the block, on the derivative's 4,974 M7 tracks, which needs
eight bands of 13.312 um (208 tracks each) and gives 1,664 tracks, 33.5%
of the die's. Six of them cross the lanes at the same offsets, the
westmost over the lane's west 12.8 um only, and give each lane 1,240 of
its own 3,375 tracks (36.7%). The lane's abstract shows them free.

Pins of the lane: the crossings, the clock and read data bits 480 to 959
on the west part of the north edge, which faces the channel; read data
bits 0 to 479 and their valid on the 44 um of the west edge next to the
channel, on M6 alone, since mirrored about x the M4 and M6 tracks cannot
both land on the top's; and the results on the east part of the north
edge, towards the packer. The
top keeps the block's pin sides: input streams west, output stream east
(within the channel's span), registers, clocks, resets and scan south.

Verification
------------

The reference model in ``model/`` is Python with the standard library
only. It holds the filter kernels, with the AV1 Bitstream and Decoding
Process Specification (sections 7.14 and 7.15) as its source, and a
frame-level model that generates the vector sets in ``tests/cases/``.

The self-checking testbench is written from the interface specification
apart from the RTL. It runs in the simulator and in Verilator and
compares each output beat with the model. Below it, each filter unit has
a bench with 200,000 random vectors, and the lane bench compares 516
stitch blocks (about half with missing window blocks) with the model
under random stalls and late grants, at one and at two store pairs. The
top-level runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - sustained traffic at the chosen lane count, output and its order
       equal to the model, cycles per job against 32, activity for power analysis
   * - stalls
     - random backpressure and starvation in under 50,000 cycles, output
       bit-identical to the model and to the same run without stalls, and
       a stall forced at every cycle offset of a window read, of
       back-to-back reads and of a record broadcast
   * - latency
     - ``block_latency_cycles`` for each block with an idle lane,
       against 128
   * - resets
     - each reset alone in mid-traffic and both together, at the minimum
       length, from a random start state, in each cycle of a transfer
       between clocks, with valid held on all ports, and an access in
       the first cycle after each reset
   * - errors
     - core reset in mid-segment, a header with the wrong size, streams
       out of step and a segment number that differs, each followed by a
       correct segment that must match the model
   * - registers
     - the register map, W1C and byte strobes, the cases where requests
       meet, and a mid-frame write that must not change the frame in
       progress
   * - geometry
     - frame edges on both sides of a segment, seam crossings, horizontal
       segments ending at a vertical band, and segments from 1 stitch line
       upward

The bench reads the lane count from CONFIG, and the same runs pass with
the block at two lanes, where they also cover the third skid part of the
load stage (run two-lanes-1).

A directed testbench in ``tests/directed`` drives the same ports through
corners of the segment protocol and the registers, at one and at two
lanes. Its generator makes the stimulus and the expected blocks from the
model at run time, and every case starts from reset.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - directed
     - a W1C to STATUS with BVALID around the edge of a new error, a header
       and first beat whose numbers differ, a clean segment just ahead of
       a faulty beat (sent whole if both its streams were taken before the
       fault), and irregular input without backpressure (every block within
       2,000 cycles, STALLS 0)

Sign-off runs the testbench on RTL and netlists, coverage and mutants,
equivalence, timing, the layout checks and IR drop. The project's own
scripts cover the targets that the sign-off command does not measure,
and each fails on a miss:

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - utilisation and outline
     - 63% starting utilisation, 3:2, outline unchanged after RTL freeze
   * - core-domain skew
     - 60 ps
   * - SLVT share
     - 28% of cells
   * - M7 reservation
     - bands at most 15 um wide, together holding a third of the die's M7
       tracks, free of our metal
   * - pin sides
     - as in the pin table
   * - macro orientation
     - band-store pairs and deblock-store pairs facing across their
       channels
   * - scan chains
     - 16 chains, 15 on ``clk`` equal in length to within one flop and one
       on ``axil_clk``, only the synchroniser flops left out
   * - scan shift simulation
     - a pattern shifted through every chain arrives intact
   * - four-state reset simulation
     - no control output unknown after reset
   * - stall and broadcast paths
     - worst slack at SS and FF, reported apart from the rest, not
       negative
   * - block latency
     - the latency run's figure, 128 cycles

CI also holds the placed design and the flow's settings to the floorplan
and scan targets above. Which tool runs each step is listed in the tool
notes (Tools, section Steps) in ``tools/``.

Status
------

The RTL is frozen (see RTL freeze). Three changes came after freeze: the
four-pixel-unit lane (release 1.0, run closure-1, design review rows P1
to P7) and the overlapped lane (release 1.1, run release-1.1, rows O1 to
O10) for the block throughput goal, and the cuts for the 1.6335 GHz
grade (release 1.2, runs grade-1 and release-1.2, rows O11 to O15). Both
grades are routed to GDS with their hand-off views in the frozen outline,
and the whole sign-off and the project's own checks run on each. The
block gives 14.00 cycles per job against the goal of 16, and against
14.18 at the faster grade. One point stays open:

* At 1.485 GHz, level 6.2's worst tiling needs 12.89 cycles per job, and
  the block covers 59 of the 64 tile columns that the level allows; two
  lanes at the lane limit would give 16 (see Throughput and capacity).
  The 1.6335 GHz grade covers the worst tiling.

The two-lane derivative (Two-lane derivative) changed the RTL after
freeze by its sizing package, the lane index port and the split stall.
Its RTL and both outlines are frozen. Its function passes at two lanes
with 11.47 cycles per job, and its lane is signed off in its outline
(run lane-8), but its top does not route (run derivative-1), so the
derivative is not signed off.

The protocol repairs (design review E1 to E4) changed the scheduler,
ingest and the parameter broadcast after freeze, and both grades were
laid out again (run repair-1).
