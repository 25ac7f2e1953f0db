Block testbench at two lanes (two-lanes-1)
==========================================

The released block is built at ``NUM_LANES`` = 1. At 2, the other lane's
reads also load the band store's landing register, so each lane's load
stage takes block 2 of a row into a third skid part (``g_three_parts``,
``SHARED_LAND``) instead of reading it from the landing register at the
move. Until this run only the common unit benches ran at two lanes, and
nothing covered the third skid part.

We ran the unchanged top-level testbench and vectors with the block at two
lanes. A second top sets ``cooktown_lfs_tb.dut.NUM_LANES`` to 2 by
defparam, and the kit SRAMs are replaced by the models in ``tb/models`` as
in every other bench run. The clock period is the block's 0.6734 ns, and
the simulator runs at four threads.

Commands
--------

.. code-block:: text

   make two-lanes
   make two-lanes-selftest

A run passes only if the simulator exits 0, the bench reads
``CONFIG: NUM_LANES 2`` back from the block and the last line of the log
is ``BENCH PASS``. A crash, a time-out or a build at one lane therefore
fails. The summary is written to ``build/two_lanes/summary.txt``.

Results
-------

All thirteen runs pass. They are the sign-off runs of the bench plus the
four-state reset run (``xreset``), and together take 9.8 s of wall time.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
     - cycles
   * - workload
     - pass
     - 0.8
     - 6,592
   * - stalls, seed 1
     - pass
     - 1.1
     - 40,998
   * - stalls, seed 2
     - pass
     - 1.1
     - 40,980
   * - latency
     - pass
     - 0.5
     - 3,082
   * - resets, seeds 1 and 2 (seed 2 from a random start state)
     - pass
     - 0.8, 0.5
     -
   * - errors, seeds 1 and 2
     - pass
     - 0.9, 1.0
     - 17,104 (seed 1)
   * - registers, seeds 1 and 2
     - pass
     - 0.5, 0.6
     -
   * - geometry, texture
     - pass
     - 0.7, 0.5
     -
   * - xreset
     - pass
     - 0.1
     -

Lines from the workload and stall logs:

.. code-block:: text

   CONFIG: NUM_LANES 2
   FIGURE lane_cycles_per_block 22.93
   FIGURE block_cycles_per_job 11.47
   counters: BLOCKS 1656, STALLS 2402, output held 8681 cycles
   stalls: 576 bursts, 6 passes over the vectors, 40998 cycles
   BENCH PASS

The bench's figures at one lane (the default build, same commands and
seeds) and at two:

.. list-table::
   :header-rows: 1

   * - figure
     - one lane
     - two lanes
     - limit
   * - cycles per job (workload)
     - 14.00
     - 11.47
     -
   * - lane cycles per stitch block (workload)
     - 14.00
     - 22.93
     - 32
   * - block latency, cycles
     - 88
     - 90
     - 128
   * - stall run, cycles (seed 1)
     - 35,826
     - 40,998
     - 100,000 at one lane, 50,000 at two
   * - blocks checked in the stall run (seed 1)
     - 1,104
     - 1,656
     -

Two lanes give 18% fewer cycles per job, not half, because each lane
waits for its single deblock store pair (see Where the second lane waits
below).

Bad inputs
----------

The self-test runs the same judgement on three bad inputs, and each is
refused for its own reason.

.. list-table::
   :header-rows: 1

   * - input
     - what the log shows
   * - copy of the workload vectors with bit 0 of line 401 of ``out.hex``
       inverted
     - ``first differing sample 72: got 582, expected 583``, then
       ``BENCH FAIL output mismatch``
   * - the block at one lane
     - ``CONFIG: NUM_LANES 1`` and ``BENCH PASS``, refused on the CONFIG
       line
   * - both lanes with ``SHARED_LAND`` = 0 (the two-part skid)
     - ``BENCH FAIL output mismatch at beat 8 (cycle 232)``

The third input is the check that the two-lane runs really cover the third
skid part. Without it, block 2 of a row is read from the landing register
at the move, after the other lane's read may have reloaded it. We also
gave the two-part skid to one lane at a time, by hand:

.. code-block:: text

   lane 0 only:  output beat 8 (block 2 of frame 0, beat 0)
                 first differing sample 0: got 694, expected 692
                 BENCH FAIL output mismatch at beat 8 (cycle 233)
   lane 1 only:  output beat 12 (block 3 of frame 0, beat 0)
                 first differing sample 3: got 699, expected 700
                 BENCH FAIL output mismatch at beat 12 (cycle 237)

So the bench kills the missing skid part in either lane within the first
four blocks of the workload.

Where the second lane waits
---------------------------

We bound a probe to every lane in the workload run. It puts each cycle of
the bench's window (first to last output block) into one cause per lane,
in a fixed order of priority, and counts the band-store port's accesses.
A lane's causes must add up to the window with none left over. The
self-test drops the store-pair wait at two lanes, and the check then
refuses both lanes (4,422 and 4,390 of 6,306 cycles) although the bench
passes.

.. code-block:: text

   make probe-lanes
   make probe-lanes-fault

Cycles per block of each lane, that is the window divided by the blocks
issued to the lane inside it:

.. list-table::
   :header-rows: 1

   * - cause
     - one lane
     - two lanes, lane 0
     - two lanes, lane 1
   * - vertical-pass feed
     - 12.04
     - 12.06
     - 12.08
   * - horizontal-pass feed
     - 12.06
     - 12.09
     - 12.09
   * - vertical pass, read refused (ingest write or other lane)
     - 0.05
     - 0.48
     - 0.22
   * - vertical pass, next block row not yet granted or landed
     - 0.35
     - 4.70
     - 4.72
   * - between passes, filter latency and pass start
     - 2.01
     - 2.01
     - 2.01
   * - between passes, deblock store pair still read by the CDEF stage
     - 0
     - 13.96
     - 14.19
   * - between passes, CDEF stage of the block before not started
     - 0.60
     - 0
     - 0
   * - horizontal tail
     - 1.00
     - 1.00
     - 1.00
   * - ready, nothing left to issue
     - 0.19
     - 0.41
     - 0.39
   * - ready, waiting for the scheduler, the broadcast, the order queue,
       a window or a record
     - 0
     - 0
     - 0
   * - stalled by the packer
     - 0
     - 0
     - 0
   * - total
     - 28.31
     - 46.71
     - 46.71
   * - mean interval between issues
     - 27.99
     - 45.99
     - 45.98

Lines from the two-lane log:

.. code-block:: text

   lanes 2, window 6306 cycles, 275 stitch blocks, 22.93 cycles per stitch block (bench window 6306 cycles)
   LANE 1: 135 blocks dispatched in the window, 46.71 cycles per block, mean dispatch interval 45.98
   LANE 1 4  between passes                               2188   34.70     16.21
   LANE 1      deblock store pair still read              1916   30.38     14.19
   band-store port: 649 writes, 2438 reads, 49.0% busy, 11.23 accesses per stitch block, 829 cycles with a read refused

Neither lane waits for the scheduler, the band store's grants, the packer
or the inputs. Both wait in the lane's sequencer (``lfs_lane_ctrl``),
where ``stores_free`` holds the horizontal pass's start (``hp_start``)
for 14 cycles a block. At two lanes each lane has one deblock store pair
(``STORE_PAIRS`` = 2 / ``NUM_LANES``), so the next horizontal pass must not
write the pair until the CDEF stage of the block before has read it. It
may start 20 cycles after that CDEF stage has started, and its own CDEF
stage starts 26 cycles after the pass in a traced block. The loop closes
at 46 cycles, the lane bench's figure for one pair (specification,
section Overlapped lane). Two lanes at 46 give 23 cycles per stitch block,
against 28 for one lane at 28.

This is a design weakness of the two-lane configuration, not an RTL
fault. The block keeps four deblock stores at either lane count, and
splitting them into one pair a lane runs each lane at 61% of its one-lane
rate.

The vertical pass also waits longer at two lanes, 4.7 cycles a block
against 0.35. The landing register is shared, so a row moves in only once
its third block has landed in the third skid part, one cycle later than
at one lane. The other lane's reads take turns at the port as well, and a
read refused during a feed shows up later as a row still landing. Today
this wait is hidden under the store-pair wait.

If the store-pair wait were removed and the rest stayed as measured, each
lane's cycles would fall by 30% (13.96 or 14.19 of 46.71 a block). The
block would then give about 8.0 cycles per job (16.0 per stitch block).
That is not the 7.00 of two lanes at 28, because the row wait then sits
in the lane's loop. A what-if top that gives each lane two pairs (eight
deblock stores) measured 8.47 cycles per job and 34.0 cycles between
issues. The row wait grew to 6.6 cycles a block as the band-store port
went from 49% to 66% busy, so the estimate was 0.5 cycles per job
optimistic.

.. list-table::
   :header-rows: 1

   * - build
     - cycles per job
     - cycles between a lane's issues
     - band-store port busy
   * - one lane
     - 14.00
     - 27.99
     - 40.3%
   * - two lanes, one pair a lane
     - 11.47
     - 45.99
     - 49.0%
   * - two lanes, two pairs a lane (what-if)
     - 8.47
     - 34.05
     - 66.1%

Not checked:

* Only the workload run was probed. The stall runs at two lanes were not,
  so the stall's share there is unknown.
* The probe does not separate the third skid part's cycle from grants
  refused earlier inside the row wait.
* The what-if with two pairs a lane passes the bench but was only
  simulated. Its area, timing and macro count (18 in place of 14) were
  not looked at.
* The two-pixel-unit lane (``PIXEL_UNITS`` = 2) was not probed.

Not run
-------

* The runs in Verilator, which sign-off uses for the bench. The two-lane
  top has only been run in our simulator.
* Coverage and mutants at two lanes. The lane bench still builds the lane
  with ``SHARED_LAND`` = 0 only.
* Synthesis, layout and equivalence at two lanes.
* The 1.6335 GHz clock period. The bench's clock period does not change
  the RTL's behaviour.
