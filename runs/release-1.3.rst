Release 1.3: cell power recovered at both grades (release-1.3)
==============================================================

Release 1.3 keeps release 1.2's RTL, testbench, outline and limits, and
changes the clock structure, the repairs after placement, the gates of
the AXI4-Lite outputs, the SRAM clock feeds and the writing of the
handed-off constraints (design review O16 to O24). The measurement that
it started from is run power-1, the budget is in the specification
(section Cell power), the power attempts are run power-2, and the
hand-off fixes are run handoff-1. This record covers the released flow:
its sign-off (run signoff-9, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8`` in a clean clone of 3ac301a), the release runs (runs
release-5) and the own checks. Layout runs at eight threads repeat
exactly: trial 4 of run handoff-1 gave the same skew and model-difference
figures as signoff-9.

Cell power by class
-------------------

From sign-off's own per-instance figures, split by ``make power-classes``
on each grade's sign-off run (the cells summed to 66.96 and 75.72 mW in
our analysis against sign-off's 67.14 and 75.92 mW). Cell counts are in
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
     - 13.61 (1,435)
     - 25.00 (2,028)
     - 15.34 (1,467)
   * - clock gates
     - 2.38 (931)
     - 1.08 (474)
     - 2.56 (931)
     - 1.19 (474)
   * - register clock pins
     - 19.48
     - 19.42
     - 21.50
     - 21.44
   * - register data
     - 11.27
     - 11.18
     - 12.24
     - 12.45
   * - logic
     - 17.97 (77,577)
     - 16.69 (73,525)
     - 17.32 (74,233)
     - 20.44 (80,762)
   * - hold buffers
     - 0.76 (7,763)
     - 0.56 (6,515)
     - 0.58 (6,068)
     - 0.54 (5,534)
   * - other repair buffers
     - 4.12 (6,548)
     - 4.41 (7,986)
     - 5.75 (9,438)
     - 4.31 (7,069)
   * - port buffers
     - 0.16
     - 0.18
     - 0.20
     - 0.21
   * - cell power
     - 76.33
     - 67.14 (-12.0%)
     - 85.15
     - 75.92 (-10.8%)
   * - ``power_mw`` (SRAMs included)
     - 169.18
     - 159.98
     - 183.65
     - 174.42

The clock gates still stop 44.3% of the register clock edges; the gating
in the RTL did not change. At 1.6335 GHz the repairs after the clock
tree rebuilt 40,579 cells of logic (21,920 in the first build, below),
and logic power rose by 3.1 mW over release 1.2's; the aim of 10% holds
there with 0.7 mW to spare.

Sign-off and own checks (run signoff-9)
---------------------------------------

.. code-block:: text

   SIGNOFF PASS cooktown_lfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cooktown_lfs_1633: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit code 0: every own check passed at both
grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.485 GHz
     - 1.6335 GHz
   * - setup, hold (sign-off)
     - +17.6 ps, +9.8 ps
     - +4.8 ps, +9.3 ps
   * - skew, sign-off / own check SS, FF
     - 42.2 / 47.8, 29.7 ps
     - 39.6 / 42.1, 34.1 ps
   * - IR drop VDD / VSS
     - 1.85% / 1.96%
     - 2.01% / 2.22%
   * - SLVT
     - 21.8%
     - 26.0%
   * - standard-cell area (sign-off)
     - 18,026 um2 (18,883)
     - 18,571 um2 (18,512)
   * - start in the frozen outline
     - 69.4%
     - 69.7%
   * - stall / broadcast setup SS, hold FF
     - +60.1 / +160.1, +32.0 / +20.7 ps
     - +48.9 / +121.6, +25.7 / +21.6 ps
   * - hand-off model against netlist, setup / hold (func; shift)
     - 2.62 / 2.26 ps; 2.62 / 3.78 ps
     - 2.32 / 4.59 ps; 2.32 / 4.59 ps
   * - placed cells after the ECO
     - 114,178
     - 119,549

Release 1.2's area is in brackets. The area aim (no higher than release
1.2) is met at 1.485 GHz (-4.5%) and missed at 1.6335 GHz by 59 um2
(+0.3%): the rebuilt logic above. No attempt was made on it in this
release.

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
     - 3,284 / 1,985
     - 2,341 / 1,456
   * - register data (direct and through logic)
     - 2,480
     - 3,124 / 3,221
     - 2,446 / 2,941
   * - scan links
     - 1,075
     - 1,251 / 1,266
     - 1,216 / 1,106
   * - output ports
     - 9
     - 34 / 0
     - 15 / 0
   * - several kinds at once
     - 28
     - 70 / 43
     - 50 / 31
   * - total
     - 5,175
     - 7,763 / 6,515
     - 6,068 / 5,534

The aim of at most 5,175 is missed at both grades after changes of four
kinds, each at its cause: SRAMs clocked between the earliest register
and the mean (power-2a), SRAM feeds chosen among levels and sizes for the
earliest registers (power-2c), gated-branch roots held to the tree's
balance, which ended the output-port hold buffers, and SRAM feeds taken
from the nearest clock buffers as well (handoff-1, design review O23),
which brought SRAM-input hold buffers to 1,985 and 1,456. The best
figure is 5,534 at 1.6335 GHz, 359 above the aim. What limits it: each
SRAM input needs 50 ps of hold, and an SRAM clocked further ahead than
the earliest register widens the skew that the own check holds to 60
ps, SRAMs included; and the power-priced tree, with fewer and larger
leaf clusters, leaves more skew between neighbouring registers, so the
hold buffers between registers stay above release 1.1's.

Cells added after synthesis
---------------------------

From ``scripts/cell_origins.py`` (``make power-classes``):

.. code-block:: text

   1.485 GHz          synthesis 88,157
   place    97,389    port buffers +723, scan enable +240, repair buffers +8,172,
                      logic rebuilt +1,610 for 1,660, tie cells +147
   clock   110,340    hold +2,792, clock tree +1,435, gate copies +383, scan enable +73 -11,
                      repair buffers +2,720 -3,374, logic rebuilt +28,818 -1,131 for 18,754
   route   113,073    hold +2,618, repair buffers +291 -125, logic -46, synthesis -5
   final   114,178    hold +1,105

   1.6335 GHz         synthesis 90,364
   place   100,960    port buffers +722, scan enable +239, repair buffers +8,743,
                      logic rebuilt +3,630 for 2,885, tie cells +147
   clock   116,490    hold +2,511, clock tree +1,467, gate copies +383, scan enable +73 -31,
                      repair buffers +2,190 -4,180, logic rebuilt +40,579 -2,919 for 24,543
   route   118,682    hold +2,157, repair buffers +35
   final   119,549    hold +866, port buffer +1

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
O24 came up in the trial that followed. The release goes out from the
layouts of signoff-9, which keep every held figure; their cell power is
lower at 1.485 GHz and higher at 1.6335 GHz than the first build's.
