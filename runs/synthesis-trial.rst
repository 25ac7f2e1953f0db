Trial synthesis
===============

We synthesised the complete RTL with the project's own script
(``make synth``) at NUM_LANES = 2, 3 and 4, against the 673.4 ps clock at
the slow corner, with the registers kept as written and scan flops left to
the layout. All three builds read the same copy of the RTL. The layout
takes a flat netlist; the cells of each unit were counted in a second
build that keeps the units apart, which comes out about 4% larger.

Totals
------

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cells
     - flops
     - area, um2 (SRAMs 14,767 of it)
     - SLVT share
     - estimated miss of the clock
   * - 2
     - 160,884
     - 43,420
     - 39,872
     - 12.0%
     - 7 ps
   * - 3
     - 232,570
     - 62,258
     - 52,481
     - 10.8%
     - 64 ps
   * - 4
     - 304,863
     - 80,877
     - 65,106
     - 11.5%
     - 69 ps

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 2 lanes
     - flops at 2 lanes
     - cells at 3 lanes
     - cells at 4 lanes
   * - one lane (``g_lane[k].u_lane``)
     - 72,300 to 72,600
     - 17,579
     - 70,300 to 72,300
     - 70,400 to 72,500
   * - ``u_packer``
     - 9,954
     - 2,653
     - 15,070
     - 19,491
   * - ``u_ingest``
     - 6,030
     - 3,461
     - 6,007
     - 5,998
   * - ``u_sched``
     - 3,188
     - 698
     - 3,149
     - 3,061
   * - ``u_band``
     - 1,979
     - 971
     - 2,000
     - 2,011
   * - ``u_bcast``
     - 918
     - 348
     - 901
     - 902
   * - ``u_regs``
     - 475
     - 123
     - 475
     - 471
   * - ``u_core_reset``, ``u_axil_reset``
     - 9, 7
     - 4, 4
     - 9, 7
     - 9, 7
   * - total of the units build
     - 167,532
     -
     - 240,694
     - 315,845

Findings
--------

* A lane synthesises to about 72,000 cells and 17,600 flops, twice the
  34,000 cells and 7,000 flops that the plan counted. The logic outside the lanes is
  near 22,000 cells, not 12,000, mostly in the packer's result buffers.
* At two lanes the block has 161,000 cells after synthesis and 174,000
  after scan, port buffers and repair at placement. That is above the
  planned 80,000 and above the size that one level of the sign-off run is
  known to handle on this machine, so two lanes do not fit and the
  lane itself has to shrink as well.
* The SLVT share stays well under 28% at every count (10.8% of the placed
  cells at two lanes).
* The placed two-lane build, at 63% starting utilisation, has a die of
  314.7 x 209.8 um and a worst setup slack of -22.5 ps at the slow corner
  (TNS -1.06 ns over 192 endpoints), within 5% of the period. The worst
  paths are the first stage of the deblocking filter units (``s1_px`` to
  ``s2_mid`` and ``s2_wide``, 12 to 16 gate levels) and the load
  registers of the window (``u_load.g_*_column[*]``) into the filters'
  first stage.
* The latest path in every build is the port gate from
  ``u_core_reset.open_late`` to ``s_smp_tready``, ``s_par_tready`` and
  ``m_out_tvalid``. One register cannot sit near both the west and the
  east edge, and with 336 ps and 269 ps taken outside the block the wire
  alone can miss, so the port gate needs a register of its own at each
  edge.

Medium effort gave a worst slack of -39.6 ps on the same RTL, against
-22.5 ps at high effort, so the script now synthesises at high effort
(about one minute at two lanes).

One lane
--------

After the decision below, the lane was reduced (two-stage deblocking
filter, narrow filters on the luma edges at 4, six squarers in the
direction search) and given all four deblock stores as alternating
pairs, and the shared units lost the registers that copied other state.
Synthesis of that RTL at ``NUM_LANES`` = 1:

.. code-block:: text

   cells 71162
   registers 18535
   area 25641.775

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cells
     - flops
     - area, um2 (SRAMs 14,767 of it)
   * - 2 (first RTL)
     - 160,884
     - 43,420
     - 39,872
   * - 1 (current RTL)
     - 71,162
     - 18,535
     - 25,642

The estimate before layout misses the clock by 95 ps, again on the port
gate from ``u_core_reset.open_late`` to ``s_par_tready``. Placement of
this netlist is recorded in place-1. No per-unit build was made at one
lane, so the split between the lane (about 57,000 cells) and the shared
logic (about 13,600) is taken from the total and the lane's earlier
figures.

Decision
--------

Two lanes exceed both the planned size and one sign-off level, and three
or four lanes far more. The requirements allow the sizing parameter below
its planned range when trial synthesis gives more, so ``NUM_LANES`` is 1,
with 1 and 2 the legal values. One lane meets the locked figures in the
testbench (28.60 cycles per job against 32, latency 116 against 128).

Not run: layout at three and four lanes, and a per-unit build at one
lane.
