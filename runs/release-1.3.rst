Release 1.3: cell power recovered at both grades (release-1.3)
==============================================================

Release 1.3 keeps release 1.2's RTL, testbench, outline and limits, and
changes the clock structure, the repairs after placement, the gates of
the AXI4-Lite outputs, the SRAM clock feeds, the writing of the
handed-off constraints, the clock stage's rebuild of logic and the hold
margin (design review O16 to O26). The measurement that it started from
is run power-1, the budget is in the specification (section Cell power),
the power attempts are run power-2, the hand-off fixes run handoff-1 and
the attempts on area and hold buffers run area-1. This record covers the
released flow: its sign-off (run signoff-10, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a clean clone of 2c5eb9e),
the release runs (runs release-6) and the own checks. Layout runs at
eight threads repeat exactly: signoff-10's layouts equal those of trial G
of run area-1 cell for cell.

Cell power by class
-------------------

From sign-off's own per-instance figures, split by ``make power-classes``
on each grade's sign-off run (the cells summed to 66.26 and 73.52 mW in
our analysis against sign-off's 66.44 and 73.72 mW). Cell counts are in
brackets.

.. list-table::
   :header-rows: 1

   * - class
     - 1.485 GHz, 1.2 (mW)
     - 1.485 GHz, 1.3 (mW)
     - 1.6335 GHz, 1.2 (mW)
     - 1.6335 GHz, 1.3 (mW)
   * - clock tree buffers
     - 20.18 (1,941)
     - 13.71 (1,435)
     - 25.00 (2,028)
     - 15.48 (1,467)
   * - clock gates
     - 2.38 (931)
     - 1.08 (474)
     - 2.56 (931)
     - 1.19 (474)
   * - register clock pins
     - 19.48
     - 19.42
     - 21.50
     - 21.46
   * - register data
     - 11.27
     - 11.11
     - 12.24
     - 12.24
   * - logic
     - 17.97 (77,577)
     - 14.80 (65,562)
     - 17.32 (74,233)
     - 16.32 (69,020)
   * - hold buffers
     - 0.76 (7,763)
     - 0.51 (6,000)
     - 0.58 (6,068)
     - 0.50 (5,024)
   * - other repair buffers
     - 4.12 (6,548)
     - 5.63 (10,143)
     - 5.75 (9,438)
     - 6.33 (10,994)
   * - port buffers
     - 0.16
     - 0.18
     - 0.20
     - 0.21
   * - cell power
     - 76.33
     - 66.44 (-13.0%)
     - 85.15
     - 73.72 (-13.4%)
   * - ``power_mw`` (SRAMs included)
     - 169.18
     - 159.29
     - 183.65
     - 172.21

The clock gates still stop 44.3% of the register clock edges; the gating
in the RTL did not change. With the clock stage rebuilding cones from
their own leaves (design review O25), the logic holds fewer cells and
draws 3.2 and 1.0 mW less than in release 1.2, while the repairs that
now finish the paths after the tree add buffers: other repair buffers
rise by 1.5 and 0.6 mW.

Sign-off and own checks (run signoff-10)
----------------------------------------

.. code-block:: text

   SIGNOFF PASS cooktown_lfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cooktown_lfs_1633: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit code 0 after 4,076 s: every own check
passed at both grades.

The release runs, ``signoff run signoff/CONFIG.toml --release -j 8`` in
the same clone after the record commit (runs release-6):

.. code-block:: text

   SIGNOFF PASS cooktown_lfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cooktown_lfs_1633: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared every recorded figure (record: 18 of 18 items passed).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.485 GHz
     - 1.6335 GHz
   * - setup, hold (sign-off)
     - +12.1 ps, +9.3 ps
     - +9.2 ps, +6.2 ps
   * - setup, hold (router, after the ECO)
     - +8.8 ps, +9.5 ps
     - +7.2 ps, +6.0 ps
   * - skew, sign-off / own check SS, FF
     - 40.0 / 47.4, 34.2 ps
     - 36.4 / 39.1, 33.9 ps
   * - IR drop VDD / VSS
     - 1.85% / 1.81%
     - 2.00% / 2.07%
   * - SLVT
     - 24.6%
     - 24.9%
   * - standard-cell area (sign-off)
     - 17,385 um2 (18,883)
     - 17,602 um2 (18,512)
   * - start in the frozen outline
     - 69.4%
     - 69.7%
   * - stall / broadcast setup SS, hold FF
     - +55.7 / +186.9, +26.6 / +19.8 ps
     - +26.6 / +123.7, +23.5 / +18.7 ps
   * - hand-off model against netlist, setup / hold (func and shift)
     - 2.63 / 2.24 ps
     - 2.38 / 1.63 ps
   * - placed cells after the ECO
     - 107,857
     - 111,222

Release 1.2's area is in brackets. The area aim (no higher than release
1.2) is met at both grades: -7.9% at 1.485 GHz and -4.9% at 1.6335 GHz.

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
     - 3,284 / 1,987
     - 2,341 / 1,631
   * - register data (direct and through logic)
     - 2,480
     - 3,124 / 3,048
     - 2,446 / 2,575
   * - scan links
     - 1,075
     - 1,251 / 936
     - 1,216 / 787
   * - output ports
     - 9
     - 34 / 0
     - 15 / 0
   * - several kinds at once
     - 28
     - 70 / 29
     - 50 / 31
   * - total
     - 5,175
     - 7,763 / 6,000
     - 6,068 / 5,024

The aim of at most 5,175 is met at 1.6335 GHz and missed at 1.485 GHz
by 825. Changes of seven kinds were made or tried: SRAMs clocked between
the earliest register and the mean (power-2a), SRAM feeds chosen among
levels and sizes for the earliest registers (power-2c), gated-branch
roots held to the tree's balance, which ended the output-port hold
buffers, SRAM feeds taken from the nearest clock buffers as well
(handoff-1, design review O23), a hold margin of 6 ps in place of 10
(design review O26), hold repair left out of the clock stage (area-1 H,
dropped) and the kit's hold cells (area-1 I, 5,320 buffers but setup
missed, dropped). What limits it at 1.485 GHz: each SRAM input needs
50 ps of hold, and an SRAM clocked further ahead than the earliest
register widens the skew that the own check holds to 60 ps, SRAMs
included; the power-priced tree, with fewer and larger leaf clusters,
leaves more skew between neighbouring registers, so the hold buffers
between registers stay above release 1.1's; and a margin below 6 ps
would leave less than what a top level's flat timing may lose inside
the block.

Cells added after synthesis
---------------------------

From ``scripts/cell_origins.py`` (``make power-classes``):

.. code-block:: text

   1.485 GHz          synthesis 88,157
   place    97,389    port buffers +723, scan enable +240, repair buffers +8,172,
                      logic rebuilt +1,610 for 1,660, tie cells +147
   clock   103,961    hold +2,746, clock tree +1,435, gate copies +383, scan enable +73 -17,
                      repair buffers +3,076 -1,400, logic rebuilt +2,143 -412 for 1,455
   route   107,305    hold +2,702, repair buffers +37 -38, logic rebuilt +1,375 -228 for 504
   final   107,857    hold +552

   1.6335 GHz         synthesis 90,364
   place   100,960    port buffers +722, scan enable +239, repair buffers +8,743,
                      logic rebuilt +3,630 for 2,885, tie cells +147
   clock   108,074    hold +2,436, clock tree +1,467, gate copies +383, scan enable +73 -24,
                      repair buffers +3,321 -1,950, logic rebuilt +4,902 -1,029 for 2,465
   route   110,902    hold +2,269, repair buffers +900 -308, logic -4 for 29
   final   111,222    hold +319, port buffer +1

Second build (run signoff-9)
----------------------------

The flow of commit 3ac301a, with O22 to O24 and without O25 and O26,
passed sign-off on both grades from a clean clone (run signoff-9), every
own check passing, and the release bars (runs release-5). Its cell
power was 67.14 and 75.92 mW (-12.0% and -10.8%), setup +17.6 and
+4.8 ps, hold +9.8 and +9.3 ps, cell area 18,026 and 18,571 um2, and
6,515 and 5,534 hold buffers. At 1.6335 GHz the clock stage's repair
rebuilt 40,579 cells of logic, the logic drew 20.44 mW, and the cell
area ended 0.3% over release 1.2's; run area-1 traced that to the
rebuild from nearby nets (O25).

First build (run signoff-7)
---------------------------

The flow of commit a4afe6e, without O22 to O24, passed sign-off on both
grades (run signoff-7) and the release bars (runs release-4), with cell
power 67.92 and 73.71 mW (-11.0% and -13.4%), setup +10.2 and +3.4 ps,
7,019 and 7,308 hold buffers and 18,123 and 18,122 um2 of cells. Its
hand-off check failed at 1.6335 GHz: the slow model read
``s_axil_wready`` 10.7 ps more pessimistic than the netlist, against
5 ps. Run handoff-1 traced it to the layout tool's model writer on a
gate that placement repair had rebuilt, and O22 keeps those gates. The
placement that O22 changed left the band-store banks far from the
register leaves, and the first sign-off of it (run signoff-8, 1.485 GHz
only) read 72.1 ps of skew at FF in the own check, which O23 answers;
O24 came up in the trial that followed. The second build followed.
