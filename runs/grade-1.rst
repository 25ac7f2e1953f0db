Timing at 1.6335 GHz before and after the cuts (grade-1)
=========================================================

The faster speed grade runs ``clk`` at 612.18 ps, 61.2 ps less than the
block's 673.4 ps. We first timed the release 1.1 layout at that period,
then tried the release RTL synthesized and laid out at the grade, and
then cut the RTL. This record holds the slack by unit and by path class,
the attempts, the cycle budget and area after the cuts, and the supply
plan for the grade's power.

Release 1.1 at 612.18 ps
------------------------

``scripts/grade_slack.tcl`` times the routed release 1.1 database
(layout r11b) at the slow corner with sign-off's SS parasitics and the
``func`` constraints at ``CLK_PERIOD_PS=612.18``, a constraint change
only. It bins every endpoint's worst setup slack by the unit of the
endpoint and by the class of its path. The worst slack is -50.1 ps, with
206 of 48,775 endpoints below 0 and 11,771 within 100 ps. Endpoints per
slack bin in ps, by unit (units with no endpoint within 100 ps left out):

.. code-block:: text

   unit                                 worst_ps   tns_ps  -60..-40 -40..-20 -20..0  0..20 20..40 40..60  >=60
   lane.u_luma.g_edge[].g_row[].u_unit     -49.1   -908.0        3       19     33     89    179    234   409
   u_ingest                                -50.1   -788.5        6       14      7    134    327    134   219
   lane.u_cdef.u_dir                       -39.9   -840.0        0       16     54    181    259    192   319
   lane.u_chroma.g_plane[].g_edge[].u_unit -30.8   -302.5        0        5     21     54     62     82   106
   lane.u_cdef.g_pixel[].u_pixel           -21.9    -45.9        0        1      4     53    194    321   395
   lane.u_luma                             -18.3    -34.6        0        0      6     23    111    425  1384
   u_bcast                                 -16.8    -72.3        0        0      9     39     65     38    45
   lane.u_cdef                             -15.5    -17.8        0        0      2      5     95    211   733
   u_sched                                 -13.6    -23.1        0        0      2      4     13     50   311
   u_band                                   -9.6    -17.8        0        0      2      3     21     54   155
   lane.u_chroma                            -1.3     -2.6        0        0      2      5    113    297   971
   lane.u_load                               6.0      0.0        0        0      0      3     71    147   796
   u_packer                                 10.8      0.0        0        0      0      6     71    223   932

By path class:

.. code-block:: text

   class                  worst_ps   tns_ps  -60..-40 -40..-20 -20..0  0..20 20..40 40..60  >=60
   input_port                -50.1   -851.8        6       14     13    167    392    148    10
   output_port                22.0      0.0        0        0      0      0      3      5    17
   sram_output                none      0.0        0        0      0      0      0      0     0
   sram_input                 -9.6    -17.8        0        0      2      5     29     92   286
   register_to_register      -49.1  -2183.5        3       41    127    428   1165   2204  6605
   stall_broadcast            65.0      0.0        0        0      0      0      0      0     8
   axi4_lite                  87.6      0.0        0        0      0      0      0      0     1

The input-port class is one path: ``s_smp_tvalid`` into the clock-gate
enables of the sample skid's two entries, which the specification's
input rule (registered within a few microns of the pin) does not allow
for. The register-to-register misses are the filter units' stage 2 sums
and stage 1 masks, the direction search's squarers and the pixel units'
fourth stage. No path that starts at an SRAM output comes within 100 ps,
and the stall and broadcast paths keep 65 ps.

With ``SLVT_BOUND=1`` the script then swaps every RVT and LVT cell on a
failing data path (the clock tree keeps its cells) to its SLVT twin,
round after round, which bounds what a threshold change alone can give on
this placement:

.. code-block:: text

   SLVT round 1 (464 cells swapped): worst -50.1 ps, 75 endpoints below 0
   SLVT round 4 (2 cells swapped): worst -50.1 ps, 66 endpoints below 0
     SLVT share 26.25%
   register_to_register   worst -22.1 ps, 38 endpoints below 0
   input_port             worst -50.1 ps, 28 endpoints below 0

Threshold swaps alone take the SLVT share from 25.8% to 26.25%, inside
the 28% limit, but leave the register paths 22.1 ps short, and the input
port path does not move, because its last cells are the clock gates.
Sizing and swaps cannot close the grade on this netlist: the stages must
be cut, and the port must leave the gate enables. A first version of the
script also swapped clock-tree cells on the launch path and read -14.9 ps
at 26.6%, which is not a threshold bound and is not used.

Attempts
--------

Each attempt was judged at placement at 612.18 ps against the bars of the
grade: setup within 5% of the period (-30.6 ps), no overflow, SLVT within
28% and a start within the 70% ceiling.

.. list-table::
   :header-rows: 1

   * - attempt
     - kind
     - placed worst setup (endpoints below 0)
     - start
     - SLVT placed
   * - release RTL synthesized at 612.18 ps
     - synthesis at the grade
     - -71.0 ps (1,004)
     - 69.6%
     - 21.0%
   * - the same with SLVT priced at 0.01 in synthesis
     - synthesis, threshold mix
     - -43.6 ps (882)
     - 69.4%
     - 25.2%
   * - RTL cuts (review rows O11 to O14)
     - RTL, latencies unchanged
     - -7.5 ps (57)
     - 69.7%
     - 25.4%

The second attempt was also routed. Its ECO repair stopped at -44.2 ps
on the input port path, since repair works from the worst endpoint, and
left the other 335 endpoints as they were. Swapping the cells of failing
paths to SLVT in the ECO took it to +2.1 ps in the router's extraction
(2,303 cells, 26.0% SLVT after recovery), but sign-off still read
-10.2 ps on the same input port path (16 endpoints). That first version
of the step also swapped clock buffers on the launch paths, which later
moved a group of registers 50 ps early on the 1.485 GHz layout; the step
now leaves the clock tree alone. It stays in the ECO for every layout
(review row O15), and the RTL cuts remove the port path.

After the cuts, by unit at placement:

.. code-block:: text

   unit                                 release RTL at 612.18     cuts
   DBF chroma units                       -71.0 ps (114)      -5.7 ps (6)
   DBF luma units                         -47.2 ps (312)      -6.1 ps (13)
   direction search                       -49.0 ps (320)      -7.5 ps (32)
   pixel units                            -45.3 ps (248)      -3.0 ps (6)
   packer                                  -9.5 ps (5)       +12.0 ps
   scheduler                               -9.4 ps (4)       +16.1 ps
   input ports (class)                     -8.8 ps (1)       +29.2 ps

Cycle budget and area
---------------------

No stage was added, so ``DBF_LAT`` stays 2, ``DIR_LAT`` 15 and
``CDEF_LAT`` 5, and the cycle budget of the specification is unchanged:
the filter units are busy 27 of the 28 cycles, the direction search's
column 0 comes 22 cycles apart at the least, and the CDEF stage sets the
interval at 28. The lane bench gives 28.0 cycles per stitch block and 79
cycles from issue to last write; the workload run 14.00 cycles per job
(the grade's goal is 14.18) and the latency run 88 cycles.

The cuts add 132 flops (23,239 to 23,371 registers). A first version
with the filter change alone started at 70.4%, over the ceiling; with the
pixel unit's saving the start is 69.4% at 1.485 GHz and 69.7% at
1.6335 GHz.

Supply plan for the grade
-------------------------

Release 1.1 draws 169.45 mW in sign-off: 58.45 mW of SRAM Liberty power
(55.98 internal, almost all the clock pin once a cycle), 76.26 mW of cell
dynamic power, 0.34 mW of cell leakage and the locked 34.4 mW of SRAM
access estimates. At 1.6335 GHz the Liberty dynamic power of cells and
SRAMs scales by 1.1 and the locked estimates do not:

.. code-block:: text

   SRAM Liberty        56.64 x 1.1 + 1.80 leakage   =  64.1 mW
   cells               76.26 x 1.1 + 0.34 leakage   =  84.2 mW
   SRAM estimates      34.4                         =  34.4 mW
   total                                             182.7 mW

A static grid is linear in its currents, so the release 1.1 drop of 1.89%
on VDD and 2.00% on VSS from the feed of run ir-plan scales to about
2.04% and 2.16%, under the 2.5% limit. We keep that feed and grid for
both grades, and the denser M5 grid of run ir-plan stays in reserve. The
share left to the top level would be about 0.46% on VDD and 0.34% on VSS
at the grade; the integration notes give the measured figures.

Not checked
-----------

* The bound of sizing alone swaps thresholds only; it does not resize or
  buffer, so it is a bound for threshold swaps on that placement, not for
  every repair.
* Placement slack uses the placer's wire estimate; the routed figures are
  in run release-1.2.
