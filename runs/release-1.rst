Release 1.0 sign-off (signoff-3 and release-1)
==============================================

Release 1.0 is commit f1b877e. From a clean clone of it, with an empty
``build/``, we ran ``make signoff`` (synthesis to GDS and views, the whole
sign-off as run signoff-3 at four cores, then ``make checks``) and then
``signoff run signoff/cooktown_lfs.toml --release`` (run release-1). The
clone's final DEF is byte-identical to the one that runs closure-1 and
the recorded figures came from.

signoff-3
---------

``make signoff`` took 3,942 s and exited 0. The sign-off printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   figures: bench_lane_cycles_per_block=23.05 bench_block_cycles_per_job=23.05
     bench_block_latency_cycles=95 synth_cells=84321 die_area_um2=42993
     core_area_um2=41183 cell_area_um2=17306 wire_length_um=7.8489e+05
     power_mw=147.67 period_ns=0.6734 setup_slack_ns=0.010116
     hold_slack_ns=0.011765 timed_endpoints=89056 exceptions=8
     excepted_endpoints=16 max_delays_ns=2.0202
   SIGNOFF OPEN cooktown_lfs (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults

The open item is the goal row of ``signoff/pending``:

.. code-block:: text

   fail bench_block_cycles_per_job: 23.05 (at most 16) [open: ...]

Further lines of the report:

.. code-block:: text

   drc: the deck ran on 89 of the die's 442 windows; --seed draws others
   drc: 119049 markers lie in 14 rules that stock blocks break too, and are not judged
   lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   mutants: 30 of 30 caught, control 17 of 20; survivors 98, 99 and 100 (control)
   ir: worst drop 14.8 mV on VDD (2.11%), 16.9 mV on VSS (2.41%)

The own checks that ``make signoff`` ran after it all passed, among them:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - skew at SS and FF
     - 43.7 ps, 25.7 ps (limit 60)
   * - stall setup SS, hold FF
     - +57.4 ps, +24.9 ps
   * - broadcast setup SS, hold FF
     - +205.3 ps, +17.2 ps
   * - SLVT share
     - 22.2% (limit 28%)
   * - starting utilisation in the frozen outline
     - 67.55% (ceiling 68%)
   * - scan shift
     - 16 of 16 chains intact
   * - hand-off: Liberty against flat port slacks
     - 2.40 ps setup at SS, 1.62 ps hold at FF (tolerance 5 ps)
   * - four-state reset simulation
     - pass

release-1
---------

``signoff run signoff/cooktown_lfs.toml --release`` took 3,149 s and
exited 1. Release bars allow nothing open, so the goal that signoff-3
listed as open fails here; every other check passed as in signoff-3:

.. code-block:: text

   FAIL  goals        3 of 4 items passed
           fail bench_block_cycles_per_job: 23.05 (at most 16)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL cooktown_lfs (not signed off): 28 passed; failed: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore not signed off. It is handed off with the
block throughput goal missed (23.05 cycles per job against 16) after the
three attempts of run closure-1, and with the capacity gap at level
6.2's worst tiling open.
