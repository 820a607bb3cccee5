Tile, first pass to GDS and sign-off
====================================

The tile from its placed database (run trial-rf6) through our clock tree,
routing, ECO, fill and GDS stages (``make cts-tile`` to ``make gds-tile``), and
the whole sign-off run on the result (``signoff run signoff/sce_tile.toml
--out build/signoff-tile -j 8``, run 1).

Verdict of run 1: SIGNOFF FAIL. Every check passed or had nothing to judge
except two.

* ``slack``: hold in the ``shift`` mode, at every corner. The worst was
  -15.6 ps at FF (``result_in[120]`` to its chain register, 250 of 8,425
  endpoints). In ``shift`` the locked port budget has no minimum input delay
  (0 ps against the mean clock arrival), while ``func`` gives the chain inputs
  20 ps, and the stages repaired hold in ``func`` only.
* ``record``: ``runs/signoff.csv`` had no row yet.

.. list-table:: Figures of run 1
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS / TT / FF
     - +145.7 / +389.6 / +435.5 ps
     - 0
   * - hold slack, func, SS / TT / FF
     - +17.5 / +12.2 / +3.7 ps
     - 0
   * - hold slack, shift, SS / TT / FF
     - -1.0 / -6.1 / -15.6 ps
     - 0
   * - clock latency (signoff's mean arrival at SS) and skew
     - 234 ps, 36.8 ps
     - 350 ps, 80 ps
   * - port register skew about the mean, worst corner
     - 22.4 ps
     - 62.5 ps
   * - clock slew at TT
     - 23.1 ps
     - 60 ps
   * - IR drop, VDD and VSS
     - 0.22%, 0.19%
     - 1%
   * - power on ``case=aes128`` at TT
     - 6.42 mW
     -
   * - router violations, DRC markers beyond stock, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0
   * - cells placed (with fill and taps), cell area, utilization
     - 38,743, 5,112 um2, 59.6%
     -
   * - equivalence, final against synthesized netlist
     - 4,183 of 4,183 registers proved
     -
   * - gate simulation, all six tile cases
     - pass on both netlists from four starts
     -

Run 1 was made with the stages as they stood before the fix below, which the
repository now holds.

Fix. After the tree and again in the ECO round, the stages set the chain and
scan inputs' minimum input delay to 0 ps from the mean clock arrival (the
``shift`` budget) before hold repair, so hold is repaired against the tighter
of the two modes (``flow/scripts/tile_cts.tcl``, ``flow/scripts/tile_eco.tcl``).

Run 2, with the fix, went through the tree and detailed routing again
(routing ended with 0 violations) and was still in its ECO round, routing the
hold buffers, when this session ended. Its GDS and sign-off run were not made,
so the figures above are run 1's, and the pending list keeps the shift hold
row until a run shows it met.
