Block throughput in the frozen outline (closure-1)
==================================================

The locked limits ask the block for at most 16 cycles per job
(``bench_block_cycles_per_job``), the rate of two lanes at the lane limit
of 32, inside the die frozen at RTL freeze (253.962 x 169.290 um). The
signed-off one-lane design gives 28.6. Three attempts of different kinds
were made, each judged first at synthesis and placement in the frozen
outline against three bars: at most 110,000 synthesised cells, placed
setup slack at SS within 5% of the period (-33.7 ps), and global routing
without overflow.

Breakdown at one lane
---------------------

Synthesis with the units kept apart (``make synth``, report
``synth_units.txt``) at ``PIXEL_UNITS`` = 2, the signed-off lane:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - luma: result array and control
     - 7,394
     - 2,648
     - 1,165
   * - luma: 4 wide and 2 narrow filter units
     - 17,002
     - 2,328
     - 2,329
   * - chroma: arrays and control
     - 4,291
     - 1,600
     - 703
   * - chroma: 4 filter units
     - 5,366
     - 728
     - 738
   * - window load (row buffer, reads)
     - 8,361
     - 3,166
     - 1,361
   * - direction search
     - 10,744
     - 1,291
     - 1,412
   * - CDEF control and windows
     - 3,844
     - 1,355
     - 632
   * - 2 pixel units and their tap selects
     - 6,832
     - 822
     - 889
   * - lane control and top
     - 182
     - 34
     - 17 (and 2,758 of deblock stores)
   * - shared units (ingest, band store, scheduler, broadcast, packer,
       registers, resets)
     - 13,245
     - 4,563
     - 1,821 (and 11,958 of SRAMs)

The lane's logic is 9,245 um2: 5,368 um2 (58%) of arithmetic in the
filter units, the direction search and the pixel units, and 3,877 um2
(42%) of storage and control.

Attempt 1: a smaller lane (earlier)
-----------------------------------

The deblocking filter and the direction search were reduced before RTL
freeze, which took the lane from about 72,000 to about 57,000 cells (run
synthesis-trial). With today's RTL two lanes give:

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes
   * - synthesised cells
     - 141,994 (limit 110,000)
   * - registers
     - 33,577
   * - instance area
     - 36,325 um2, 88.2% of the frozen core
   * - global placement
     - stopped: ``GPL-0301 Utilization 106.259 % exceeds 100%``

Attempt 2: two lanes of 60% each, storage out of registers
---------------------------------------------------------

Two lanes fit the bars only with each lane's logic near 5,500 um2, 60%
of today's. The arithmetic alone is 5,368 um2, so a lane of that size
would have to lose nearly all of its 3,877 um2 of storage. That storage
cannot move into the SRAMs at the lane's rate:

* The result arrays are written two rows a cycle in the vertical pass and
  read one column a cycle in the horizontal pass, a transposition that a
  single-port store of one word a cycle cannot give.
* The row buffer holds two input blocks until the third lands, because
  one band-store read returns all 8 rows of one block. Reading each
  window row's three blocks again for every row pair would take 33 reads
  a stitch block in place of 9, and two lanes would then need more than
  the band store's one access a cycle.
* The CDEF windows are already filled from the deblock stores.

Halving the filter units instead halves a lane's rate, so two such lanes
give the throughput of one. We therefore wrote no RTL for this attempt.
Its best case, two lanes with the arithmetic alone, is 2 x 5,368 + 1,821
= 12,557 um2 of logic and 27,324 um2 of instances, 66.3% of the core,
against the 68% ceiling that has routed. The row buffer that must stay
(1,361 um2 a lane) takes it to 73%, before any control, result array or
clock gate.

Attempt 3: one lane at twice the CDEF rate
------------------------------------------

``PIXEL_UNITS`` = 4 (specification, section Four pixel units): four pixel
units, a CDEF-side copy of chroma rows -2 to 5, the next issue after the
last horizontal feed, and a packer that takes 4 samples a cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - before (2 units)
     - after (4 units)
   * - lane bench, cycles per stitch block / issue to last write
     - 57 / 108
     - 41 / 87
   * - workload run, cycles per job
     - 28.60
     - 23.05
   * - latency run, cycles
     - 116
     - 95
   * - synthesised cells (flat)
     - 71,162
     - 84,335
   * - registers
     - 18,535
     - 20,996
   * - cell area after synthesis
     - 10,875 um2
     - 12,732 um2
   * - starting utilisation in the frozen outline
     - 63.0%
     - 67.5%
   * - placed setup slack at SS
     - -13.9 ps (place-1)
     - -8.4 ps
   * - global routing
     - no overflow
     - 47 gcell edges over the adjusted capacity, all with free tracks;
       no overflow
   * - after the ECO (router): setup, hold, DRC markers
     - +31.5 ps, +11.5 ps, 0
     - +9.1 ps, +12.3 ps, 0

It passed all three bars and went on to the clock tree, routing and
sign-off. The per-unit change is in the specification's Size table:
the CDEF stage grew from 10,676 to 21,539 cells and 1,521 to 3,062 um2,
the packer from 5,088 to 6,778 cells, and the chroma unit by 422 cells.

The lane still misses 16 cycles per job. Its window load, vertical pass
and horizontal pass run in series, because the horizontal pass feeds its
columns through the load's row buffer, and they set 41 cycles per stitch
block. A direct feed from the arrays would give about 34, and a landing
skid of about 800 flops about 32, which is 16.0 cycles per job with no
margin and an estimated further 400 to 700 um2.

First layout of attempt 3
-------------------------

The first route of the four-unit netlist (flow of commit 4e20c13) met
timing, and the timing, slew and IR groups of sign-off passed (setup
+10.3 ps, hold +11.9 ps, IR drop 2.13% on VDD and 2.43% on VSS at
148.2 mW), but two clock figures failed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.038403 ns (at most 0.03367),
        u_ingest.u_input.entry_0[255]$_DFF_P_/CLK at 0.3222, mean 0.2838;
        32 of 987 port registers over
   CHECK clk_skew_slow_ps 69.2 60 FAIL
     earliest 295.5 ps at u_bcast.u_par_1.u_macro/clk
     latest 364.7 ps at g_lane[0].u_lane.u_cdef.u_dir.weighted_valid[4]$_DFFE_PP_/CLK

The input stage's 256 data registers sit behind one clock gate that the
tree builder hung five levels down and buffered again. Four band-store
banks and a parameter store, up to 93 um from any register, had their
leaf buffers hung on one parent net, whose other registers then arrived
up to 60 ps late. The clock stage now feeds a gate whose latest register
is more than 15 ps late from one level higher, gives each SRAM's leaf
buffer a parent of its own, and puts that buffer beside the leaf so that
it, not the parent, drives the long wire.

On the layout with that fix (the release layout), sign-off's clocks,
slack, electrical, power and IR groups pass: setup +10.1 ps at SS, hold
+11.8 ps at FF, IR drop 2.11% on VDD and 2.41% on VSS at 147.7 mW, and
port skew within its bound. Our skew check gives 43.7 ps at SS and
25.7 ps at FF. The routed ECO keeps a worst setup slack of +6.5 ps in the
router, 24,232 SLVT cells of 109,081 (22.2%) and no DRC marker.

.. list-table:: Layouts of attempt 3
   :header-rows: 1

   * - figure
     - first layout
     - release layout
   * - skew at SS (own check)
     - 69.2 ps
     - 43.7 ps
   * - port skew, input stage
     - 38.4 ps over 33.7
     - within bound
   * - setup / hold (sign-off)
     - +10.3 / +11.9 ps
     - +10.1 / +11.8 ps
   * - IR drop VDD / VSS
     - 2.13% / 2.43%
     - 2.11% / 2.41%

Mutants on the four-unit RTL: 30 of 30 caught over all modules and 17 of
20 in control logic. The three control survivors are the issue-counter
inversion, proved equivalent by ``make mutant-issue-counter``, and the
luma size delay's enable and a chroma filter's pipeline gate forced on.
For the last two, a count of the stall cycles in both stall runs, made
on the two-unit lane, found none in a vertical or horizontal pass or a
window load: the packer's
order queue holds two blocks, so a stall needs one block waiting to leave
and the next one writing its result, and with one lane the front end is
then empty. The four-unit lane keeps that queue, and the same two
mutants survive there. We found no test from the ports that reaches them
at one lane, and no proof of the whole design was made; both stay listed
as weaknesses.
