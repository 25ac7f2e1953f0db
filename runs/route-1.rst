Clock tree, routing and ECO at one lane (route-1)
=================================================

The placed one-lane netlist (78,830 logic cells after the scan swap and
placement repair, 18,263 scan flops) was taken through the clock tree,
global and detailed routing, an ECO round on extracted wires, the GDS and
the hand-off views. Every stage from the clock tree on runs at eight
threads. The whole run takes about five minutes.

Clock tree
----------

The 79 clock gates of the netlist each drive up to a few hundred
registers spread over the lane, so the clock stage first copies each
heavily loaded gate next to groups of its registers (646 copies). The
SRAM clock pins are taken off the net while the tree is built and hung
on the nearest register leaf afterwards, and ``axil_clk`` gets root
buffers until its mean insertion matches the core tree.

.. code-block:: text

   Clock gates: 79, copies added 646
   Mean latency: clk 284.1 ps, axil_clk 293.6 ps after 8 root buffers
   SRAM u_band.g_bank\[7\].u_ram.u_macro clock arrives at 286.8 ps
   [INFO RSZ-0046] Found 2609 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4203 hold buffers.
   worst slack max 1.3
   worst slack min 9.1

Without the router's own repair settings (high effort, period priced
above area), the slack after the tree was -57 ps at SS; with them it is
+1 to +6 ps, and the same settings serve routing and the ECO.

Scan enable slew
----------------

A first sign-off of the timing groups on this layout failed on slew:

.. code-block:: text

   slew/func/SS fail 164 pins over; worst
   g_lane[0].u_lane.u_load.g_record[0].u_gate.u_icg_copy_2/SE 0.3563 ns (at most 0.32)

All 164 pins hang on the scan enable tree. Both modes hold ``scan_en``
constant by case analysis, so the flow's timing computed no slew on the
tree and ``repair_design`` passed it by, while sign-off judges the slew
at every pin. The leaf buffers that also feed the clock-gate copies added
in the clock stage were overloaded. The clock, route and ECO stages now
repair and report design rules with the case analysis lifted. The flow
then found 313 slew violations on the tree at SS, repaired them, and its
design-rule reports are empty.

Hold buffers
------------

Hold repair inserts about 9,700 buffers in all, 4,000 of them in front of
scan inputs, where chains stitched by location join neighbouring flops.
This is most of the growth from 78,830 placed logic cells to 95,885 at
the end. We tried lending the kit's hold cells (``HB1xp67`` to
``HB4xp67``, normally kept out with the other fractional cells) to hold
repair alone. Repair still placed one cell per endpoint, mostly the
smallest, and the count fell by only 360 cells, so the change was not
kept.

A later trial on the final flow (run route-2) lowered the hold margin of
every repair from 10 ps to 4 ps. Each stage still inserted thousands of
hold buffers (3,803 after the tree, 2,264 on global routes and 1,080 in
the ECO, against 4,122, 2,643 and 2,401 at 10 ps), and the layout ended
at 96,108 cells against 99,058, with setup slack down from +31.5 ps to
+15.5 ps and hold at +9.5 ps (the router's figures). Three percent of the
cells did not justify a new sign-off run, so the margin stays at 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - detailed route
     - ECO
   * - worst setup slack at SS (ps)
     - +1.3
     - +7.2
     - +11.4
     - +11.4
   * - worst hold slack at FF (ps)
     - +9.1
     - +10.1
     - +8.0
     - +11.8
   * - utilisation
     - 72%
     - 72%
     - 73%
     - 73%
   * - router DRC markers
     -
     -
     - 0
     - 0

Global routing left 7 gcell edges above the adjusted capacity (0.25 off
M2 to M7), each with free tracks, so no edge overflowed its real
capacity. The final layout holds 95,885 logic cells, 26.3% of them SLVT,
with 7,122 taps, 35,194 decaps and 34,231 fillers. Slack figures here are
the router's own on its extraction; the sign-off figures are in the
sign-off record.
