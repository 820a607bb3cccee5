Array, sixth pass: a roomier band, a legal trunk rule and slow-net buffers
=========================================================================

The array rebuilt from its floorplan on the RTL of commit 5e6f95c (RTL
freeze), with the tile's views of the third pass (the tile is unchanged).
Stages ran on 4 threads, global placement on 8, detailed routing and the
ECO round on 12. Setup is at SS and hold at FF, from each stage's own
reports, unless a line says otherwise. The stages ran in a second checkout
of the same scripts, and its build was copied into this one; every stage's
content sum matches the committed scripts.

Band
----

The fifth pass's routing stalled at the band's west end, where the input
FIFO's entries (107 of the 512 ``entry_data`` flops) and their read
multiplexer sit between the SRAM's east edge and the interface column,
x 18 to 30 um. There the placement held 72 and 75% of cell area in the two
halves of the band's rows, against 40 to 50% along the rest of the band.

- The band's rows are now sized from the top's cells at 46% (9.18 um of
  rows, 8.10 before), and the band's fence is placed at 50% (55% before).
  The die grows from 360.72 to 361.80 um in height; the bump feed points
  do not move (``array_bumps.tcl`` writes the same list).
- A partial placement blockage over the band's west end, at 45% and at 40%,
  made the fenced placement diverge (GPL-0305) in the SRAM write
  registers' fence, on the old rows and on the new, so it was dropped.

==========================  ================  ================
Placed, x 20 to 30 um       lower half        upper half
==========================  ================  ================
Fifth pass                  72%               75%
Sixth pass                  59%               71%
==========================  ================  ================

After repair on the global routes the upper half stands at 86% in both of
the runs below: hold repair puts 62 to 69 delay cells there, on the scan
inputs of the FIFO's entries.

Detailed routing with the fifth pass's tree stage and the new tree
------------------------------------------------------------------

On this placement the new tree (``array_cts.tcl``, run A) and the fourth
pass's tree (commit db46718, run B) were routed side by side on 7 threads
each:

=============================  ======  =====  =====  =====  =====  =====  =====  =====
Run                            It. 0   It. 1  It. 2  It. 3  It. 4  It. 5  It. 6  It. 7
=============================  ======  =====  =====  =====  =====  =====  =====  =====
A, new tree, trunk rule 2W 2S  11,955  3,125  2,563  606    402    231    197    183
B, fourth pass's tree          11,805  3,008  2,239  315    152    106    53     26
=============================  ======  =====  =====  =====  =====  =====  =====  =====

The west end no longer held routing back in either. Run A's report after
iteration 10 held 172 violations, every one on the trunk's nets
(``clk_trunk_*``), 171 of them Rect Only, 150 on M5, and A fell only from
183 to 160 over iterations 7 to 13, when it was stopped. B was stopped
after iteration 7, once A's cause was known.

Trunk rule
----------

The trunk's non-default rule had twice the width and spacing. The kit's
width tables allow 24 nm and then 120 nm on M4 and M5, and 32 nm and then
160 nm on M6 and M7, so a 48 nm wire is illegal there, and the router can
clear none of it. The rule now doubles only the spacing.

The width had brought the tile pins 63 ps earlier on placement
parasitics. Without it the tree stage reads:

==================================  ===============  ===============
Tree stage, SS, placement RC        Rule 2W 2S       Rule 2S
==================================  ===============  ===============
Tile clock pins (mean)              259.3 ps         322.3 ps
Band delay chain                    8 buffers        12 buffers
Band flops, mean and latest         459.9, 502.4 ps  525.5, 568.0 ps
lite_clk delay chain                11 buffers       14 buffers
==================================  ===============  ===============

The global routes after repair met setup (+20.30 ps) and hold (+10.11 ps)
with no overflow.

Detailed routing
----------------

With the spacing rule, detailed routing on 12 threads ended at 0
violations after iteration 13, in 39.7 minutes:

=====================  ======  =====  =====  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
Iteration              0       1      2      3    4    5    6    7   8   9   10  11  12  13
=====================  ======  =====  =====  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
Violations             11,112  2,328  2,086  397  221  184  129  88  57  55  14  4   4   0
=====================  ======  =====  =====  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

The last 184 (iteration 5's report) stood in the interface column at y 70
to 90 um and at the band's west end.

ECO round
---------

On the extracted routes setup was -68.6 ps at SS and hold -35.0 ps at FF
(the column ports' chain and landing registers, 497 endpoints). Three
changes to ``array_eco.tcl`` ran here for the first time:

- The round also runs where pins exceed 300 ps of slew (20 ps under the
  library's limit), and before any repair it groups the loads of each net
  with such a pin, at most 12 within 30 um, with a BUFx4f at each group's
  centre. 231 pins on 17 nets took 125 buffers. On the fifth pass's routed
  database the same test found 211 pins on 18 nets (a probe). Of the fifth
  pass's 164 pins over 320 ps, 94 were test enables.
- Setup repair and the useful skew at clock gates work to 20 ps of slack
  (5 ps before); the fourth pass's round left setup 43 ps worse once
  routed. 66 gates took 151 clock buffers.
- Global routes made again from scratch after the round, resistance-aware,
  were tried on the fifth pass's routed database (a probe) and read
  -78.7 ps on their own estimates, so the round keeps its global routes.

The round added or resized 784 cells in all; its hold repair left
-0.6 ps on its estimates (RSZ-0064). Detailed routing of every net on the
kept global routes ended at 0 violations after iteration 11, in 41.5
minutes:

=====================  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==
Iteration              0       1      2      3    4    5   6   7   8   9   10  11
=====================  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==
Violations             11,847  2,935  2,510  300  134  64  63  63  10  2   2   0
=====================  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==

Sign-off of the first round
---------------------------

``signoff run signoff/sce_array.toml --record -j 5`` with every check but
``drc``, ``faults``, ``frozen`` and ``rebuilt`` (the last two have nothing
listed), on the final database and GDS of commit 38dfde4, beside a run of
``drc`` alone on 10 threads:

==========================================  ======================  ======================
Item                                        Fifth pass              Sixth, first round
==========================================  ======================  ======================
Setup, functional, SS                       -67.3 ps (59 ends)      -12.2 ps (13 ends)
Scan outputs, functional, SS                -54.5 ps (12 ports)     +22.9 ps
Hold, functional, FF                        -2.2 ps (2 ends)        +2.3 ps
Slew over the library's 320 ps              164 pins                none (worst 311.8 ps)
Clock slew at TT (at most 60 ps)            47.4 ps                 45.6 ps
Port register skew, clk, SS (62.5 ps)       34.2 ps                 67.5 ps (1 of 669)
Port register skew, lite_clk, SS (125 ps)   40.7 ps                 14.8 ps
Static drop, VSS and VDD (at most 2%)       1.32%, 0.84%            1.41%, 0.84%
Routing                                     1,708 router markers    0 opens, 0 shorts, 0 rule violations
LVS (traced)                                32 shorts               0 opens, 0 shorts, every port labelled
Power at TT, workload                       115.0 mW                115.4 mW
==========================================  ======================  ======================

- The five setup misses that the report lists start at the stream input
  port. The worst,
  ``s_axis_tvalid`` to ``u_stream_in.count[2]`` in the west strip, passes
  two hold cells: a BUFx2 placed before the round and an HB4xp67 of
  106 ps at SS from the round's hold repair at FF. Then come
  ``s_axis_tdata[61]`` and ``[50]`` to entry registers (-11.3 and
  -9.9 ps). The round's own estimate had them above +20 ps.
- The skew miss is ``g_column[2].u_column_port/block_chain[70]``, 67.5 ps
  after the mean at SS. The round put three clock buffers ahead of its
  gate, ``_1087__split_4``, whose enable missed by 32.6 ps. The register
  heads a scan chain: its scan input comes from ``scan_in[34]`` through
  buffers and a hold cell (a probe that walked its fan-in cones back
  through everything but registers found that port at SI and none at D).
  The round's own test for port registers follows buffers and inverters
  from the D pin and the outputs only, so the 40 ps bound did not apply.
- Every other check that ran passes: lock, design, size, structure, equiv,
  rtl, bench, placement, coverage, grid, parasitics, corners, macros,
  power, gatesim, exceptions, constrained, sdc, ir, mutants, levels and
  goals. Routing, LVS and electrical fail only on their pending rows,
  which no longer have a miss to name and are removed.

This database and its sign-off are kept in the build as the first round's
(commit 38dfde4); the figures below that follow the second round replace
them.

The deck ran alone (``signoff run signoff/sce_array.toml --only drc -j 10``,
41 minutes beside the other run) on the first round's GDS. It held the GDS
to the database (no wire, via, pin or cell missing or different), ran 258
rules on 393 of the die's 1,961 windows of 10 um (the command's own sample)
and found no marker in a rule that the kit's stock blocks do not break; the
315,032 markers in 18 rules that stock blocks break too are not judged.
Clock insertion on that database was at most 597.7 ps at SS, and flat
timing agreed within 2.5 ps at every corner.

Second ECO round
----------------

Two lines of ``array_eco.tcl`` changed, from the first round's misses, and
the round ran again on the same routed database and its extracted routes:

- The test for port registers also follows buffers and inverters back from
  the scan input (SI), not only from D. A probe that walked the skewed
  register's fan-in cones back through everything but registers found
  ``scan_in[34]`` at SI and no port at D: the register heads a scan chain.
  The round now leaves its gate, ``g_column[2].u_column_port/_1087__split_4``,
  without clock buffers (FLW-0087: its registers already 29.6 ps after the
  mean), and setup repair takes its enable.
- Hold repair keeps 20 ps of setup slack (``-setup_margin 20``), so that
  it no longer puts an HB4xp67 on the stream inputs' setup paths.

The round put 148 clock buffers ahead of clock gates, 125 buffers on 17
slow nets as before, and added or resized 757 cells in all; setup repair
reached +20.3 ps and hold repair -0.6 ps on its estimates. Detailed routing
of every net ended at 0 violations after iteration 9, in 41.7 minutes:

=====================  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==
Iteration              0       1      2      3    4   5   6   7   8   9
=====================  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==
Violations             11,474  2,850  2,344  270  89  85  69  42  42  0
=====================  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==

Sign-off
--------

The same two runs, on the second round's final database and GDS (scripts
of commit 869f732):

==========================================  ======================  ======================
Item                                        First round             Second round
==========================================  ======================  ======================
Setup, functional, SS                       -12.2 ps (13 ends)      +1.4 ps
Scan outputs, functional, SS                +22.9 ps                +20.9 ps
Hold, functional, FF                        +2.3 ps                 +3.5 ps
Slew over the library's 320 ps              none                    15 pins at FF (329.5 ps)
Clock slew at TT (at most 60 ps)            45.6 ps                 46.0 ps
Port register skew, clk, SS (62.5 ps)       67.5 ps (1 of 669)      44.0 ps
Port register skew, lite_clk, SS (125 ps)   14.8 ps                 14.8 ps
Static drop, VSS and VDD (at most 2%)       1.41%, 0.84%            1.41%, 0.84%
Routing and LVS                             pass                    pass
Power at TT, workload                       115.4 mW                115.4 mW
Insertion at SS (``make insertion-array``)  597.7 ps                602.0 ps
==========================================  ======================  ======================

- Every check that ran passes but ``electrical``: 15 pins at FF read up to
  329.5 ps of slew against 320 ps, the test enables (SE) of column 0's
  block chain registers and of two clock-gate copies in column 3, on
  ``scan_en``. SS and TT have none over (worst 314.5 and 312.3 ps). The
  first round's reroute had none over at any corner; the round's slow-net
  test runs on the routes before its own reroute.
- ``slack`` and ``clocks`` fail only on their pending rows, which are
  removed.
- Clock insertion at SS is 602.0 ps, 2.0 ps over the 600 ps target, at a
  band flop behind the round's clock buffers (the tiles' flops at most
  479.6 ps). Our insertion script fails on it and stops there, so TT and
  FF ran by hand with the same script, one corner a session: 452.8 ps and
  369.4 ps, tile clock pins spread 14.4, 13.0 and 12.4 ps at SS, TT and FF.

Flat timing (``make flat-timing``) agrees with the model timing within
2.5 ps at SS, TT and FF for all 132 groups (10,968 pins a corner, 596
untimed in both views).

The deck, alone on 10 threads (43 minutes), passes on the second round's
GDS: the GDS matches the database, and the 258 rules on the command's
sample of 393 windows find no marker beyond the 18 rules that the kit's
stock blocks break too (314,879 markers there, not judged).

Open
----

- Slew at FF on 15 test-enable pins, up to 9.5 ps over. The round's
  slow-net grouping has to run with some margin at FF too, or on the
  rerouted result.
- Insertion at SS, 2.0 ps over 600 ps: the useful skew at clock gates has
  to respect the insertion limit as well as the port registers' bound.
