Array, third pass: repair on the global routes and detailed routing
===================================================================

The array from its clock tree to detailed routing, on the tree database of
:doc:`array-second-pass` (``make global-route-array THREADS=4``, then
detailed routing on 8 threads). Figures are at SS for setup and FF for hold,
with the stage's own reports, unless a line says otherwise. Clock arrivals
are at SS without derates, on the global routes.

Repair stopped in the routing session
-------------------------------------

The stage of the second pass routed with ``-resistance_aware
-critical_nets_percentage 10`` and then repaired in the same session. Its
first whole run stopped in ``repair_design``::

    [ERROR GRT-0183] Net net2346: heap underflow during 3D maze routing.

Repair reroutes each net it changes, and with resistance-aware routing on,
the 3D maze router found no path for some nets. ``net2346`` runs from a
buffer in the west strip to two clock gates' enables in the band; in later
runs the first failing nets were ``result_out[1616]`` and ``[1617]``, from
the south pins of the tile in column 3, row 0, to the landing registers. Two
probes on the same database failed the same way: resistance-aware routing
without ``-critical_nets_percentage``, and with the tree's non-default rules
taken off.

The stage is now two stages. ``array_guides.tcl`` routes, resistance-aware,
and saves the database with its guides. ``array_global_route.tcl`` opens it
in a new session, reads the guides back with ``estimate_parasitics
-global_routing`` (a probe on the tile gave 140.5 ps from the guides against
187.9 ps from placement, so the guides are read), and repairs. Its
incremental reroutes ignore resistance.

Channel buffers on the clock
----------------------------

A probe that timed every band flop's clock on the global routes found 32
flops between 575 and 603 ps, each behind a channel buffer: the buffers of
the second pass went on every net whose load lay over a tile column more
than 20 um from its driver, and most of the tree's nets have the signal type
SIGNAL in the database. They included the clocks of lite_clk registers
(``key[64]`` to ``key[68]`` and others) and the enables of band clock gates
driven from the west strip.

Channel buffers now skip any net whose driver is in the clock network
(``sta::is_clock``), and a load in the band gets one only if its driver sits
between the rows of tiles. The count fell from 591 to 200.

=============================================  ======  ======  ======  ======  ======  ======
Probe on the tree database                     Setup   Hold    Band    Band    Band    Tile
                                               (ps)    (ps)    min     mean    max     pins
=============================================  ======  ======  ======  ======  ======  ======
Resistance-aware, channel buffers on clocks    -346.0  -64.2   396.3   457.4   649.7   271.7
Same, tree's non-default rules off             -347.0  -24.5   396.2   454.6   603.0   274.0
Clocks left alone, non-default rules off       -183.8  -3.5    395.8   453.0   520.9   271.4
Clocks left alone, as the stage runs           -163.8  -2.2    ..      ..      ..      ..
=============================================  ======  ======  ======  ======  ======  ======

Setup and hold are before repair, and .. marks a figure not measured. Band
figures are band flops' clock pins; tile pins are the mean over the 16
tiles' clock pins, to which the tile's own latency adds. A probe without resistance-aware routing, clocks left
alone, put 79 band flops between 925 and 1,050 ps.

Long wires and the scan outputs
-------------------------------

After repair, only functional-mode scan outputs failed setup: chain 16 at
-163.2 ps, from the tile in column 3, row 3 to ``scan_out[16]`` on the south
edge, 300 um down a channel. One buffer drove the whole wire and took
382 ps. The guides stage now runs ``repair_design -max_wire_length 80``
before routing (1,649 buffers on 1,345 nets), so that the repeaters are
routed resistance-aware.

=========================================================  =========  ========  =========
Run of the two stages                                      Setup      TNS       Hold
                                                           (ps)       (ps)      (ps)
=========================================================  =========  ========  =========
Guides, before repair                                      -287.0     ..        -2.7
After repair (kept)                                        -101.0     -954.3    +10.0
Same, with the whole array routed again after repair       -225.8     -1,691.3  +4.3
Repeaters every 40 um on the scan outputs, before repair   -548.3     ..        -3.1
=========================================================  =========  ========  =========

Every failing endpoint of the kept run is a scan output in functional mode,
where the SDC gives scan ports the status budget of 625 ps. On
``scan_out[10]`` the tile's clock-to-output is 392 ps, and the wire down the
channel takes 482 ps in six stages: the repair's incremental reroute put the
segment that it resized on M2 and M3, where 95 um read 194 ps.

- Routing the whole array again after repair, resistance-aware, moved the
  other nets too and lost 125 ps.
- A repeater every 40 um on each scan output (275 repeaters) made 21 stages
  of about 42 ps each.

Neither is kept. The scan outputs in functional mode stay open, with three
ways out for the next pass: the chains could end in row 0 rather than row 3,
the scan pins could move to the north edge, or the functional mode could
give scan outputs a budget of their own (they carry no functional data).
Each changes the pins, the scan stitching or the SDC, and so reruns the
array from synthesis or placement.

The guides and repair stages are repeatable: a second run of both gave a
database identical byte for byte.

Detailed routing
----------------

``array_detail_route.tcl`` on 8 threads, on the kept global routes:

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          43,965      14 min
1          32,317      18 min
2          30,288      19 min
=========  ==========  ============

Most violations are shorts and end-of-line keep-outs on M2 to M4.
3          24,367      32 min
4          22,270      about 30 min
5          21,141      about 35 min
=========  ==========  ============

The run was a trial on a copy of the kept database, outside the Makefile's
stages, and we stopped it after iteration 5. The router's report after that
iteration (``-drc_report_iter_step 5``) puts 21,095 of the 21,141
violations in the band's rows and 46 in the west strip. By layer they are
6,685 on M2, 4,221 on M3, 6,537 on M4 and 1,176 on M5, the rest on M6, M7
and vias. Along the band, in 25 um stretches:

=============  ==========
x (um)         Violations
=============  ==========
75-100         1,183
125-150        6,084
150-175        2,966
250-275        2,523
275-300        623
325-350        887
375-400        3,519
400-425        2,820
others         490
=============  ==========

The band's density
------------------

Cell area over row area in 25 um stretches of the band's rows, west to
east, read from the databases:

=======================================  ======  ======================================
Database                                 Band    Densest stretches
=======================================  ======  ======================================
Global placement (second pass's script)  45%     73% at x 125-150, 81% at x 375-400
After the tree and repair at global      61%     87-88% at x 25-50 and 125-150, 92% at
route (the routed trial)                         x 375-400
Probe: placement again inside fences     45%     63% at x 75-100, no stretch above it
=======================================  ======  ======================================

The densest stretches sit under the vertical channels at x 148 and 403 um,
where the cells that the placer put in the channels (2,628) were moved down
into the band's top rows, and they are where the router's violations are.

Three ways of spreading them were tried at placement:

- Cell padding of two sites in detailed placement: the densest stretches
  went from 73% and 81% to 70% and 74%.
- The channels' rows taken out after placement and the placer run again in
  incremental mode: it started from the core's centre and diverged, as the
  full placements without those rows did before.
- A second placement with two fences, one over the band's rows and one over
  the west strip, each cell in the fence where the first placement left it:
  it converged in 72 s, and only 273 cells remained in the channels. Placed
  with every cell in one fence over both areas, it had put most cells
  outside the band, since the placer holds a fence's cells to its bounding
  box. With the fences kept through detailed placement, the buffers that
  timing-driven placement had added joined no fence and could not be
  legalized (DPL-0036), so the fences come off after placement.

``array_global_place.tcl`` placed twice, the second time in the fences
(commit 724a3c9), and the stages ran on from there. The band then stayed at
63% or less in every stretch after detailed placement, but the tree stage
failed:

- The band's flops came to 333 ps on average against the tiles' 536 ps, and
  the west strip's to 607 ps, so the band's delay chain added nothing (its
  latest flop was already at 626 ps).
- Hold read -252 ps before repair, and repair added 13,757 hold buffers.
- Detailed placement then failed on 243 cells (DPL-0036).

A probe of the tree stage on that placement put the west strip's 88 flops
at 345 to 626 ps, 64 of them (``blocks_in`` and ``blocks_out``) at 613 to
616 ps behind four clock gates at x 22 um, y 31 um; in the kept placement
the same gates sit at y 84 to 87 um. We have not found why the tree script
balances this placement so badly. The
fences are out of the flow again (commit 1e41533), and placing in fences
stays the candidate fix for the band's routing once the tree handles it.

Tile views
----------

The tile's Liberty views now carry the tile's derates on their setup and
hold arcs, as tables over data and clock slew, and each output has an early
arc beside its late one (``flow/scripts/tile_view_derate.tcl``, sourced by
``tile_abstract.tcl``). ``write_timing_model`` leaves derates out, and the
array derates only delay arcs, so the earlier views were optimistic on every
tile input. On a stand-in top (an array netlist and SPEF written from a
placed array database), the worst difference between timing on the views
and flat timing, over 124 groups of tile pins, setup / hold. The first two
columns are with pessimism removal on, as the script then ran.

======  ======================  ======================  ======================
Corner  Earlier views (ps)      New views (ps)          New views, no
                                                        pessimism removal (ps)
======  ======================  ======================  ======================
SS      -104.4 / +52.1          +30.2 / -2.9            -1.9 / -2.9
TT      -80.0 / +31.9           +19.0 / -1.9            -1.8 / -1.9
FF      -61.2 / -18.9           +8.7 / -1.6             -1.6 / -1.6
======  ======================  ======================  ======================

With pessimism removal on, the flat slack at a pin takes the credit of
whichever launch dominates there, and in the flat view that credit reaches
inside the tiles, where the views have no common clock path. Both views
share the array's clock path, so ``flat_timing.tcl`` now compares them with
pessimism removal off (commit aebd84c). These figures come from the views'
trial folder, not from ``make flat-timing``, which has no routed array to
read yet.

The array's port paths still differ by up to 23 ps, because the SDC's
reference register for the port budgets is the one nearest the mean clock
arrival, which in the flat view counts the tiles' flops and on the views
counts only the band's.

Rerun on the new views
----------------------

With the fences out again and the tile's new views, the array ran from
placement to global routing once more (``make global-route-array
THREADS=4``, commit 1e41533):

=========================================  ============================================
Stage                                      Result
=========================================  ============================================
Tree, placement parasitics                 band flops 490.5 ps on average, 579.2 ps at
                                           most; tile flops 535.9 ps; 7,306 hold
                                           buffers; setup -33.3 ps, hold +7.5 ps after
                                           repair
Guides, before repair                      setup -286.1 ps, hold -0.8 ps; 208 channel
                                           buffers, 1,651 repeaters
Global routes, after repair                setup -89.1 ps at SS (TNS -741.4 ps), hold
                                           +9.5 ps at FF; at FF setup +38.8 ps
=========================================  ============================================

Again every failing setup endpoint is a functional-mode scan output, and
the band is packed as before: 88% at x 25-50 um and 91% at x 125-150 and
375-400 um. Detailed routing was not run on this database.

Fences again, with the strip's chain fixed
------------------------------------------

The tree of the fenced placement went wrong in one place: the west strip
started early, and the script's delay chain for the strip put its buffer at
the band's tap, in the middle of the south edge, while the strip net's
driver stood in the strip. The chain's one buffer drew two wires across
235 um of band (154 and 155 ps). The chain now stands beside the strip
net's driver (``array_cts.tcl``). The kept placement never needs the chain,
so its tree does not change.

With the fences and the fixed chain, from placement to global routing
(``make global-route-array THREADS=4``; the fences and a wider legalizer
reach, ``-max_displacement {100 20}``, were in the scripts for this run
only):

=========================================  ============================================
Stage                                      Result
=========================================  ============================================
Tree, placement parasitics                 strip flops 312.1 ps (2 chain buffers), band
                                           flops 496.4 ps on average, 565.3 ps at most;
                                           tile flops 535.8 ps; 2,898 hold buffers;
                                           setup +5.3 ps, hold +9.0 ps after repair
Guides, before repair                      setup -281.8 ps, hold -15.2 ps; 489,534 um
                                           of wire (543,795 um unfenced); no overflow
Global routes, after repair                setup -95.7 ps at SS (TNS -492.5 ps), hold
                                           +3.0 ps at FF
=========================================  ============================================

Legalization after the repeaters and after repair failed on 17 cells with
the default reach (DPL-0036), so this run widened it. After repair the band
is 59% full, but its west end is now the densest part: 96% at x 25-50 um,
91% at 50-75 um and 82% at 75-100 um, where the sequencer and the input
FIFO sit. The stretches under the channels fell to
63% (x 125-150) and 71% (x 375-400). Since the densest stretch is denser than
before, we did not keep the fences, and detailed routing was not run on this
database. The next pass needs room at the band's west end as well, for
example by holding part of the band's target density back for the tree's
and repair's cells.
