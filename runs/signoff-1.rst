First whole sign-off (signoff-1)
================================

The first whole sign-off ran on the layout of run route-1 (commit
df66ac9), in both modes, at SS, TT and FF with extracted parasitics, on
four cores. It took 55 minutes beside other runs.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 60 s
           fail constant_output: 28 constant outputs not listed under [[allow]]
           fail unread_input: 8 unread inputs not listed under [[allow]]
   FAIL  ir           0 of 2 items passed, 2340 s
           fail drop/VDD: 11.471 % (at most 2.5), 80.3 mV at u_bcast.u_par_1.u_macro (132.56, 58.32)
           fail drop/VSS: 10.173 % (at most 2.5), 71.2 mV at u_bcast.u_par_0.u_macro (101.834, 57.936)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cooktown_lfs (not signed off): 26 passed; failed: structure, ir, record

Every other check passed: lock, placement, size, grid, design, equiv,
lvs, crossings, parasitics, electrical, slack, corners, bench, coverage,
macros, routing, rtl, power, exceptions, constrained, clocks, sdc,
gatesim, drc, mutants and goals.

Structure
---------

The constant outputs are the top 16 bits of every output beat, bits 15:12
and 31:28 of the output ``tuser`` (the block column and row fit in 12
bits), and both AXI4-Lite response fields, which are always OKAY. The
unread inputs are write-data bits 15:12 and 31:28, where no register has
a writable field. All of them follow from the interface specification,
so they are listed in the sign-off configuration with that reason. No
RTL changed.

IR drop
-------

The drop was spread over the whole core: the mean was 59 mV and the
cells right under a feed point already saw 34 mV. The cause was the grid
above M6, not the rails:

* M9 straps stood only above the seven gaps between the reserved M7
  bands, one pair in each gap, 37.6 um apart,
* M8 straps were 21.6 um apart,
* each gap had a single M7 pair of 0.544 um,
* M8 and M9 have about 0.4 ohm a square in sign-off's extraction, and the
  block draws about 136 mW on 0.043 mm2, a little over 3 W/mm2.

We compared grid variants with the router's own static analysis on the
placed database, with equal cell powers in each, before building any of
them:

.. list-table::
   :header-rows: 1

   * - grid
     - mean drop (mV)
     - worst drop
   * - as built
     - 28.8
     - 12.6%
   * - five M7 pairs a gap, M8 and M9 1.6 um at 10.8 um
     - 12.9
     - 9.5%
   * - five M7 pairs a gap, M8 and M9 1.6 um at 5.4 um
     - 8.1
     - 8.7%
   * - the same, with each bump's pad joining the straps under it
     - 5.1
     - 8.2%

The worst figures of that analysis sit at clock gates that still drive
all of their registers directly before the clock tree, so only the mean
was used to compare. Wider M8 and M9 straps (2.0 um) gained a little more
but break the kit's 1.0 um spacing between wide parallel wires. The last
variant was built, and the feed points were set where each rail's bumps,
75 um apart across the block and 60 um along it, land on the straps. The
IR check alone on that layout passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 806 s
   drop/VDD pass 2.0437 % (at most 2.5), 14.3 mV at u_bcast.u_par_0.u_macro (101.834, 58.32)
   drop/VSS pass 2.391 % (at most 2.5), 16.7 mV at clkbuf_leaf_11_clk (143.856, 66.42)

Note that sign-off adds the SRAM powers of the specification to the
power that the SRAMs' Liberty gives at the workload's activity, so the
14 SRAMs count 92.5 mW in the analysis instead of 34.4 mW. The IR figures
above are therefore pessimistic.

SLVT share
----------

The new grid moved placement, and that layout ended at 28.1% SLVT, just
over the 28% limit. The ECO stage now gives the SLVT cells with the most
slack back to LVT until the share is 26%, which left setup slack at
+31.5 ps and the share at 25.8%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
   * - setup slack, func, SS
     - +15.0 ps
   * - hold slack, func, FF
     - +11.5 ps
   * - core clock skew
     - 40.2 ps
   * - router and DRC markers
     - 0 and 0
   * - line and branch coverage
     - 98.8% and 98.6%
   * - mutants caught
     - 29 of 30, control 17 of 20
   * - power at the workload
     - 135.7 mW (SRAMs 92.5 mW)
   * - placed cells
     - 95,885
