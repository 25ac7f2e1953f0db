Cell power of release 1.2 by class, unit and origin (power-1)
===============================================================

Release 1.2's layouts of both grades, as signed off in run signoff-6
(a clean clone of e3271c9, whose final DEFs are those of release 1.2),
measured before any change. Sign-off's power analysis of the workload
gives ``power_mw`` and a power figure for each instance
(``power/instances.tsv``). We split that figure by class with
``scripts/power_classes.tcl``, which repeats the analysis in OpenROAD's
timer on the same DEF, sign-off's typical extraction and sign-off's
simulated activity (``activity/activity.tcl``), and with
``scripts/power_table.py``, which takes sign-off's own figure for each
instance and refuses a table whose cells do not sum within 0.5% of it.
The cells summed to 76.15 mW here against 76.33 mW in sign-off at
1.485 GHz and 84.95 mW against 85.15 mW at 1.6335 GHz; the difference is
in the registers, for which sign-off reads a copy of the sequential
library of its own. ``make power-classes`` repeats this on a grade's
build and sign-off run, and ``make power-selftest`` shows that the table
refuses a sign-off table with one clock buffer's figure raised a
hundredfold.

Cell power is ``power_mw`` less the SRAMs: their Liberty power (the
clock pin at a fixed energy per edge, and leakage) and the access
estimates of the limits (``power.macro_mw``, 34.4 mW), which sign-off
adds on top.

.. list-table:: Power of release 1.2 on the workload (sign-off, TT)
   :header-rows: 1

   * - part
     - 1.485 GHz (mW)
     - 1.6335 GHz (mW)
   * - ``power_mw``
     - 169.18
     - 183.65
   * - SRAM Liberty power and access estimates (``macro_power_mw``)
     - 92.85
     - 98.50
   * - cell power
     - 76.33
     - 85.15

Register clock pins are each register's power with its data held still
(a second pass of the analysis with no activity on any other pin of the
registers); register data is the rest of the registers' power, their
output nets included.

.. list-table:: Cell power by class
   :header-rows: 1

   * - class
     - cells
     - 1.485 GHz (mW)
     - share
     - 1.6335 GHz (mW)
     - share
   * - clock tree buffers
     - 1,941 / 2,028
     - 20.18
     - 26.4%
     - 25.00
     - 29.4%
   * - clock gates
     - 931
     - 2.38
     - 3.1%
     - 2.56
     - 3.0%
   * - register clock pins
     - 23,371
     - 19.48
     - 25.5%
     - 21.50
     - 25.3%
   * - register data
     - 23,371
     - 11.27
     - 14.8%
     - 12.24
     - 14.4%
   * - logic
     - 77,577 / 74,233
     - 17.97
     - 23.5%
     - 17.32
     - 20.3%
   * - hold buffers
     - 7,763 / 6,068
     - 0.76
     - 1.0%
     - 0.58
     - 0.7%
   * - other repair buffers
     - 6,548 / 9,438
     - 4.12
     - 5.4%
     - 5.75
     - 6.8%
   * - port buffers
     - 722 / 723
     - 0.16
     - 0.2%
     - 0.20
     - 0.2%
   * - cell power
     -
     - 76.33
     -
     - 85.15
     -

Clock gates stop 44.3% of the register clock edges in the workload at
both grades; 1,402 of the 23,371 registers see every edge.

By unit (1.485 GHz; registers, gates and the roots of gated branches
carry their unit's name, the logic is flattened by synthesis):

.. code-block:: text

   unit                         mW reg clock  reg data   gates    tree   logic   other
   unnamed                   34.14      0.00      0.00    0.00   11.12   17.97    5.04
   lane.u_luma               11.85      5.25      2.95    0.57    3.09    0.00    0.00
   lane.u_cdef               11.72      5.60      4.04    0.81    1.27    0.00    0.00
   lane.u_load                8.75      3.84      1.72    0.45    2.74    0.00    0.00
   lane.u_chroma              5.00      2.16      1.38    0.30    1.16    0.00    0.00
   u_packer                   1.49      0.75      0.27    0.11    0.35    0.00    0.00
   u_band                     1.19      0.53      0.34    0.06    0.26    0.00    0.00
   u_ingest                   0.89      0.36      0.31    0.06    0.16    0.00    0.00
   u_sched                    0.83      0.68      0.15    0.00    0.00    0.00    0.00
   u_bcast                    0.30      0.18      0.09    0.02    0.02    0.00    0.00
   (u_regs, lane.u_ctrl and the reset synchronisers 0.16 mW together)

Findings
--------

* **Gated branches.** The tree builder gives every clock net its own
  root buffer of the size given for the clock's root (BUFx24), so each
  of the gate copies, which feed at most 32 registers each, drives a
  BUFx24. These roots draw 9.06 mW at 1.485 GHz (575 buffers) and
  14.35 mW at 1.6335 GHz (838), a ninth and a sixth of the cell power,
  for loads that a BUFx6f or BUFx8 drives within the tree's slew. The
  copies themselves (931 gates) draw 2.4 mW more.
* **Logic rebuilt after the clock tree.** Setup repair after the clock
  tree rebuilds 22,118 of the synthesized cells into 36,241 at
  1.485 GHz (12,811 into 20,934 at 1.6335 GHz): of the 30,846 cells
  added after synthesis, about 13,300 are this growth of the logic. The
  repair is set to price period high (``area_per_period`` 20) and
  gives nothing back where it gains slack.
* **SRAM clocks.** The SRAMs are hung on the register tree after it is
  built and are then delayed towards the registers' mean; at the fast
  corner they arrive 5 to 25 ps after the registers' mean, and their
  inputs need 50 ps of hold. 3,284 hold buffers guard SRAM inputs at
  1.485 GHz.
* **Registers.** The register clock pins, 19.5 mW, follow from the
  23,371 registers and the gating; the clock gates already stop 44% of
  the edges. The largest register groups that take most edges shift
  data that changes on few of them (``u_load`` held rows, 1,760
  registers clocked on 88% of the edges, whose bits change on 8.5% of
  them); finer gating there is an RTL change left for later.

Cells added after synthesis, by origin
--------------------------------------

``scripts/cell_origins.py`` sorts each stage's cells by the name that the
stage gave them (taps, fillers and decaps left out).

.. code-block:: text

   1.485 GHz          synthesis 88,157
   place    96,965    port buffers +722, scan enable tree +240, repair buffers +8,107,
                      remapped logic +1,173 for 1,582 synthesized cells, tie cells +148
   clock   115,421    hold +4,224, clock tree +1,941, gate copies +840, scan enable +74,
                      repair buffers +1,408 -3,324, logic rebuilt +36,241 -830 for 22,118
   route   118,067    hold +2,603, repair buffers +43
   eco     119,003    hold +936

   1.6335 GHz         synthesis 90,364
   place    99,828    port buffers +723, scan enable +245, repair buffers +8,503,
                      remapped logic +1,722 for 1,876, tie cells +147
   clock   113,846    hold +3,133, clock tree +2,028, gate copies +840, scan enable +55,
                      repair buffers +3,203 -2,473, logic rebuilt +20,934 -891 for 12,811
   route   116,092    hold +2,086, repair buffers +626 -721, logic +1,393 -663 for 475
   eco     116,941    hold +849

Hold buffers by cause, from ``scripts/hold_causes.tcl`` (run
release-1.2): SRAM inputs 3,284 and 2,341, register data 3,124 and
2,446, scan links 1,251 and 1,216, output ports 34 and 15, several at
once 70 and 50, at 1.485 and 1.6335 GHz.

The power budget that follows from these figures is in the design
specification, section Cell power.
