Hand-off model at 1.6335 GHz (handoff-1)
=========================================

Run signoff-7 (commit a4afe6e) passed sign-off on both grades, but at
1.6335 GHz ``make check-handoff`` failed one comparison: the slow
timing model read ``s_axil_wready`` with 215.10 ps of setup slack where
the block's netlist and extraction, under the same handed-off
constraints, read 225.80 ps. The model was 10.70 ps more pessimistic
against the check's 5 ps allowance; every other port lay within 2.4 ps.
This run found where the difference arises and removed its cause.

Probe
-----

``make model-probe`` (``scripts/model_probe.tcl``) times the final
database at one corner in one session, with the extraction and the model
constraints that the views stage wrote and the late derates set to 1,
reads the port's arrival at pin loads of 0, 5, 10 and 40 fF, writes the
model in the same session, and reads the model's rise arcs to the port at
zero clock slew and the same loads. It fails when a file, a timed path,
the port or its arcs are missing (seen with a missing views folder).

On signoff-7's 1.6335 GHz layout:

.. code-block:: text

   PROBE s_axil_wready load 0.00 fF (total 0.22): netlist 582.46, model 592.37, excess +9.91 ps
   PROBE s_axil_wready load 5.00 fF (total 5.22): netlist 600.37, model 610.19, excess +9.81 ps
   PROBE s_axil_wready load 10.00 fF (total 10.22): netlist 616.94, model 626.65, excess +9.71 ps
   PROBE s_axil_wready load 40.00 fF (total 40.22): netlist 714.61, model 724.47, excess +9.86 ps
   PROBE s_axil_wready 2 rise arcs, worst excess +9.91 ps

``s_axil_arready``, from the same registers and clock leaf, read +0.45
ps. The excess is the same at every load, so it is not the load table's
interpolation; the model's clock-slew rows rise by 11.82 ps per 40 ps,
as the netlist's clock latency does, so it is not the slew axis either.
The model's tables are the same with and without the late derates, and
the top applies the 5% derate to the whole arc: 9.9 ps becomes the 10.7
ps that the check saw.

The worst path runs from the AXI4-Lite reset synchroniser's last flop
through an OR2 and an inverter into ``remap17891`` (AND3x1), then into
pin B of ``remap30683`` (AND2x2) and the port buffer. Placement repair
made that pair from the synthesized AND3 ``_103796_``: pin A of the AND2
takes the same signal as pin B of the AND3, so the AND2 adds nothing to
the function and gives the same signal two paths to the port. Each probe
below changes one thing with ``PROBE_EDIT`` (worst excess):

.. list-table::
   :header-rows: 1

   * - edit
     - worst excess
   * - none
     - +9.91 ps
   * - port buffer BUFx3 in place of BUFx2
     - +9.85 ps
   * - start flop SDFHx4 in place of SDFHx1
     - +9.91 ps
   * - inverter INVx3 in place of INVx1
     - +9.91 ps
   * - AND3x4 in place of AND3x1
     - +10.57 ps
   * - AND2x4 in place of AND2x2
     - +10.23 ps
   * - the AND3's arcs disabled
     - +8.85 ps
   * - the AND2's arc from the shared pin A disabled
     - +4.47 ps
   * - ``scan_en`` free of its case analysis
     - +9.91 ps

No cell size on the path removes it; the AND2's second path from the
shared signal carries about half. The model writer is the layout tool's;
its workings are not visible, so the fix keeps the port's gate from
being rebuilt.

The open timer's ``write_timing_model`` was tried on the same netlist
and extraction as a stand-in. Its model has no clock-slew axis, and the
hand-off check read it up to 32.4 ps off the netlist (``s_axil_wvalid``)
and 13.7 ps on ``s_axil_wready``, so it was not taken.

Fix
---

Trial 1 kept each AXI4-Lite output's driving gate from the repairs once
global placement had run. The timing-driven placer had already rebuilt
``s_axil_wready``'s gate by then, and the check read 10.89 ps at 1.6335
GHz again.

Trial 2, committed as bee3502 (design review O22), keeps the 41 gates
that drive AXI4-Lite outputs (32 INVx1, 3 AND3x1, 2 NOR2x1, 4 BUFx2)
from before global placement, and frees them only while the ports get
their buffers. On its layouts, from signoff-7's synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.485 GHz
     - 1.6335 GHz
   * - ``make check-handoff``
     - pass
     - pass
   * - worst setup difference, model against netlist (slow)
     - 2.61 ps
     - 2.41 ps
   * - worst hold difference, func / shift (fast)
     - 2.25 / 4.50 ps
     - 1.64 / 4.92 ps (``s_smp_tvalid``)
   * - probe, ``s_axil_wready`` / ``s_axil_arready``
     -
     - +0.44 / +0.44 ps
   * - sign-off, ``--only`` checks
     - power, slack: power_mw 160.42, setup +11.6 ps, hold +9.4 ps
     - slack, electrical: setup +6.2 ps, hold +11.5 ps, electrical pass
   * - hold buffers (``scripts/hold_causes.tcl``)
     - 9,499 (SRAM inputs 5,423)
     - 5,632 (SRAM inputs 1,581)

The shift-mode hold difference at ``s_smp_tvalid`` (4.92 ps) was 4.58
ps in signoff-7 and stays close to the allowance: it is a weakness of
the check's margin, not a new fault.

The changed placement moved the clock tree's leaves at 1.485 GHz, and
the band-store banks were fed later (288 to 333 ps against a target of
281 ps), so SRAM-input hold buffers rose. A trial that let each SRAM's
feed buffer sit midway to, or beside, the driver of its feed net, as
well as at the SRAM's pin, chose the pin for all 14 SRAMs and changed
nothing; it was dropped. Sign-off's power at 1.485 GHz did not rise with
the hold buffers (160.42 against 160.77 mW).

Run signoff-8 (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in
a clean clone of bee3502) gave SIGNOFF PASS at 1.485 GHz with 28 checks
(setup +11.6 ps, hold +9.4 ps, power_mw 160.42), but the own skew check
read 72.1 ps at FF against 60 ps: the latest clock pin was band-store
bank 1's, at 223.9 ps against the earliest register's 151.7 ps. The run
was stopped before the 1.6335 GHz grade.

SRAM feeds and handed-off constraints
-------------------------------------

The SRAM feed search looked only along the nearest register leaf's
parent and three levels above it. In trial 2's placement those lines
reached the banks late, and the search hung six SRAMs on one net.
Limiting a net to two SRAM feeds alone (trial 3) fed banks 2 to 5 at 326
to 340 ps instead, and the skew read 74.9 ps at SS. Trial 4 adds the
outputs of the twelve clock buffers nearest each SRAM's pin that reach
the clock port through buffers alone, with the limit of two (design
review O23). Every SRAM then lay within 9 ps of its target (279.9 to
289.7 ps against 281.2 ps at 1.485 GHz, on placement wires):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.485 GHz
     - 1.6335 GHz
   * - own skew check, SS / FF
     - 47.8 / 29.7 ps
     - 42.1 / 34.1 ps
   * - setup, hold after the ECO (layout tool)
     - +14.5 ps, +11.0 ps
     - +7.4 ps, +10.0 ps
   * - hold buffers
     - 6,515 (SRAM inputs 1,985)
     - not counted in the trial
   * - hand-off model, setup / hold difference
     - 2.62 / 3.78 ps
     - 2.32 / 4.59 ps

At 1.6335 GHz the hand-off check then failed on the port budgets of the
fast corner: 0.2745 ps against its 0.001 ps (``scan_out[9]``, 161.0715
against 160.7970). The handed-off constraints fold the clock arrival of
the register nearest the domain's mean into each port delay, and two
registers lay 0.0009 ps from the mean there: the layout database's
session chose ``u_cdef.u_dir.cost[2][24]``, and the check's session on
the handed-off netlist and extraction chose ``u_chroma.g_row[2].held[139]``,
whose early arrival differs by 0.27 ps. The constraints of each mode at
each corner are now written in a session of their own on the handed-off
netlist and extraction, loaded as a top level loads them (design review
O24); on trial 4's 1.6335 GHz layout the check then passed with every
budget difference at 0.0000 ps. Run signoff-9 gives the release's
figures.
