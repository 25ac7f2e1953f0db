Hold buffers on the routed one-lane layout (hold-1)
===================================================

The signed-off layout (route-2, signoff-2) holds 9,487 hold buffers, a
tenth of its 99,220 cells. We sorted them by what lies behind each chain
of buffers in the final netlist (a script over ``final.v``, not
committed), and compared the clock leaves of each scan chain link.

Cause
-----

.. list-table:: Hold buffers of route-2 by their load
   :header-rows: 1

   * - load behind the chain
     - chains
     - buffers
   * - scan input (SI) of a scan flop
     - 3,958
     - 4,621
   * - logic before a flop's D pin (mostly the inverter from QN)
     - 985
     - 3,621
   * - D pin of a flop
     - 669
     - 803
   * - the rest (ports, SRAM pins, mixed)
     - 266
     - 442

Of 18,037 scan links, 10,260 joined flops on different clock leaves, and
3,957 of those needed hold buffers (4,679 buffers). Links on one leaf
needed 13. The chains are stitched by place after global placement,
before the leaves exist, so neighbours in a chain often sit on different
leaves and see the skew between them on a path with no logic.

The other two suspects do not explain the count. The SRAM clock pins are
already taken off the tree while it is built and hung on the nearest
register leaf, and the clock wires are estimated on M5; only 4 buffers
stand before SRAM pins. The hold the SRAM pins ask for costs almost
nothing, because every SRAM input is driven from a register through a
wire of some length.

Fix
---

The clock stage now orders each chain leaf by leaf once the tree is
built. A chain keeps its flops, takes its leaves in the order in which
the placed chain first met them, and takes the flops of a leaf in the
placed order. The port buffers stay, and buffers that fed only the old
links are removed.

.. code-block:: text

   Scan chain  0:  1228 flops on 93 leaves
   ...
   Scan chain 15:   105 flops on 7 leaves
   Scan links between leaves: 10522 before, 1519 after; 93 unloaded buffers removed

.. list-table:: Same netlist, before and after the chain order
   :header-rows: 1

   * - figure
     - route-2
     - hold-1
   * - hold buffers, clock stage
     - 4,122
     - 2,935
   * - hold buffers, routing stage
     - 2,643
     - 2,144
   * - hold buffers, ECO stage
     - 2,401
     - 844
   * - hold buffers in the final netlist
     - 9,487
     - 6,178
   * - of them before scan inputs
     - 4,768
     - 569
   * - cells after the ECO
     - 99,058
     - 94,638
   * - worst setup slack after the ECO (router)
     - +31.5 ps
     - +9.1 ps
   * - worst hold slack after the ECO (router)
     - +11.5 ps
     - +11.6 ps
   * - SLVT share
     - 25.8%
     - 26.6%

All 16 chains still shift intact in the scan shift simulation, and the
floorplan and scan checks pass. The setup slack after the ECO is lower
because the threshold recovery of the ECO stage runs only while the worst
slack is above 10 ps: in route-2 it gave 2,250 SLVT cells back to LVT and
stopped at the 26% mark, here it had no slack to trade and gave none. The
freed area is about 1,000 um2 of hold buffers.

What remains
------------

About 5,000 hold buffers serve functional paths: 963 behind input ports,
whose minimum input delay of 0 ps is counted from the registers' mean
clock arrival, and about 3,600 on short register-to-register paths,
mostly an inverter between a QN pin and a D pin, between leaves. The
routing and ECO stages each add some 1,000 to 2,000 buffers, because the
hold margin of 10 ps is applied again on the routed parasitics. A trial
with a margin of 6 ps at routing and ECO (clock stage unchanged) saved
only 342 buffers (5,836), so the margin stays at 10 ps, which also leaves
the 4 to 6 ps that a top level's flat timing may lose inside the block.
