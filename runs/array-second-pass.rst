Array, second pass: routability of the band
===========================================

The array from synthesis to global routing, with the tile's views written
from the routed tile (``make global-route-array``, 4 threads). The first pass
(:doc:`array-first-pass`) overflowed by 212,696 in global routing. This pass
found three causes, each with its own fix, and reran placement, the tree and
global routing after each.

Tile views
----------

``make abstract-tile`` now writes the Liberty views from ``final.odb`` and its
extracted SPEF, one corner a session, with the clock propagated and no driving
cell on it. The arcs carry the tile's own tree: ``instr_out[5]`` has a
clock-to-output of 378 ps at SS and 225 ps at FF (the views of the placed tile
had 61 ps at FF). The tile's latency from its clock pin is 186 to 235 ps at
SS, 139 to 183 ps at TT and 113 to 154 ps at FF.

Cause 1: the band's buses
-------------------------

The landing registers of the four columns were merged at the middle of the
band, so four 128-bit words ran beside the instruction and block buses. The
merge is now a chain through the column ports from column 0 to column 3
(RTL commit ba7d87f), and the stream ports sit at the band's ends, the input
side under column 0 and the output side under column 3. No cut of the band
carries more than about 390 bus nets.

Cause 2: nets over the tiles
----------------------------

The global router's congestion report put most of the overflow over the
tiles, where the tile's abstract leaves the top only M7. The nets there were
of three kinds.

- Cells of the band that the placer had put in the channels, about 3,300 of
  12,800. Their nets to the band could only cross the tiles.
- Synthesis's six tie cells, one of them on a net of 680 pins that reached
  every tile's position straps and the top row's result inputs.
- Nets between the rows of tiles (the column's scan chains, ``rst_n`` and
  ``scan_en`` of rows 1 to 3) and the buffers that repair put on them, whose
  pins lie over a tile column.

Fixes, in ``flow/scripts/array_global_place.tcl`` and
``array_global_route.tcl``:

- Placement runs without the rows of the channels, which come back after it.
  A placement blockage instead made the placer diverge (GPL-0305) in two
  runs, and routability-driven placement diverged too.
- Every tied tile input gets its own tie cell beside its pin (716 tie cells),
  the top row's result inputs in a strip of four rows above the tiles.
- Before global routing, each load between two levels of the array whose pin
  lies over a tile column gets a buffer in the nearest vertical channel, at
  its own height (613 loads). The router's detours reach only a few microns
  beyond a net's box, never the channel 50 um away, so these nets otherwise
  stayed on M5 over the tiles.
- An obstruction on M7 over each tile during routing. The router planned
  these nets on M7 over the tiles but could not reach M7 from the tile's M5
  pins. The final stage removes the obstruction.

Cause 3: the band's height
--------------------------

The band was sized from its cells at 52% with 2 um of halo, 9.72 um in all,
and its rows use most of M2 for the cells' pins. Its rows are still sized at
52% (8.10 um), and a routing channel without rows now lies between them and
the tiles: first 6.48 um (band 14.58 um), then 9.72 um (band 17.82 um, die
514.51 x 360.72 um), since the first still overflowed beside the FIFOs. The
layer adjustments went from a flat 25% to 35% on M2, 25% on M3 and 10% on M4
to M7.

Global routing probes
---------------------

Overflow after the first routing pass (``-congestion_iterations 0``) or five
rip-up passes, on the database named, with the tool's totals by layer:

=========================================================  ==========  ======  ======  ======  ======  ======
Database and change                                        Passes      M2      M3      M4      M5      Total
=========================================================  ==========  ======  ======  ======  ======  ======
First pass, tree built (array-first-pass)                  0           31,609  51,681  9,247   45,093  138,644
Merge chain, cells pushed out of the channels, no tree     0           16,888  15,546  14,185  19,974  72,643
Routing channel, tie cells, no tree                        0           2,467   15,156  1,892   16,115  36,506
Same, tree built, new layer adjustments and M7 obstruction 5           3,127   14,600  2,397   13,758  34,967
Same, with the channel buffers                             5           7,691   4,439   3,928   1,230   19,397
Routing channel of 9.72 um, tree built, channel buffers    5           936     230     854     338     2,976
=========================================================  ==========  ======  ======  ======  ======  ======

The full routing runs with 50 passes on the second and third databases were
stopped at passes 36 and 42 after about 45 minutes each; the tool does not
print the overflow between passes.

After the channel buffers, the overflow lies in two spots of the band, at x
100 to 200 um and 350 to 450 um, where the input FIFO and sequencer and the
output side's landing buffer and FIFO sit, and spills over row 0. Cells
pushed down from the vertical channels at x 155 and 403 um add to them, and
the output side (about 330 um2 of cells) pushed column 3's launch and landing
registers 100 um west of their column.

A taller routing channel, 9.72 um in place of 6.48 um, gives those spots the
tracks: five rip-up passes then left 2,976 (last row of the table), and the
stage's own run (``make global-route-array``, 50 passes allowed) ended at pass
22 without overflow. The tool's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1030812        198681           19.27%             0 /  0 /  0
    M3             1450329        197441           13.61%             0 /  0 /  0
    M4             1237600        263140           21.26%             0 /  0 /  0
    M5             1233281        195429           15.85%             0 /  0 /  0
    M6              931151        144242           15.49%             0 /  0 /  0
    M7              847736         43752            5.16%             0 /  0 /  0
    Total          6730909       1042685           15.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 651400 um

On the global routes, before repair, setup read -2,373.7 ps and hold
-845.1 ps at the stage's own report. A separate session on the same routes
(``estimate_parasitics -global_routing``) gave the paths behind them:

- Setup, SS: ``u_stream_in.read_pointer[1]`` to column 3's
  ``block_chain[51]``, -2,373.7 ps. The launch clock arrives at 834.8 ps,
  against 474 ps for the band's mean on placement parasitics, and two cells
  take 1,204 ps (an OA211x2 driving 1.7 fF) and 1,539 ps (a BUFx3 driving
  30 fF), which only a very resistive route explains.
- Hold, FF: ``u_sequencer.literal_cycle`` to column 0's ``block_chain[22]``,
  -731.7 ps, with the capture clock at 1,352 ps.

So the global routes give both the band's clock tree and the long data nets
far more resistance than the placement estimate did (the tree was balanced
with M5's resistance). The stage's repair at global route started from
-995 ps of setup on 957 endpoints and had not converged after 120 passes; it
was stopped.

A probe on the same tree database with ``global_route -resistance_aware
-critical_nets_percentage 10`` (and the stage's other settings) also ended
without overflow, at 590,192 um of wire, and read before any repair::

    worst slack max -346.03
    worst slack min -64.23

The worst setup path is now a scan output in functional mode: chain 5 from
the tile in column 0, row 3, through a channel buffer to ``scan_out[5]``
(625 ps budget), which repair can buffer. The stage now routes with these two
options. The next pass runs the stage whole, then detailed routing.

Three placements meant to thin these spots failed, and none is kept:

- Rows of the channels taken out for placement, target density 50%, 55% and
  62%, with and without timing: the placer diverged each time (GPL-0305).
- The channels filled with 52,804 fixed filler and decap cells for
  placement: the placer's overflow rose and legalization failed (DPL-0036).
- Column 3's port cells moved back under their column after placement (1,659
  cells of the four ports): five rip-up passes left 157,075 overflow, eight
  times the unmoved placement's.

Clock tree
----------

``flow/scripts/array_cts.tcl`` keeps the hand-placed trunk to the 16 tile
pins. The band's tree changed in three steps, each read from the arrivals of
every band flop at SS on placement parasitics:

================================================================  ==============  ==============  =====================
Band tree                                                         Band flops      Max             Setup, hold after
                                                                  (mean, ps)      (ps)            repair (ps)
================================================================  ==============  ==============  =====================
Gates on a tap of their own, each with its own tree               476             570             -82.6, +9.4
Gates split to 16 flops, one tree, no leaf buffers (bbox square)  482             588             -86.0, +9.4
Split gates, leaf buffers for free flops, west strip on its own   474             571             -39.7, +5.6
================================================================  ==============  ==============  =====================

With a gate on a tap of its own the gate's clock pin came about 200 ps
before its flops, and enables from ``m_axis_tready`` missed the gating check
by up to 90 ps. After the split, the gated and free flops stand at 321 and
319 ps from the tap and the west strip at 311 ps, and a delay chain of nine
buffers brings the band's mean to 474 ps. The chain stops there, 60 ps short
of the tiles' 533 ps, because about 140 flops on a few gates reach 571 ps and
the next buffer would take them over 590 ps.

Not reached in this pass: detailed routing, the top's GDS and its sign-off
run.
