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

Run 2, with the fix, left 6 ``result_in`` to ``result_out`` paths short of hold
by up to 7 ps after routing. Placement estimates gave those long nets about
twice their extracted capacitance (11.2 fF against 5.7 fF), so they were about
15 ps faster once routed. The ECO round's incremental route did not finish
(DRT-1231 with 120 buffers, about 270 M2 spacing markers with 11), so we
stopped it and gave the chain and scan inputs 20 ps of extra hold margin at
global route instead (``flow/scripts/tile_global_route.tcl``).

Run 3 (``make -o build/sce_tile/placed.odb gds-tile``, then the whole sign-off
run) came out clean. The ECO round ran as a no-op, so its repair-and-reroute
path has not yet finished on this design.

.. list-table:: Figures of run 3
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS / FF
     - +145.1 / +440.4 ps
     - 0
   * - hold slack, func, SS / FF
     - +22.5 / +6.0 ps
     - 0
   * - hold slack, shift, SS / FF
     - +22.5 / +6.2 ps
     - 0
   * - clock latency and skew (sign-off's figures at SS)
     - 233 ps, 38.1 ps
     - 350 ps, 80 ps
   * - our clock script, max / min / skew at SS, TT, FF
     - 261.5 / 224.4 / 37.1, 199.0 / 162.9 / 36.1, 165.1 / 129.1 / 35.9 ps
     - 350 ps, 80 ps
   * - IR drop, power on ``case=aes128`` at TT
     - 0.22%, 6.49 mW
     - 1%
   * - router violations, deck DRC beyond stock markers
     - 0, 0
     - 0
   * - cells placed, cell area, utilization
     - 40,017, 5,205 um2, 60.7%
     -

Verdict of run 3: SIGNOFF FAIL, only because the pending list still held the
shift hold row, under which nothing failed any more (the command fails a stale
row). With that row removed, the one open item is ``record``: the figures
have not yet been written to ``runs/signoff.csv`` with ``--record``.

The clock script (``make clock-latency-tile``) was seen to fail with limits of
1 ps (two FAIL lines, exit 1).

Left for the next pass: about 5,300 hold buffers (4,419 at the tree, 899 at
global route) take utilization from 54% to 60.7%. They come from scan paths
across about 36 ps of skew with the 5% derates, and from the chain registers,
which sit on an ungated branch about 45 ps after the mean at FF. An earlier
branch for the chain registers would save buffers. Hold at FF is +6.0 ps,
about the margin that a block is expected to lose in flat timing at the top.

Run 4: the record
-----------------

The same database, with the ``sce_tile:record`` row taken off the pending list
and the whole configuration run with ``--record`` (``signoff run
signoff/sce_tile.toml --record -j 4``). The figures went into
``runs/signoff.csv``, and the verdict was::

    SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
    figures: synth_cells=34110 die_area_um2=9048.3 core_area_um2=8634.3 cell_area_um2=5204.8
      wire_length_um=2.2111e+05 power_mw=6.4881 period_ns=1.25 setup_slack_ns=0.14514
      hold_slack_ns=0.00597 timed_endpoints=17630

The tile is signed off on this database (RTL of commit b1ea21b; the tile RTL
has not changed since).

