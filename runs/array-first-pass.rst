Array, first pass to global routing
===================================

The array from its placed database (run trial-rf6) through our clock tree
stage and into global routing (``make cts-array``, ``make global-route-array``,
with the tile views of the placed tile). The run stopped at global routing.

Clock tree
----------

The stock tree builder missed the plan. The tile clock pins were clocked at
349 to 400 ps, 51 ps apart, and insertion to the flops was 770 ps at SS. Our
stage (``flow/scripts/array_cts.tcl``) therefore places an H-tree of 30
BUFx12f buffers in the channels from the south clock pin to the 16 tile pins,
hangs the band's flops and clock gates on taps behind the trunk's port buffer,
and delays the band by a chain of 8 buffers to the tiles' mean flop arrival
(12 more for ``lite_clk``). The SRAM's clock pin joins the register tree after
the build.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Stock tree
     - Trunk and band taps
   * - spread of the tile clock pins
     - 51 ps
     - 2.4 ps
   * - insertion, root to any flop, SS
     - 770 ps
     - 578 ps
   * - insertion at TT and FF
     -
     - 476 and 423 ps
   * - setup WNS and TNS at SS after repair
     -
     - -19.5 ps, -118 ps (clock-gate enables)
   * - hold WNS and TNS at FF after repair
     -
     - -20.2 ps, -102 ps (scan inputs), 176 hold buffers

The insertion script (``flow/scripts/array_insertion.tcl``) was seen to fail on
a bad input: with the unbuffered views of the placed tile it read 1,772 ps and
exited 1.

Tile views. ``flow/scripts/tile_abstract.tcl`` writes the tile's Liberty with
an ideal clock, so its arcs leave out the tile's own 198 to 271 ps of tree.
With those views the top read hold at -159 ps (SS) and -100 ps (FF) on the
column landing registers, 50 ns of hold TNS. Views written with a propagated
clock from the tile's tree database move the tile's FF clock-to-output from 61
to 242 ps after its clock pin, and the figures above used such trial views.
The view script must write propagated views before the next pass.

Global routing
--------------

Global routing on M2 to M7 did not converge. The first pass left 212,696
overflow (tool report, ``build/sce_array/logs/global_route_probe.log``)::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M2      1032567    203613   19.72%      70008
    M3      1239474    195700   15.79%      54076
    M4       942134    164122   17.42%      40061
    M5       934885    153811   16.45%      31224
    M6       621418     82940   13.35%      16845
    M7       590517      7984    1.35%        482

The run was stopped at extra iteration 23 of 50. The congestion report
(``congestion_probe.rpt``) puts most of the overflow over the tiles, where the
tile abstract blocks M1 to M6 and the top has no horizontal signal layer left
(M7 runs vertically, M8 and M9 carry power), and in the channels. The band's
column ports and the output merge have nets that cross over row 0.

Diagnosis. The control band is 9.72 um high, sized from its cells at 52% as
the specification asks. The instruction word (121 bits to four columns), the
block words (132 bits to four columns) and the four result chains (129 bits
each) all run east and west inside it, over 1,500 horizontal nets at the
middle of the band, while 9.72 um of M2, M4 and M6 gives roughly 600
horizontal tracks (our estimate from the layer pitches, not a tool figure).
The band cannot carry its buses at this height. The next pass must
give the band the tracks that its buses need (a taller band whose cells then
start below 52%, which needs a decision against the specification's starting
figure), or move the column launch registers so that the buses cross the band
once, and must open the tile abstract above its own routing where the top can
use it.

Not reached in this run: detailed routing, DRC, the top's GDS, IR drop, the
whole sign-off run and flat timing. The tile's routed GDS existed (tile first
pass), so the array's GDS stage would merge it.
