Placement at one lane (place-1)
===============================

The first layout run at ``NUM_LANES`` = 1 took the one-lane netlist
(71,162 cells, 18,535 registers) through the floorplan and timing-driven
placement with ideal clocks.

Band store as one row
---------------------

The first floorplan stacked the band-store banks in four columns of two,
as planned for two lanes. At one lane the outline is smaller and the
floorplan stopped:

.. code-block:: text

   Core height 164.97 um is short of the band-store column (168.24 um)

Two banks need 84.24 + 84 = 168.24 um on the macro grid, and the core is
164.97 um tall. The fix puts the eight banks in one row along the north
edge as four facing pairs, the even bank of each pair mirrored, with the
parameter stores facing each other under the middle of the row and the
four deblock stores as two facing pairs against the south edge. The
outline itself is unchanged, since it follows from the instance area.

.. code-block:: text

   Die 253.962 x 169.290 um (42993 um2), core 249.642 x 164.970 um (41183 um2)
   Instance area 25961 um2, utilisation 63.0%
   M7 reserved: 6 bands of 13.888 um, 33.4% of the core width
   worst slack max -13.9
   tns max -126.4
   Placed cells 78839, SLVT 17069 (21.7%)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after synthesis
     - after placement
   * - cells
     - 71,162
     - 78,839
   * - SLVT share
     -
     - 21.7%
   * - worst setup slack at SS
     - -95 ps (estimate)
     - -13.9 ps
   * - total negative slack
     -
     - -126.4 ps over 19 endpoints
   * - global placement overflow
     -
     - 0.0996
   * - utilisation after repair
     -
     - 68.4%

The worst slack is within the 5% of the period (-34 ps) that is
acceptable before clock tree synthesis. The placer's slew, capacitance and
fan-out check found no violators. The 16 scan chains hold 1,228 or 1,229
flops on ``clk`` and 105 on ``axil_clk``.

The worst paths (slack in ps, logic levels, buffers) are inside the
filter units, not across the floorplan:

.. code-block:: text

   -13.9  14   4  u_chroma.g_plane[1].g_edge[0].u_unit.s1_px[92] -> s2_px[88]
   -10.4  14   4  u_chroma.g_plane[0].g_edge[1].u_unit.s1_px[81] -> s2_px[78]
    -9.6  15   3  u_cdef.g_pixel[0].u_pixel.s1_distance[1][3] -> s2_magnitude[1][3]
    -8.7  10   2  u_cdef.g_pixel[1].u_pixel.s2_magnitude[4][0] -> s3_sec_near[6]
    -8.6  14   6  u_luma.g_edge[1].g_row[1].u_unit.s1_px[91] -> s2_px[88]
    -6.8  19   2  u_load.g_chroma_column[4].cr[0] -> u_chroma...s1_edge_sum[9]

All start in ``g_lane[0].u_lane``, mostly in the second stage of the
chroma-type ``lfs_dbf_filter`` units and in the CDEF pixel units. The
port gate from the reset synchroniser to ``s_par_tready``, worst in the
synthesis estimate, is not among the failing endpoints after placement.

Not checked
-----------

* Clock tree, routing, hold and DRC. The slacks above use ideal clocks.
* The separate report of the stall and broadcast paths.
* The M7 bands, pin sides and macro orientation checks, and IR drop.
* The band-store read bus from the north row to the landing register is
  longer than in the column floorplan, and its timing is not yet known
  with real clocks.
