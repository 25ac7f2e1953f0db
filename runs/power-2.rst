Power recovery attempts for release 1.3 (power-2)
=================================================

Each attempt started from release 1.2's placement (the place stage is
unchanged) and ran the clock, route and ECO stages at the grade's clock,
eight threads. Each was judged before sign-off by the layout tool's
estimate on the workload's port dump (``make power-estimate``; clock
tree, gates and register clock pins agree with sign-off, data and logic
read high because the SRAMs' read data move at random there) and, where
it led, by sign-off's own power and slack checks (``signoff run ...
--only power,slack``) on the routed layout. Release 1.2's estimates on
the same terms are 96.02 mW at 1.485 GHz and 105.92 mW at 1.6335 GHz.

.. list-table:: Attempts that reached sign-off's power check
   :header-rows: 1

   * - attempt
     - change on top of the one before
     - cell power, 1.485 GHz
     - cell power, 1.6335 GHz
     - setup
   * - release 1.2 (run signoff-6)
     -
     - 76.33 mW
     - 85.15 mW
     - +7.9 / +5.5 ps
   * - power-2a
     - gated-branch roots take the smallest buffer within 45 ps of slew;
       SRAMs clocked between the earliest register and the mean; repair
       gives spare slack back
     - 72.04 mW (-5.6%)
     - 79.07 mW (-7.1%)
     - router +1.0 / +8.5 ps
   * - power-2b
     - the tree builder and repairs price power on the workload (1% of
       power as 1% of area); roots may not lead their registers by more
       than 3 ps
     - 69.83 mW (-8.5%)
     - 78.54 mW (-7.8%)
     - router +13.0 / +1.1 ps
   * - power-2c
     - gate copies for 64 registers; SRAM feed chosen among four levels
       and four sizes; power priced at 5% of area
     - 65.72 mW (-13.9%)
     - not signed off: router -18.9 ps
     - sign-off +9.8 ps, hold +12.0 ps at 1.485 GHz
   * - power-2d
     - at 1.6335 GHz, power priced at 2% of area
     -
     - 74.45 mW (-12.6%)
     - sign-off -8.8 ps on input ports, router -0.4 ps
   * - power-2e
     - constraints read again on routed wires (port budgets); repair aims
       5 ps past the target; power priced at 2% at both grades
     - 66.95 mW (-12.3%)
     - 74.45 mW (-12.6%)
     - sign-off +9.4 / +2.3 ps; hold +12.1 / +9.7 ps

power-2d showed why the faster grade's sign-off read its input ports
8 ps worse than our router: the route and ECO stages read the
constraints before the routed parasitics, and the port budgets count
from the registers' mean clock arrival at reading time. Read again on
the routed wires, the same layout reads -9.6 ps in our timer against
sign-off's -8.8 ps. power-2e then failed sign-off's electrical check at
1.485 GHz alone: placement's setup repair had taken out the port buffer
of ``s_smp_tvalid``. The settings now keep port buffers, and the ECO
stage puts one back on an input that reaches logic directly; this is
the released flow (run release-1.3).

Tried and dropped, on the estimate (1.485 GHz unless named):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - leaf clusters of 32 registers (``-sink_clustering_size``), with and
       without the power price
     - clock tree 16.7 and 17.2 mW against 15.0 mW at the default; dropped
   * - trees on the root nets only, gates driving their registers
       directly
     - the tree builder left 43.7 ps of skew and a 258 ps slew on one gate's
       registers; stopped at the tree
   * - placement also priced on the workload
     - 91.3 mW against 89.1 mW for power-2b; dropped
   * - power recovery in the ECO (``repair_timing -recover_power``)
     - changed no cell
   * - power priced only while the tree is built
     - -13.3 ps after the ECO at 1.6335 GHz; dropped
   * - SLVT recovery down to 27% instead of 26% in the ECO
     - the same -0.4 ps at 1.6335 GHz; dropped
   * - power priced without giving spare slack back
     - -2.9 ps after the ECO at 1.6335 GHz; dropped

Run names of the trials are those of this record; the layouts were not
kept.
