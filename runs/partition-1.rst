Two-lane derivative: trial synthesis and partition plan (partition-1)
====================================================================

The derivative's two levels were synthesized apart from the RTL with the
two-lane package: the lane (``lfs_lane``) alone with its port budgets,
and the top (``cooktown_lfs``) with the lanes as black boxes without a
timing model. The released block was synthesized again with the
one-lane package at both grades.

.. code-block:: text

   make partition-trial
   make synth BUILD=build/trial_1485
   make synth GRADE=1633 BUILD=build/trial_1633

Released netlists
-----------------

The one-lane synthesized netlists of both grades are byte-identical to
those of release 1.3 (``cmp`` against the builds of 2c5eb9e), so the
package, the lane index port, the lane's scan ports and the
``SPLIT_STALL`` branches change nothing in the released block. The flow
with the derivative's levels added was then run on the 1.485 GHz build
from the floorplan on, and its final DEF equals release 1.3's.

Cells by level
--------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - SRAM area (um2)
   * - lane
     - 75,152
     - 19,185
     - 11,480
     - 1,404
   * - top, lanes as black boxes
     - 21,817
     - 6,238
     - 3,409
     - 11,958
   * - flat, lane twice
     - 172,121
     - 44,608
     - 26,369
     - 14,767

Instance area counted flat is 41,135 um2, which at 63% and 3:2 gives the
318.33 x 212.22 um die (specification, Outlines and arrangement). The
lane alone is under 110,000 cells and so fits one sign-off level, and so
does the top.

Trial split of the crossings
----------------------------

``scripts/partition_paths.tcl`` links the top's netlist with the lane's,
keeping the hierarchy, and reports the worst setup path through each
group of lane pins at SS, with ideal clocks and no wires, and where the
path crosses the lane edge. The shares are of the 673.4 ps period.

.. code-block:: text

   group            dir slack_ps     top    lane
   rst              in      74.7   0.253   0.636
   stall_req        in     306.1   0.453   0.092
   issue_valid      in     178.7   0.419   0.316
   issue_slot       in     203.6   0.455   0.243
   issue_present    in     142.0   0.537   0.252
   bcast_lane       in     318.9   0.133   0.394
   rd_gnt           in      -7.3   0.783   0.228
   rd_valid         in     419.2   0.139   0.239
   ready            out    201.3   0.522   0.179
   rd_req           out     48.1   0.712   0.216
   out_valid        out    339.3   0.369   0.128
   out_index        out    192.5   0.493   0.222

The read grant misses by 7.3 ps before any repair: the ingest's write
request reaches the grant through an unbuffered fan-out of 960 write
data bits' enables, which placement buffers. The read request takes 71%
of the period in the top, to the arbiter and the eight banks' address.
The shares of the plan leave each crossing's measured part with its side
plus room for wires, and the read request and the stall were then set
from the lane's first routed layouts (run derivative-1).

What was not run
----------------

The trial has no wires and ideal clocks, so it ranks the crossings but
does not close them. The judge is flat timing at SS and FF with the
layouts of both levels.
