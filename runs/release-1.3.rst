Release 1.3: cell power recovered at both grades (release-1.3)
==============================================================

Release 1.3 keeps release 1.2's RTL, testbench, outline, placement and
limits, and changes the clock structure and the repairs after placement
(design review O16 to O21). The measurement that it started from is run
power-1, the budget is in the specification (section Cell power), and
the attempts are run power-2. This record covers the released flow: its
sign-off (run signoff-7, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8`` in a clean clone of a4afe6e), the release runs (runs
release-4) and the own checks. The layouts are byte for byte those that
the same commit builds in the working tree.

Cell power by class
-------------------

From sign-off's own per-instance figures, split by ``make power-classes``
on each grade's sign-off run (the cells summed to 67.74 and 73.51 mW in
our analysis against sign-off's 67.92 and 73.71 mW):

.. list-table::
   :header-rows: 1

   * - class
     - 1.485 GHz, 1.2 (mW)
     - 1.485 GHz, 1.3 (mW)
     - 1.6335 GHz, 1.2 (mW)
     - 1.6335 GHz, 1.3 (mW)
   * - clock tree buffers
     - 20.18 (1,941)
     - 13.51 (1,493)
     - 25.00 (2,028)
     - 14.61 (1,329)
   * - clock gates
     - 2.38 (931)
     - 1.08 (474)
     - 2.56 (931)
     - 1.19 (474)
   * - register clock pins
     - 19.48
     - 19.42
     - 21.50
     - 21.45
   * - register data
     - 11.27
     - 11.21
     - 12.24
     - 12.32
   * - logic
     - 17.97 (77,577)
     - 16.85 (72,279)
     - 17.32 (74,233)
     - 17.96 (74,044)
   * - hold buffers
     - 0.76 (7,763)
     - 0.62 (7,019)
     - 0.58 (6,068)
     - 0.72 (7,308)
   * - other repair buffers
     - 4.12 (6,548)
     - 5.06 (8,285)
     - 5.75 (9,438)
     - 5.26 (8,669)
   * - port buffers
     - 0.16
     - 0.17
     - 0.20
     - 0.20
   * - cell power
     - 76.33
     - 67.92 (-11.0%)
     - 85.15
     - 73.71 (-13.4%)
   * - ``power_mw`` (SRAMs included)
     - 169.18
     - 160.77
     - 183.65
     - 172.21

The clock gates still stop 44.3% of the register clock edges; the gating
in the RTL did not change.

Sign-off and own checks (run signoff-7)
---------------------------------------

.. code-block:: text

   SIGNOFF PASS cooktown_lfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cooktown_lfs_1633: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.485 GHz
     - 1.6335 GHz
   * - setup, hold (sign-off)
     - +10.2 ps, +12.4 ps
     - +3.4 ps, +9.3 ps
   * - skew, sign-off / own check SS, FF
     - 49.4 / 52.2, 42.4 ps
     - 35.6 / 38.1, 31.8 ps
   * - IR drop VDD / VSS
     - 1.85% / 1.93%
     - 2.01% / 2.22%
   * - SLVT
     - 25.9%
     - 23.2%
   * - standard-cell area (sign-off)
     - 18,123 um2 (18,883)
     - 18,122 um2 (18,512)
   * - start in the frozen outline
     - 69.4%
     - 69.7%
   * - stall / broadcast setup SS, hold FF
     - +67.8 / +158.1, +27.1 / +22.6 ps
     - +37.8 / +118.4, +25.6 / +21.6 ps

Every own check passed at 1.485 GHz. At 1.6335 GHz every own check passed
but the hand-off check's comparison of the slow model with the flat
netlist:

.. code-block:: text

   CHECK model_setup_difference_func_slow_ps 10.70 5.0 FAIL
     s_axil_wready    worst  -10.70 ps at s_axil_wready (model 215.10, flat 225.80)
     m_out_tuser      worst   -2.37 ps at m_out_tuser[17] (model 58.80, flat 61.17)
   CHECK model_hold_difference_func_fast_ps 4.38 5.0 PASS

The model is pessimistic on that port, which is safe for the top, but it
breaks the check's tolerance, and ``make signoff`` ends in an error at
that grade after its SIGNOFF PASS. Release 1.2's models were within 5 ps
at both grades. The port's output buffer is a BUFx2 where release 1.2 had
a BUFx3 (the repairs now give spare slack back), and the model's delay
table for the port rises from 445.5 to 511.8 ps between its load points
of 2.88 and 23.04 fF, across the 5 fF load of the constraints, where the
model interpolates. Reading the model's constraints again on the
extracted wires before the model is written changed nothing (10.70 ps
again). Keeping the port buffers' sizes through the repairs is the next
step; it was not tried in this release.

Hold buffers by cause
---------------------

``scripts/hold_causes.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.1
     - 1.485 GHz, 1.2 / 1.3
     - 1.6335 GHz, 1.2 / 1.3
   * - SRAM inputs (direct and through logic)
     - 1,583
     - 3,284 / 2,224
     - 2,341 / 2,501
   * - register data (direct and through logic)
     - 2,480
     - 3,124 / 3,415
     - 2,446 / 3,429
   * - scan links
     - 1,075
     - 1,251 / 1,339
     - 1,216 / 1,297
   * - output ports
     - 9
     - 34 / 4
     - 15 / 0
   * - several kinds at once
     - 28
     - 70 / 37
     - 50 / 81
   * - total
     - 5,175
     - 7,763 / 7,019
     - 6,068 / 7,308

The aim of at most 5,175 is missed at both grades after three changes of
different kinds, each at its cause: SRAMs clocked between the earliest
register and the mean (power-2a; SRAM inputs 3,284 to 2,467), SRAM feeds
chosen among levels and sizes for the earliest registers (power-2c and
the release; 2,224), and gated-branch roots held to the tree's balance,
which ended the output-port hold buffers that a first, smaller sizing
caused (268 in power-2a, 4 now). What limits it: each SRAM input needs
50 ps of hold, and an SRAM clocked further ahead than the earliest
register widens the skew that the own check holds to 60 ps, SRAMs
included; and the power-priced tree, with fewer and larger leaf
clusters, left more skew between neighbouring registers, so hold buffers
between registers rose, most at 1.6335 GHz.

Cells added after synthesis
---------------------------

.. code-block:: text

   1.485 GHz          synthesis 88,157
   place    96,965    as in release 1.2
   clock   109,901    hold +3,417, clock tree +1,493, gate copies +383, scan enable +56,
                      repair buffers +1,973 -2,106, logic rebuilt +22,430 -679 for 14,031
   route   112,770    hold +2,579, repair buffers +15, logic +820 -386 for 159
   eco     113,794    hold +1,023, port buffer +1 (s_smp_tvalid)

   1.6335 GHz         synthesis 90,364
   place    99,828    as in release 1.2
   clock   112,110    hold +3,388, clock tree +1,329, gate copies +383, scan enable +40,
                      repair buffers +2,385 -2,541, logic rebuilt +21,920 -955 for 13,667
   route   114,963    hold +2,816, repair buffers +37
   eco     116,067    hold +1,104

The logic that repair rebuilds after the tree fell from 36,241 cells to
22,430 at 1.485 GHz, and the clock stage ends 5,520 cells below release
1.2's.
