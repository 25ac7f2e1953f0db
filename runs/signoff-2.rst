Second whole sign-off (signoff-2)
=================================

The second whole sign-off ran on the layout with the new supply grid and
the threshold recovery (commit 82f8663, run route-2 in the run table), in
both modes, at SS, TT and FF with extracted parasitics, on four cores. It
took 53 minutes and recorded its figures in ``signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    3 of 3 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  electrical   13 of 13 items passed, 1146 s
   PASS  parasitics   3 of 3 items passed, 1148 s
   PASS  slack        42 of 42 items passed, 1153 s
   PASS  corners      11 of 11 items passed, 1153 s
   PASS  power        4 of 4 items passed, 1167 s
   PASS  coverage     3 of 3 items passed, 1200 s
   PASS  bench        16 of 16 items passed, 1201 s
   PASS  macros       15 of 15 items passed, 1589 s
   PASS  routing      6 of 6 items passed, 1729 s
   PASS  rtl          7 of 7 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1786 s
   PASS  exceptions   3 of 3 items passed, 2128 s
   PASS  constrained  19 of 19 items passed, 2128 s
   PASS  clocks       16 of 16 items passed, 2128 s
   PASS  sdc          21 of 21 items passed, 2129 s
   PASS  gatesim      24 of 24 items passed, 2533 s
   PASS  drc          3 of 3 items passed, 2958 s
   PASS  mutants      2 of 2 items passed, 3142 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_cycles_per_block=28.6 bench_block_latency_cycles=116 synth_cells=71148 die_area_um2=42993 core_area_um2=41183 cell_area_um2=15598 wire_length_um=6.8958e+05 power_mw=137.36 period_ns=0.6734 setup_slack_ns=0.036601 hold_slack_ns=0.011208 timed_endpoints=79014 exceptions=8 excepted_endpoints=16 max_delays_ns=2.0202
   SIGNOFF PASS cooktown_lfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the run leaves out or estimates, from its notes:

* The SRAMs have typical timing views only, so paths that touch them are
  estimates at SS and FF.
* The DRC deck ran on 89 of the die's 442 windows. Three further DRC
  runs on the same layout with ``--seed`` 2, 3 and 4 drew other windows
  and passed as well (0 markers, 941 to 1,011 s each). Draws can overlap,
  so the share of windows checked is not known.
* The RTL comparison is not a full proof: 1,053 of 57,552 compare points
  rest on 20,000 random cycles. The project's own two-step equivalence
  proof covers the whole netlist.
* Shift mode was not searched for crossings, and activity for power
  comes from a run without cell delays.
* Sign-off adds the specification's SRAM powers to the SRAMs' Liberty
  power, so SRAM power counts 92.5 mW in the IR analysis against the
  34.4 mW specified.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, func, SS
     - +15.0 ps
     - +36.6 ps
   * - hold slack, func, FF
     - +11.5 ps
     - +11.2 ps
   * - setup slack, shift, SS
     - +371.3 ps
     - +345.8 ps
   * - core clock skew
     - 40.2 ps
     - 29.9 ps
   * - IR drop, VDD and VSS
     - 11.47% and 10.17%
     - 2.04% and 2.39%
   * - power at the workload
     - 135.7 mW
     - 137.4 mW
   * - placed cells (sign-off's count)
     - 95,885
     - 99,220
   * - utilisation
     - 73.1%
     - 74.2%
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - verdict
     - FAIL (structure, IR drop)
     - PASS
