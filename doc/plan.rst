Cooktown-LFS design specification
=================================

Cooktown-LFS is one ASAP7 hard macro, ``cooktown_lfs``, clocked at
1.485 GHz. It finishes AV1 loop filtering across the tile seams of the
eight-core decoder. The tile cores filter their own interiors and export
the unfiltered samples around each seam, together with the parameters of
the edges there. The block runs the AV1 deblocking filter (all vertical
edges, then all horizontal edges) and CDEF on the 8x8 blocks on both
sides of each seam, in 10-bit 4:2:0, and sends each finished sample once
to the frame writer.

What is seen at the ports and registers is specified in the interface
specification (Cooktown-LFS interface) and is not repeated here. The
design is one level with no hardened partition, because the stall and
the parameter broadcast both reach all lanes in one cycle, and a
partition boundary would cost a port budget on those paths.

Data model
----------

We work in 8x8 luma positions. The terms are those of the interface
specification (section Terms):

* A *stitch block* is a position within 8 luma samples of a seam, with
  its 4x4 Cb and 4x4 Cr blocks (96 samples). It is written out once.
* An *input block* is a position within 16 luma samples of a seam,
  unfiltered, with its chroma.
* A *segment* is a rectangle of input blocks, 4 wide across its seam.
  Its interior lines are stitch lines and its first and last lines are
  context.
* The *window* of a stitch block is its 3x3 neighbourhood of input
  blocks.

A stitch block depends on its window, its record and the frame values,
and on nothing else, which lets the block keep no state between
segments. The argument, for luma columns
(rows are the same):

* CDEF reads 2 samples beyond the block and needs the deblocked
  columns -2 to 9.
* Only the vertical edges at x = 0, 4 and 8 can change those columns. An
  edge at x = -4 or 12 lies on a 4-wide transform, so its filter is at
  most 4-tap and changes columns -6 to -3 or 10 to 13 only.
* The 14-tap filter reads p6 to q6 and writes p5 to q5, 7 samples either
  side of its edge. At x = 0 it reads columns -7 to 6, and at x = 8
  columns 1 to 14.

The unfiltered window is therefore columns -7 to 14 and rows -7 to 14,
which lies inside the 3x3 input blocks (-8 to 15). For chroma the 6-tap
filter reaches 3 samples, and the 4x4 block needs columns and rows -3 to
6, inside its 3x3 chroma blocks (-4 to 7).

Segments of one seam overlap by two lines. The sender repeats the
context, and the block needs no memory of the previous segment. Input
blocks arrive across the seam first and along it second, so a segment of
any length streams through a few lines of the band store. The segment
number, the frame-start flag and the resynchronisation rules are given in
the interface specification (section Segment protocol and
resynchronisation).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - band ingest
     - ``lfs_ingest``
     - registers the sample stream at the west pins, packs four beats into
       one input block, checks the segment counts and number, queues up to
       three blocks and writes them into free band-store slots
   * - band store
     - ``lfs_band_store``
     - eight ``lfs_sram_256x128`` banks, the arbiter between the lanes'
       window reads and the ingest write, and one landing register for all
       lanes
   * - seam scheduler
     - ``lfs_scheduler``
     - reads segment headers, allocates and frees band slots, keeps a
       presence scoreboard, loads the core copy of the frame values, and
       issues a stitch block to a ready lane in the cycle after its window
       and its record are present
   * - parameter broadcast
     - ``lfs_param_bcast``
     - writes records into the parameter store and broadcasts the record
       of each issued block to all lanes, one 128-bit word a cycle
   * - filter lane (``NUM_LANES``)
     - ``lfs_lane``
     - window load, vertical-edge pass, horizontal-edge pass, CDEF
       direction search and CDEF filter, with ``lfs_dbf_filter``,
       ``lfs_cdef_dir`` and ``lfs_cdef_pixel``
   * - output packer
     - ``lfs_packer``
     - one 96-sample result buffer per lane, emits whole stitch blocks in
       issue order, raises the stall request
   * - registers
     - ``lfs_regs``
     - AXI4-Lite slave in the ``axil_clk`` domain

The scheduler issues at most one stitch block every 4 cycles, because a
record takes 4 broadcast words. An idle lane takes a ready block in the
next cycle. No fixed issue slots are used, since they would add up to
64 / ``NUM_LANES`` cycles of waiting to the latency.

Filter lane
~~~~~~~~~~~

A lane does a luma job (the 8x8 luma block) and a chroma job (the two
4x4 chroma blocks) for each stitch block, each in 32 cycles. Filtering
starts on the read data as it arrives, and only what the next step needs
is kept. The stages are:

* Window load. The lane reads its 9 input blocks from the band store, one
  block per read, window row by window row. The row buffer holds the
  first two blocks of a window row until the third lands, since a row of
  the vertical pass spans all three.
* Vertical pass. Two luma rows a cycle go through 6 luma filter units
  (edges at x = 0, 4 and 8 of each row), and one Cb row and one Cr row a
  cycle go through 4 chroma filter units (edges at x = 0 and 4). The pass
  keeps 22 rows of the 12 luma columns -2 to 9, and 10 rows of the 8
  columns -2 to 5 of each chroma plane.
* Horizontal pass. One column a cycle, through 3 luma filter units (edges
  at y = 0, 4 and 8) for the 12 luma columns, and through 2 chroma filter
  units (edges at y = 0 and 4) for the 16 chroma columns.
* Luma result. The block's own deblocked columns 0 to 7 go to the
  direction search (``lfs_cdef_dir``) and to the lane's two deblock
  stores. Store 0 takes rows 0 to 3 and store 1 rows 4 to 7 of each
  column, 40 bits of the 64-bit word, and each store gets 8 words per
  block. The 2-sample ring (80 samples) stays in registers.
* CDEF filter. Two ``lfs_cdef_pixel`` units (24 constrain units) filter
  2 pixels a cycle once the direction and the variance-adjusted strength
  are known.
* Output. Pixel pairs go to the lane's result buffer in the packer, with
  their sample numbers.

After the direction is known the CDEF filter does the chroma block first,
taking the chroma horizontal pass straight from the filter units at the
pace it consumes them, and then reads the luma block back from the deblock
stores. We chose this order because the chroma vertical-pass registers
are single. Chroma first frees them about 58 cycles after issue, before
the next block's reads rewrite them at about 76 cycles in steady state.
Luma first would hold them until about 89 cycles and stretch the lane to
about 78 cycles per stitch block. The luma read-back also ends (about 76
cycles after issue) before the next block writes the deblock stores
(from about 90). The stores therefore see no reads and writes of two
blocks in the same cycle. The order of samples inside a block is free at
the output.

The filter units' latencies (``DBF_LAT``, ``CDEF_LAT``, ``DIR_LAT``) are
defined in ``lfs_pkg`` and read from there by the other units.

Stall
~~~~~

The lanes run in lockstep. The stall has one source, output
backpressure. Input starvation does not stall anything. With nothing
ready, idle lanes stay idle and the blocks already in the lanes drain.

* The packer raises the stall request when a lane would write into a
  result buffer that has not been drained. The request is registered in
  one cycle and gates in the next, so the packer looks two cycles ahead.
* Each lane, the scheduler and the parameter broadcast register the
  request into a copy of their own. Each lane's copy is placed at the
  lane's centre and kept through synthesis.
* The registered stall gates every pipeline enable and clock-gate enable
  of its unit in the next cycle. It stops the lanes, the scheduler's
  issue, the window read sequencers and the broadcast together.

The stall paths carry no multicycle or false-path exception. They are
timed as ordinary single-cycle paths and reported on their own (see
Timing budgets).

SRAM reads under the stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM wrappers give read data in the cycle after the read, and the
data is unknown after a cycle without access, so it must be captured in
that cycle. A read issued in the cycle before a stall takes effect lands
while the stall is on. Two rules cover this for all SRAMs in the block:

* A read is issued only while not stalled and only into a destination
  register that is free.
* The register that captures read data is not gated by the stall. It holds
  the word until the gated logic behind it takes it, and it is free again
  only then.

The band store's landing register holds a lane's read for one cycle, and
the lane's row buffer captures it in that cycle, ungated. Record words
are captured the same way. Every SRAM output is registered before any
logic.

Memories
--------

All memories are single-port, one access per cycle, on ``clk``. They sit
behind one wrapper per size (``lfs_sram_256x128``, ``lfs_sram_256x64``,
``lfs_sram_128x64``). The kit ships no simulation model of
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
     - one input block per address across the 8 banks. Bank r holds luma
       row r (80 bits) and chroma row r (40 bits, Cb rows 0 to 3 in banks
       0 to 3, Cr rows 0 to 3 in banks 4 to 7), 256 slots, one access a
       cycle for all banks together
     - 9 reads and 2 + 4/N writes for a segment of N stitch lines
   * - deblock store
     - ``fakeram_256x64`` (16.72 x 42)
     - 2 per lane
     - rows 0 to 3 (store 0) and 4 to 7 (store 1) of each luma column, 4
       samples a word, 32 blocks deep
     - 8 writes and 8 reads in each store
   * - parameter store
     - ``fakeram7_128x64`` (16.72 x 21.6)
     - 2
     - record word w of record slot s at address 4s + (w mod 4) of bank
       w/4, 32 records in flight
     - 4 writes and 4 reads in each bank

At ``NUM_LANES`` = 2 there are 8 + 4 + 2 = 14 macros. The number of
deblock stores follows the lane count (2 per lane), and no two lanes use
one store at any count.

Band-store port
~~~~~~~~~~~~~~~

A segment of N stitch lines is N + 2 lines of 4 input blocks and holds 2N
stitch blocks, so it costs (4N + 8) / 2N = 2 + 4/N writes per stitch
block. With 9 reads, a stitch block takes 11.5 accesses at N = 8, 12.3 at
N = 3 and 15 at N = 1. Each lane finishes a stitch block every 64 cycles,
so the port is busy for the following number of cycles out of 64:

.. list-table::
   :header-rows: 1

   * - lanes
     - N = 8
     - N = 3
     - N = 2
     - N = 1
   * - 2
     - 23
     - 24.7
     - 26
     - 30
   * - 3
     - 34.5
     - 37
     - 39
     - 45
   * - 4
     - 46
     - 49.3
     - 52
     - 60
   * - 5
     - 57.5
     - 61.7
     - 65
     - 75

Up to 4 lanes any segment length fits. At 5 lanes segments must have 3 or
more stitch lines. A lane's 9 window reads can hold the port for 9 cycles,
during which 2.25 input blocks arrive at one beat a cycle, so ingest
queues three blocks and drops ``s_smp_tready`` beyond that.

The 256 slots hold 64 lines of 4 input blocks, against the 3 lines that a
stitch line's windows span, the lanes' windows in flight and the ingest
queue. The rest lets the sender run ahead. The two input streams must
still be sent side by side. The band store holds 64 lines and the
parameter store 32 records (16 stitch lines), and a sender that holds one
stream back for longer than that stops the other.

Other memories
~~~~~~~~~~~~~~

* Deblock stores: 16 accesses per store per stitch block, 25% of the
  port at any lane count. Writes come from the horizontal pass and reads
  from the CDEF filter, and in steady state they do not meet (see Filter
  lane).
* Parameter store: 8 accesses per bank per stitch block, 16 of 64 cycles
  (25%) at 2 lanes and 40 (62.5%) at 5. The two banks are read together,
  word w with word w + 4, and the word registered out of them reaches
  all lanes in the next cycle.

Throughput and bandwidth
------------------------

A lane finishes a job every 32 cycles and a stitch block every 64. We
size the lane count for 8K120 at level 6.2 under these assumptions:

* The frame is 7680 x 4320 at 120 frames per second, which is 1.485e9 /
  120 = 12.375 M cycles a frame.
* Superblocks are 64x64, 120 x 68 of them (the last row half height).
* The tile grid is 4x2 with one tile per core. Each tile is 30
  superblocks wide and 34 tall, and the eight cores keep pace with each
  other.
* The stitcher has about a seventh of a superblock-row period after the
  later core beside a seam has finished the row.

Each core decodes 30 x 34 = 1,020 superblocks a frame, about 12,100
cycles each. A superblock row of a tile takes about 364,000 cycles, and a
seventh of that is about 52,000 cycles, in which one lane finishes 812
stitch blocks.

* Over a whole frame the seams hold 3 x 2 x 540 = 3,240 vertical and
  2 x 960 = 1,920 horizontal stitch blocks, 330,000 lane cycles, under 3%
  of one lane. The average does not bind.
* At the end of each row, the three vertical seams in both tile rows
  release 3 x 2 x 16 = 96 stitch blocks, 0.12 of a lane in the window.
* The worst window is the end of the upper tiles' last row, on which the
  whole horizontal seam depends. Sent in segments of one superblock as
  the upper cores finish them, it arrives at 4 x 16 stitch blocks every
  12,100 cycles (0.34 of a lane), and the window at the row's end holds
  about 160 stitch blocks.
* If the sender holds the horizontal seam until the row is complete, the
  window holds 1,908 + 96 = 2,004 stitch blocks (128,000 lane cycles).
  That is 2.5 lanes for a strict seventh. Two lanes clear it in about
  64,000 cycles, a little under a fifth of the row period.

Two lanes carry the worst tiling with a wide margin when the horizontal
seam is sent as the upper cores finish it. A seam held to the end of the
row takes them a little under a fifth of the row period instead of a
seventh. We take two lanes, and trial synthesis confirms the count on size
(see Size).

Input bandwidth follows from the segment format. A vertical segment of 8
stitch lines is 10 lines of 4 input blocks, 160 beats for 16 stitch
blocks, or 10 beats per stitch block. Its parameter segment is 1 + 16 x 8
= 129 words, about 8 per stitch block.

.. list-table::
   :header-rows: 1

   * - lanes
     - sample stream
     - parameter stream
     - output stream
   * - 2
     - 31%
     - 25%
     - 12.5%
   * - 5
     - 78%
     - 63%
     - 31%

The output takes 4 beats per stitch block.

Latency
-------

The limit is 128 cycles from the later of the record's last word and the
last input beat of a stitch block's window to the block's last output
beat, with an idle lane and no output backpressure. The table is our
estimate for the lane structure above, with the package latencies
``DBF_LAT`` = 3, ``CDEF_LAT`` = 3 and ``DIR_LAT`` = 6. The measured figure
comes from the testbench's latency run.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - done at
   * - input register at the west pins
     - 1
     - 1
   * - fourth beat packed into the input block
     - 1
     - 2
   * - band-store write
     - 1
     - 3
   * - scoreboard updated
     - 1
     - 4
   * - issued to the idle lane
     - 1
     - 5
   * - 9 window reads granted in cycles 6 to 14, last one in the landing
       register
     - 11
     - 16
   * - last window row in the row buffer
     - 1
     - 17
   * - vertical pass of its 7 luma rows, two a cycle (4), filter (3)
     - 7
     - 24
   * - horizontal pass, column select (1), 12 columns (12), filter (3)
     - 16
     - 40
   * - direction search after block column 7, strength and taps set
     - 6
     - 46
   * - chroma CDEF, 32 pixels two a cycle
     - 16
     - 62
   * - luma CDEF, 64 pixels two a cycle, filter (3), lane output (1)
     - 36
     - 98
   * - last pair in the result buffer, block complete, beat select
     - 3
     - 101
   * - output register, four beats
     - 4
     - 105

The estimate leaves 23 cycles (18%) to the limit. Its largest parts are
the 48 cycles of CDEF at two pixels a cycle and the serial passes, which
pipelining does not shorten. The limit leaves out contention at the
band-store port, and the corner wait comes before the last input sample.
From issue to the lane's last write the estimate is 93 cycles.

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
swapped in and stitched by location in the layout. At two lanes the
design holds about 25,000 flops, so a core chain is near 1,700 flops
long.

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

* Two asynchronous-reset flops from the kit, behind the wrapper, form
  the synchroniser. They assert at once and release on the domain's
  clock. These are the only flops left out of the scan chains.
* The synchroniser's output passes through two more flops, which makes
  assertion synchronous at the ports. The first closes the ports
  (``port_open`` falls), and the second puts the logic into reset
  (``rst`` rises) one cycle later.
* Every ready and valid output is ANDed with ``port_open``. These outputs
  therefore change only at clock edges, and they stay 0 from the edge
  that closes the ports until the ports open again. At that first edge
  the logic still runs, and it enters reset one cycle later.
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

The long paths of the floorplan are named here, because they bind and
two of them are reported on their own. The distances are Manhattan
estimates from the floorplan regions below.

.. list-table::
   :header-rows: 1

   * - path
     - from and to
     - distance (um)
     - budget
   * - stall request
     - packer state to the stall copy in each lane, the scheduler and the
       broadcast unit
     - up to 150
     - 486 ps
   * - stall fan-out
     - each stall copy to the enables and clock-gate enables of its unit
     - up to 110
     - 486 ps
   * - record broadcast
     - parameter word register to the record register of each lane
     - up to 100
     - 486 ps
   * - window read request
     - lane request, arbiter grant, band-store address and enable pins
     - up to 220
     - 465 ps
   * - window read data
     - band-store outputs to the landing register
     - up to 150
     - 362 ps
   * - landing register
     - landing register to the row buffer of each lane
     - up to 90
     - 486 ps

A clock-gate enable must arrive at the gate's clock pin, which is earlier
in the tree than the flops behind it. The stall fan-out therefore has a
little less than the table shows. The window read request is the tightest
path, and the grant must stay within a few levels.

Port budgets are set by the surroundings. The input streams arrive 336 ps
into the cycle and the output stream must leave 269 ps before its end,
so inputs are registered within a few microns of their pins and outputs
leave from registers beside theirs. AXI4-Lite has 606 ps each way on
``axil_clk``.

Size
----

The sizing parameter is ``NUM_LANES``, legal from 2 to 5. A lane counted
from its registers and filter instances:

.. list-table::
   :header-rows: 1

   * - lane part
     - flops
     - cells
   * - row buffer (two input blocks)
     - 1,920
     -
   * - vertical-pass luma results (22 x 12 samples)
     - 2,640
     -
   * - vertical-pass chroma results (2 x 10 x 8 samples)
     - 1,600
     -
   * - ring and CDEF column window
     - 1,400
     -
   * - record
     - 512
     -
   * - direction search sums
     - 1,000
     -
   * - all flops
     - about 9,100
     - about 9,100
   * - 9 luma filter units
     -
     - about 13,500
   * - 6 chroma filter units, 24 constrain units, direction search,
       muxing
     -
     - about 10,000

A lane is about 30,000 to 34,000 cells, and the common units (ingest,
band store logic, scheduler, broadcast, packer buffers, registers) about
12,000. At two lanes that gives about 76,000 cells, and about 80,000
after scan and repair. Four lanes would be near 140,000, beyond the
110,000 that one level of sign-off fits, and three near 108,000 leaves no
room for repair. Trial synthesis sets ``NUM_LANES``, expected at 2, and
the measured cell and flop counts per unit are recorded in ``runs/``.

Floorplan
---------

The outline is derived for two lanes. The die is a 3:2 rectangle at 63%
starting utilisation, counted as all instance area, macros included, over
the core area:

* The cells take about 15,000 um2 (80,000 cells, of which about 25,000
  are scan flops at 0.36 um2).
* The SRAMs take 8 x 16.72 x 84 + 4 x 16.72 x 42 + 2 x 16.72 x 21.6 =
  11,236 + 2,809 + 722 = 14,767 um2.
* The core area is 29,770 / 0.63 = 47,250 um2, and at 3:2 the core is
  sqrt(47,250 x 1.5) = 266 um by 178 um.

Outside the macros this leaves 32,500 um2 for 15,000 um2 of cells. The
outline is set from trial synthesis and fixed at RTL freeze.

Data flows west to east. The regions, with their approximate extent
across the core:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - contents
   * - west strip
     - 0 to 14
     - sample and parameter input pins, their input registers,
       ``lfs_ingest``
   * - band store
     - 14 to 102
     - four columns of two stacked ``fakeram_256x128`` (168 um tall),
       two pin channels of about 8 um, the arbiter and the landing
       register at the east side
   * - centre
     - 102 to 122
     - ``lfs_scheduler``, ``lfs_param_bcast`` with its two
       ``fakeram7_128x64`` and the broadcast register, at the west ends of
       the lanes
   * - lanes
     - 122 to 250
     - one horizontal stripe per lane (89 um tall at two lanes), each with
       its two deblock stores and its stall copy at its centre
   * - east strip
     - 250 to 266
     - ``lfs_packer`` with its result buffers and output register, output
       pins
   * - south centre
     - about 102 to 150, 14 um tall
     - ``lfs_regs``, the reset synchronisers, AXI4-Lite, clock, reset and
       scan pins

Each lane stripe has about 11,000 um2 for about 6,000 um2 of cells and
1,400 um2 of deblock stores, near the block's 63%.

Macro placement:

* The SRAM pins all lie on one edge (west in the default orientation).
  The band-store columns face each other in pairs across the pin
  channels, the west column of each pair mirrored so that its pins face
  east. The read bus leaves eastwards over the macros on M5 and M6, and
  the write data comes from ingest the same way.
* Each lane's two deblock stores stand side by side, facing across a
  channel, in the middle of the stripe against its outer edge. The passes
  lie west of them and the direction search and CDEF filter east.
* The parameter stores face the broadcast register in the centre column.

Pins by side:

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
   * - south
     - ``s_axil_*``, ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 143

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. A third of the
M7 tracks are left to the top level for the core-to-memory bus that
crosses the block north to south. M7 runs vertically, and we block it for
our wiring in vertical bands. Each band is at most 15 um wide and the
bands add up to a third of the core width, 266 / 3 = 88.7 um. Six bands
of 14.8 um at a pitch of about 44 um give 6 x 231 = 1,386 of the 4,156
M7 tracks (64 nm pitch). The LEF abstract shows the bands free of our
metal.

Power grid
~~~~~~~~~~

* Rails on M1 and M2 along the cell rows.
* Straps on M8 and M9 over the whole core.
* Via stacks from M2 to M8 only outside the M7 bands, since a stack needs
  M7.
* Under each band, horizontal M6 straps carry the supply across from the
  stacks on both sides. No point under a band is more than 7.5 um from a
  stack.
* Over the SRAMs, vertical M5 straps reach the macros' M4 supply pins and
  join the M6 straps.

Static IR drop must stay within 2.5% of the supply on each rail (17.5 mV
at 0.7 V) under the sustained workload, with the activity of the
testbench's workload run. SRAM power is estimated at 3.0 mW per
256x128, 2.0 mW per 256x64 and 1.2 mW per 128x64 macro, in all 8 x 3.0 +
4 x 2.0 + 2 x 1.2 = 34.4 mW. The band store's 24 mW (about 34 mA at 0.7
V) enters the macros through the M5 straps, which is why they are needed
where the bands cross the SRAM columns.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells must be at most 28% of the cells, for the decoder's leakage
budget. RVT and LVT are unrestricted. Synthesis maps to RVT and LVT, and
SLVT comes in only through timing repair.

Verification
------------

The reference model in ``model/`` is Python with the standard library
only. It holds the filter kernels, with the AV1 Bitstream and Decoding
Process Specification (sections 7.14 and 7.15) as its source, and a
frame-level model that generates the vector sets in ``tests/cases/``.

The self-checking testbench is written from the interface specification
by an engineer other than the RTL author. It runs in the simulator and in
Verilator and compares each output beat with the model. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - sustained traffic at the chosen lane count, output and its order
       equal to the model, issue interval per lane against 64 cycles per
       stitch block, activity for power analysis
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
     - bands at most 15 um wide, together a third of the core width, free
       of our metal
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
and scan targets above. Which tool runs each step is listed in
``tools/README.rst``.

Status
------

The figures in this document are estimates. Measured results
are recorded in ``runs/`` and in the README's table of targets. They
include the lane count chosen by trial synthesis, the cell and flop counts
per unit, timing, IR drop and the measured latency.
