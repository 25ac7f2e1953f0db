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

Two lanes give 18% fewer cycles per job, not half. We did not look into
where the second lane waits.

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

Not run
-------

* The runs in Verilator, which sign-off uses for the bench. The two-lane
  top has only been run in our simulator.
* Coverage and mutants at two lanes. The lane bench still builds the lane
  with ``SHARED_LAND`` = 0 only.
* Synthesis, layout and equivalence at two lanes.
* The 1.6335 GHz clock period. The bench's clock period does not change
  the RTL's behaviour.
