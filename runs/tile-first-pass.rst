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

The fix for the shift hold misses is to repair hold in the ``shift`` mode too
(its SDC beside the ``func`` one in the stages after the tree), since the
shift ports carry the chain paths' hold risk at a 0 ps budget. The next run
starts again from the tree.
