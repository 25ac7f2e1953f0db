Release 1.2: the 1.6335 GHz speed grade (release-1.2)
======================================================

Release 1.2 adds a speed grade at 1.6335 GHz, at which the block covers
the worst tiling that level 6.2 allows at 8K120, and keeps the
1.485 GHz grade of the block's locked limits. Both come from one RTL. Run
grade-1 holds the measurement of release 1.1 at the new period, the
attempts and the cuts. This record covers the layouts of both grades,
what they showed, and the sign-off.

Placement and global route
--------------------------

Each grade is synthesized at its own period, and each attempt was judged
at placement before routing. The 1.485 GHz grade was placed from the
same RTL before either was routed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.485 GHz
     - 1.6335 GHz
     - bar
   * - placed setup slack at SS
     - -16.7 ps
     - -7.5 ps
     - 5% of the period (-33.7 and -30.6 ps)
   * - start in the frozen outline
     - 69.4%
     - 69.7%
     - 70%
   * - SLVT after placement
     - 19.5%
     - 25.4%
     - 28%
   * - global route
     - no overflow; 19 gcell edges over the adjusted capacity, with free
       tracks
     - no overflow; 21 gcell edges over, with free tracks
     - no overflow

Layouts
-------

The first layouts (g1485-1, g1633-1) met timing in the router and passed
sign-off's slack at 1.6335 GHz (+6.5 ps setup, +7.5 ps hold), but showed
three faults, each fixed in the flow before the release layouts:

* At 1.485 GHz sign-off read two input-port paths 0.9 ps short
  (``s_smp_tdata[54]`` into the sample skid, six hold buffers behind the
  input buffer), where the router's extraction gave them more than 2 ps.
  The ECO's threshold upgrade now takes paths under 5 ps (review row O15).
* The own skew check read 61.6 ps at SS at 1.485 GHz: band-store bank 1
  was clocked 15 ps ahead of every register. The clock stage now gives an
  SRAM clocked more than 5 ps ahead of the mean up to two more buffers.
  The same check had timed routed layouts on the placement estimate,
  which put a gated branch 14 ps late; it now reads the ECO's extraction.
* With these fixes the check read 79.9 ps: the threshold upgrade had
  swapped the clock buffers of the launch paths to SLVT, since a path's
  pins include its clock path, and twenty load registers came 50 ps
  early. The upgrade now leaves the clock tree alone.

.. code-block:: text

   g1485-1  CHECK clk_skew_slow_ps 61.6 60 FAIL   earliest 279.8 ps at u_band.g_bank[1].u_ram.u_macro/clk
   (fix 1)  CHECK clk_skew_slow_ps 79.9 60 FAIL   earliest 244.4 ps at ...u_load.g_chroma_column[0].cb[15]
   g1485-2  CHECK clk_skew_slow_ps 55.1 60 PASS
   g1633-2  CHECK clk_skew_slow_ps 40.0 60 PASS

The release layouts (g1485-2 and g1633-2) end the ECO at +5.6 ps and
+4.4 ps of setup slack in the router's extraction, with 89 and 6 cells
taken to SLVT, and route with no marker.

Hold buffers by cause
---------------------

``scripts/hold_causes.tcl`` follows each hold buffer to the pins that it
protects, through further hold buffers and up to six levels of logic:

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.1
     - 1.485 GHz
     - 1.6335 GHz
   * - SRAM inputs (direct and through logic)
     - 1,583
     - 3,284
     - 2,341
   * - register data (direct and through logic)
     - 2,480
     - 3,124
     - 2,446
   * - scan links
     - 1,075
     - 1,251
     - 1,216
   * - output ports
     - 9
     - 34
     - 15
   * - several kinds at once
     - 28
     - 70
     - 50
   * - total
     - 5,175
     - 7,763
     - 6,068

No pipeline register was added, so no new short path comes from the
cuts. The rise is mostly at the SRAM inputs: the SRAMs that the tree
clocks early now get delay buffers, and a later SRAM clock asks for more
hold delay at the macro's inputs. That is the price of keeping the skew
within 60 ps, and the layouts still route with no overflow.

Items 13 and 14 at both grades
------------------------------

``make check-stall-broadcast`` times the stall request, the stall fan-out
and the record broadcast on the routed layout with the ECO's extraction;
no path carries an exception, and every lane is reached.

.. list-table::
   :header-rows: 1

   * - path
     - 1.485 GHz setup SS / FF
     - 1.485 GHz hold FF / SS
     - 1.6335 GHz setup SS / FF
     - 1.6335 GHz hold FF / SS
   * - stall (request and fan-out)
     - +28.6 / +317.8 ps
     - +27.2 / +63.6 ps
     - +27.1 / +254.5 ps
     - +21.9 / +62.2 ps
   * - record broadcast
     - +187.2 / +416.0 ps
     - +22.0 / +62.0 ps
     - +101.0 / +342.9 ps
     - +18.9 / +55.1 ps

The stalls run (``make sim-stalls``) gives 35,826 cycles, 1,104 output
blocks and 4,450 stall cycles, with every block equal to the model, at
0.6734 ns and at 0.61218 ns.

Sign-off
--------

Run signoff-5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone with an empty build. Its 1.485 GHz half ran at commit 78f2656 and
ended in SIGNOFF PASS with every own check passing. Its 1.6335 GHz half
stopped at power: sign-off wants the workload at the signed-off period,
and the bench ran at the block's clock. The grade's configuration now
passes the bench ``+period_ns=0.61218`` for the power run (commit
34b5df4, which changes nothing else that either grade builds from), and
the grade's half (``make signoff-grade GRADE=1633``, which is what
``make signoff`` runs for it) then passed in the same clone, in 58
minutes with its own checks. Run signoff-6 repeats the whole command,
both grades in one go, in a clean clone of e3271c9 at eight sign-off
jobs. Both configurations gave SIGNOFF PASS with every own check passing,
in 72 minutes, with the same figures and an unchanged
``runs/signoff.csv``. The final DEF, the routed SPEF and the netlist of
each grade were byte for byte those of signoff-5. Runs release-3 are
``signoff run ... --release`` on each configuration in a clone of the
recorded commit.

.. code-block:: text

   signoff-5  SIGNOFF PASS cooktown_lfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-5  SIGNOFF PASS cooktown_lfs_1633: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   1.485 GHz  setup_slack_ns=0.007912 hold_slack_ns=0.00846 power_mw=169.18 drop/VDD 1.8847 % drop/VSS 1.803 %
   1.6335 GHz setup_slack_ns=0.005484 hold_slack_ns=0.011762 power_mw=183.65 drop/VDD 2.0507 % drop/VSS 1.9243 %
   1.6335 GHz goals: 14 (at most 14.18), 14 (at most 32), 88 (at most 128), 14 (at most 16)
   signoff-6  SIGNOFF PASS cooktown_lfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-6  SIGNOFF PASS cooktown_lfs_1633: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release-3  PASS  record  18 of 18 items passed
   release-3  SIGNOFF PASS cooktown_lfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release-3  PASS  record  18 of 18 items passed (1.6335 GHz)
   release-3  SIGNOFF PASS cooktown_lfs_1633: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Record is not applicable in a run that writes runs/signoff.csv; the
release runs compare against it. The 1.485 GHz release run (clone of
14a51b3, two jobs, 6,833 s) passed with the record. The first 1.6335 GHz
release run, started in the same clone, was ended by a stop of the
machine before its verdict. It was run again in a clean clone of
b31675c: ``make GRADE=1633 all`` built the grade's layout and views from
an empty build, and ``signoff run signoff/cooktown_lfs_1633.toml
--release -j 8`` passed with the record (2,193 s with the build).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.485 GHz
     - 1.6335 GHz
   * - setup slack at SS, sign-off
     - +9.0 ps
     - +7.9 ps
     - +5.5 ps
   * - hold slack at FF, sign-off
     - +11.1 ps
     - +8.5 ps
     - +11.8 ps
   * - clock skew, sign-off / own check at SS
     - 30.1 ps (own)
     - 41.8 / 55.1 ps
     - 35.3 / 40.0 ps
   * - cells after synthesis / placed at the end
     - 87,570 / 112,985
     - 88,157 / 119,003
     - 90,364 / 116,941
   * - SLVT share
     - 25.8%
     - 20.0%
     - 19.0%
   * - power at the workload
     - 169.45 mW
     - 169.18 mW
     - 183.65 mW (estimate 182.7 mW, run grade-1)
   * - IR drop, VDD / VSS
     - 1.89% / 2.00%
     - 1.88% / 1.80%
     - 2.05% / 1.92%
   * - share left to the top, VDD / VSS
     - 0.61% / 0.50%
     - 0.62% / 0.70%
     - 0.45% / 0.58%
   * - workload, cycles per job
     - 14.00
     - 14.00
     - 14.00 (goal 14.18)
   * - coverage, lines / branches
     - 98.9% / 98.8%
     - 98.9% / 98.7%
     - same RTL
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - same RTL

The grade's power came within 1% of the estimate of run grade-1, and the
feed plan of run ir-plan holds at both grades without the denser M5
grid. CI (``.ci/run`` in a clean clone of 738717d, empty HOME) passed in
1,646 s, of which the grade's placement and early sign-off took 295 s.


Not checked
-----------

* The faster grade has a few picoseconds of setup slack at SS; sign-off
  and the router's extraction differ by up to 4 ps on port paths.
* The supply share left to the top level is measured for the feed of the
  integration notes only.
