Cell area at 1.6335 GHz and hold buffers: attempts (area-1)
==========================================================

Release 1.3's first sign-off (run signoff-9, commit 3ac301a) left two of
its own aims missed: cell area at 1.6335 GHz was 18,571.1 um2 against
release 1.2's 18,512, and the hold buffers were 6,515 and 5,534 against
5,175. The layouts of 3ac301a were built again first (eight threads, as
always) and matched signoff-9 to the cell: 18,571.1 um2 and 5,534 hold
buffers at 1.6335 GHz, 18,026.2 um2 and 6,515 at 1.485 GHz.

Where the area comes from
-------------------------

Standard-cell area by stage at 1.6335 GHz (taps, fillers, decaps and
SRAMs left out): 16,477 um2 after placement, 18,316 after the clock
stage, 18,506 after routing and 18,571 after the ECO. Of the 1,839 um2
that the clock stage adds, 1,467 tree buffers take 270 um2 and the hold
buffers 207; the logic grows from 7,278 to 8,610 um2. The clock stage's
setup repair started from -174.9 ps and, at high effort, rewrote logic
from nearby nets as well as from each cone's own leaves: its log reports
18,262 and 35,672 rebuilt cones in two passes, and 41,290 cells of the
clock stage's netlist carry the rebuild's names. At 1.485 GHz the same
stage rebuilt 29,251 cells.

Attempts
--------

Each attempt started from the unchanged placement and ran the clock,
route and ECO stages at eight threads. Figures are our own extraction
after the ECO (setup at SS, hold at FF) and the cell and hold-buffer
counts of the final DEF.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - grade
     - area (um2)
     - hold buffers
     - setup / hold (ps)
   * - base
     - commit 3ac301a
     - 1.6335 GHz
     - 18,571.1
     - 5,534
     - +7.4 / +10.0
   * - A (recovery)
     - ``repair_timing -recover_power 100`` on global routes, after the
       repairs
     - 1.6335 GHz
     - 18,576.6
     - 5,594
     - +8.1 / +10.3
   * - B (margin)
     - hold margin 5 ps at every stage, in place of 10
     - 1.6335 GHz
     - 18,448.9
     - 4,914
     - +7.3 / +6.4
   * - B (margin)
     - same
     - 1.485 GHz
     - 18,071.6
     - 5,603
     - +9.5 / +8.9
   * - C (rebuild)
     - repair rebuilds each cone from its own leaves alone (``-keep_cones
       1``) at every stage
     - 1.6335 GHz
     - 17,627.9
     - 5,615
     - +3.4 / +10.4
   * - D
     - C at the clock stage only; hold margin 6 ps at every stage
     - 1.6335 GHz
     - 17,600.6
     - 5,013
     - +4.6 / +8.6
   * - F
     - C at the clock stage only; no hold repair at the clock stage,
       10 ps later
     - 1.6335 GHz
     - 17,663.0
     - 5,390
     - +4.6 / +10.3
   * - G
     - D, and the ECO's threshold upgrade on paths under 8 ps in place
       of 5
     - 1.6335 GHz
     - 17,601.5
     - 5,024
     - +7.2 / +6.0
   * - G
     - same
     - 1.485 GHz
     - 17,385.1
     - 6,000
     - +8.8 / +9.5
   * - H
     - G without hold repair at the clock stage
     - 1.485 GHz
     - 17,347.4
     - 6,011
     - +8.0 / +9.3
   * - I (cell choice)
     - G, with the kit's hold cells ``HB1xp67`` to ``HB4xp67`` free for
       hold repair alone
     - 1.485 GHz
     - 17,244.1
     - 5,320
     - -1.3 / +8.6

A changed nothing: every move of the recovery was taken back, since the
repairs already give spare slack to area and power, and the hold repair
that followed it added 174 buffers. C took 943 um2 (5.1%) off the area at
1.6335 GHz, and the clock stage's run time from 211 to 112 s, but left
setup at +3.4 ps, since the route stage then had less to work with. D
keeps the full rebuild for the route and ECO stages, which take on the
few paths left after the tree. B and D show the hold margin's share of
the hold buffers: the 10 ps margin is paid again on each stage's new
parasitics. F shows that hold repair at the clock stage is not their
cause (5,390 buffers without it at 10 ps, against 5,615 in C). G gave
back the setup that D lost: after the threshold upgrade the worst path
read +8.1 ps, and +7.2 ps once the ECO's repairs were routed.

I tried the hold cells after G was chosen. Hold repair then took
4,097 ``HB1xp67``, 839 larger hold cells and 384 buffers, 5,320 in all,
still above the aim, and the layout missed setup by 1.3 ps after the
ECO: the route stage's repair had taken the SLVT share to the ECO's
ceiling of 27.5%, so the threshold upgrade had nothing left to give, and
the hold cells, about three times as slow at SS as at FF, sit on paths
that also end late. It was dropped.

Sign-off's slack and electrical checks on G's layout at 1.6335 GHz
(``signoff run signoff/cooktown_lfs_1633.toml --only slack,electrical
-j 4``) passed, with setup +9.2 ps and hold +6.2 ps (signoff-9: +4.8 and
+9.3 ps).

What went in
------------

G, at both grades: the clock stage's repair rebuilds cones from their own
leaves, every stage repairs hold to 6 ps past the check, and the ECO
upgrades cells on paths under 8 ps. Sign-off's hold check counts 8 ps of
uncertainty and 5% OCV on top of the margin, and 6 ps covers the 4 to
6 ps that a top level's flat timing may lose inside the block. The
layouts of the committed flow equal G's cell for cell.

At 1.6335 GHz both aims are met by our figures: 17,601.5 um2 against
18,512 (-4.9%) and 5,024 hold buffers against 5,175. At 1.485 GHz the
area is 17,385.1 um2 (release 1.2: 18,883) and the hold buffers are
6,000, so the hold-buffer aim stays missed there after changes of seven
kinds (four in release 1.3's first build, the margin, the clock stage's
hold repair left out in H, and the hold cells in I). A margin of 5 ps gave 5,603 at
1.485 GHz without the clock stage's change, still above the aim, and a
lower margin would leave less than the 4 to 6 ps that flat timing at the
top may need. Sign-off's figures for the released flow are in the
release record (run signoff-10).
