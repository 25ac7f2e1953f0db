Supply feed and grid for the faster lane (ir-plan)
==================================================

The release 1.0 layout passes static IR at 2.12% on VDD and 2.42% on VSS
(limit 2.5%) at 147.7 mW. The lane is to run about 1.45 times faster
(23.05 to at most 16 cycles per job) at the same clock, so the block's
dynamic power rises and both rails would go over the limit. We looked for
a feed plan and a grid change that keep both rails well under it, with a
fixed share left to the top level.

Power at the faster rate
------------------------

Sign-off measures power at the TT corner in the ``func`` mode on the
workload run's activity, and adds the locked SRAM access estimates of
``power.macro_mw`` (3.0, 2.0 and 1.2 mW per macro, 34.4 mW in all). It has
no setting that scales activity. We therefore scaled each instance's
power from run ir-base, which repeats the release figures on the release
layout, and solved the grid again with OpenROAD's ``analyze_power_grid``
on the sign-off database, with the kit's resistances and the same feed
points. At a scale of 1.0 this replica gives exactly the sign-off figures
(14.84 mV and 16.94 mV).

We scaled every cell's dynamic power and the SRAM access estimates by
1.45. The SRAMs' Liberty power is their clock pin's, once a cycle, and
leakage stays, so neither moves.

.. list-table::
   :header-rows: 1

   * - part
     - release (mW)
     - scale
     - faster lane (mW)
   * - SRAM clock pins and leakage (Liberty)
     - 57.75
     - 1
     - 57.75
   * - SRAM access estimate and pins
     - 34.75
     - 1.45
     - 50.38
   * - cell dynamic (clock 18.95, sequential 21.78, combinational 14.44)
     - 54.89
     - 1.45
     - 79.60
   * - cell leakage
     - 0.28
     - 1
     - 0.28
   * - total
     - 147.67
     -
     - 188.0

Synthesis flattened most of the logic, so the lane's cells cannot be told
apart from the ingest, registers and ungated clock trunk, which do not
speed up. Scaling them too overstates the power by a few mW. Were the SRAM
clock power to scale as well, the block would draw 213 mW. Measured by
total power alone, the release drop is 0.100 mV/mW on VDD and 0.115 mV/mW
on VSS.

Cause
-----

VSS is fed from 9 bumps and VDD from 12. The VSS columns stand at
x = 48.6, 124.2 and 199.8 um, so the west 40 um and the east 50 um have no
VSS bump, and each VSS pad sat between straps and joined only two of
them (18 points against 30). The whole VSS map lies 3 to 5 mV above VDD's.

Parameter store 0 (``u_bcast.u_par_0``) draws 5.3 mW in 361 um2, about
15 W/mm2 against the block's 3.4 W/mm2. Its east half lies under M7 band 3
(101.18 to 115.07 um), where no M7 stack stands, so its current crosses up
to 11 um of M6 from the stacks at 96.8 um and 119.0 um. It also lies 28 um
from the nearest VDD bump and 35 to 40 um from the nearest VSS bump.

With every M9 node fed, the drop at 188 mW is still 1.41% on VDD and
1.53% on VSS, so the grid below M8 takes most of the budget. The worst
points there are short rows beside the parameter stores (112.8, 68.85 um
and 143.9, 50.22 um). Such a row starts at the SRAM halo and reaches one
M5 strap only, 4 to 5 um away, and its rails lose up to 6 mV over that
length to the leaf clock buffers at its end.

Plan
----

* Bumps every 75.6 um across the block (14 strap pitches) and 60 um along
  it, at y = 25, 85 and 145 um. The rails alternate along each column, so
  VDD has 11 bumps and VSS 10.
* Every pad is centred on a strap of its own net, so its 16 um covers
  three straps whole. Each strap is fed at the three M8 crossings under
  the pad instead of one 1.6 um square, which is what a pad joined along
  its length does.
* As a second step, if the feed alone is not enough: M5 straps at a
  2.7 um pitch instead of 5.4 um, so that every row end beside a halo
  reaches an M5 strap within 2.7 um and the SRAMs get twice the M4 to M5
  vias. Nothing changes in the M7 bands or at M6 to M9.

The block is to keep 2.0% (14.0 mV) of each rail and leave 0.5% (3.5 mV)
to the top level between its bumps and the pads.

Figures
-------

Runs ir-base, ir-stagger and ir-final are ``signoff run ... --only ir``
on the release layout (``build/ir/base``, ``build/ir/stagger/run`` and
``build/ir/final``). The 188 mW column is the replica. The grid rows
redraw the grid with ``pdngen`` over the same placement and currents.

.. list-table::
   :header-rows: 1

   * - feed
     - grid
     - 147.7 mW, VDD / VSS (%)
     - 188 mW, VDD / VSS (%)
   * - release
     - release
     - 2.12 / 2.42 (ir-base)
     - 2.78 / 2.95
   * - release bumps, pads joined along 16 um
     - release
     -
     - 2.36 / 2.36
   * - pads centred on straps, joined along 16 um
     - release
     -
     - 2.33 / 2.16
   * - planned (alternating rails)
     - release
     - 1.84 / 1.71 (ir-stagger, ir-final)
     - 2.13 / 2.10
   * - release
     - M5 at 2.7 um
     -
     - 2.15 / 2.53
   * - planned
     - M5 at 2.7 um
     - 1.54 / 1.42
     - 1.79 / 1.65
   * - planned
     - M5 at 2.7 um, seven M7 pairs a gap
     -
     - 1.49 / 1.36
   * - planned
     - M6 straps 0.576 um
     -
     - 1.97 / 1.90

.. code-block:: text

   ir-base   drop/VDD 2.1206 % (at most 2.5), 14.8 mV at u_bcast.u_par_0.u_macro (101.834, 58.32)
   ir-base   drop/VSS 2.4196 % (at most 2.5), 16.9 mV at u_bcast.u_par_0.u_macro (101.834, 57.936)
   ir-final  drop/VDD 1.839 % (at most 2.5), 12.9 mV at u_bcast.u_par_0.u_macro (101.834, 58.32)
   ir-final  drop/VSS 1.7139 % (at most 2.5), 12 mV at u_bcast.u_par_0.u_macro (101.834, 57.936)

With the plan, the block's estimate at 188 mW is 1.79% on VDD and 1.65% on
VSS, and it stays within 2.0% up to about 210 mW. At 213 mW, the bound in
which every dynamic part scales, the drop could reach 2.2% on VDD.

Seven M7 pairs a gap gain a further 0.3%, but take half of each gap's M7
from our own wires, so we left them out. Wider M6 straps or the five pairs
spread to the band edges gained less than the M5 change.

Global routing of the release placement (clock stage) with the 2.7 um M5
grid finds no overflow. M5 capacity falls by 7% (usage 19.7% to 22.1%) and
M3 capacity by 4% (usage 49.0% to 50.3%).

Result on the overlapped lane
-----------------------------

The overlapped lane's layout (the release 1.1 netlist, grid unchanged)
draws 169.5 mW in sign-off, less than the 188 mW estimate, because the
ingest, registers and clock trunk do not speed up. From the release feed
points it fails, and from the planned ones it passes:

.. code-block:: text

   release feed   fail drop/VSS: 2.9367 % (at most 2.5), 20.6 mV at
                  g_lane[0].u_lane.u_cdef.g_pixel[1].u_pixel.u_gate_pipe.u_icg (236.223, 4.86)
   planned feed   VDD 1.89 %, VSS 2.00 %

The feed plan alone keeps the block within its 2.0%, so the grid stays
as it is. The denser M5 grid was built once on the same netlist (layout
r11c): it routed with no DRC marker and +10.8 ps of setup slack in the
router, and dropped 1.57% on VDD and 1.47% on VSS from the planned
feed, but its clock tree came out with 61.8 ps of skew at SS against our
limit of 60, and its slow timing view differed from our port budgets by
0.5 ps. It was not taken further, and stays the next step should the
block's power rise again. The block therefore leaves the top
level 0.61% (4.3 mV) on VDD and 0.50% (3.5 mV) on VSS.

Not checked
-----------

* The denser M5 grid was not signed off.
* The top level's own share (bumps, V9 and the pad) was not analysed. The
  plan only requires it to stay within 3.5 mV on each rail.
