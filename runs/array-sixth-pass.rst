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

Third to fifth ECO rounds
-------------------------

Each round ran again on the same routed database and its extracted routes
(``make eco-array``, 12 threads), with the scripts changed from the last
round's misses. Slack and slew figures are sign-off's (``signoff run``)
unless a line says otherwise; insertion is our script's
(``make insertion-array``), and violations are the router's.

Third round (slow-net test at 260 ps, insertion bound):

- The slow-net test worked 60 ps under the library's 320 ps: 690 pins, 41
  nets, 236 buffers for their load groups.
- Clock buffers ahead of a late clock gate stop where its flops would
  stand later than 585 ps at SS (the insertion script's terms, without
  derates), 15 ps inside the target.
- Detailed routing of every net: 12,010 violations, 0 after iteration 11
  (42.0 minutes).
- Insertion at SS 585.8 ps; TT 441.4 ps; FF 360.8 ps.
- Sign-off (every check but the deck, which was stopped): setup -3.0 ps at
  SS on two stream input paths (``s_axis_tdata[62]`` to
  ``u_stream_in.entry_data[318]``), ended by the round's HB4xp67 hold cell
  (144 ps at SS); and 8 pins at FF over 320 ps, up to 326.5 ps, the test
  enables of ``u_sequencer.words_used[2]`` and ``[3]`` and of six input
  FIFO entries. Every other check passed.
- The test-enable net ``net6863`` (57 loads, 27 x 9 um, about 65 um of M2
  and M3 wire) read 256.5 ps before the round and 326.5 ps after it, on
  routes of nearly the same length. Over all pins, those that read 200 to
  220 ps before the round read at most 275 ps after it; those from 220 to
  260 ps, up to 326.5 ps.

Fourth round (slow-net test at 220 ps, 30 ps of setup margin):

- 1,954 pins, 139 nets and 541 buffers for their load groups; 200 clock
  buffers at late clock-gate enables; 1,415 cells added or resized.
- Setup repair and hold repair's setup protection at 30 ps (20 before).
- Detailed routing: 11,930 violations, 0 after iteration 22 (55.2 minutes).
- Insertion at SS 580.3 ps; TT 433.8 ps; FF 353.3 ps.
- Sign-off of slack, electrical and clocks only
  (``--only slack,electrical,clocks``): no pin over any slew limit (the
  electrical row then had nothing to name), clocks pass, setup -7.5 ps at
  SS on six stream input paths, and hold -0.13 ps at FF on one scan input
  (``g_column[1].u_column_port/block_chain[121]``).

Stream input paths kept missing setup at sign-off after the round had
repaired them with margin: -3.0 ps after 20 ps, -7.5 ps after 30 ps. Two
causes were found on the fourth round's database:

- The SDC counts port budgets from the register nearest the clock's mean
  arrival, chosen when it is read. The round read it before the extracted
  parasitics, so the choice fell on ``u_stream_out.descriptor_fill[0]``,
  18 ps before the mean at SS and 20 ps before it at FF. Sign-off reads the
  SDC after its parasitics and chose registers at the mean. The round
  therefore saw every input port path 29 ps better at SS than sign-off did
  (reference at 516.9 ps against 546.2 ps, derated) and hold at the ports
  14.6 ps worse at FF, and put hold cells on paths that sign-off did not
  need them on (``u_stream_in.entry_data[132]``: hold +70.8 ps at FF at
  sign-off, behind an HB4xp67 that drives four entries).
- A net that the round adds or changes has no parasitics until it is
  routed, and the timer takes it without wire (EST-0027). An HB4xp67 at SS
  read 147 ps at sign-off behind such a net.

Fifth round (constraints read after the parasitics):

- The round reads the database, then the extracted routes, then the SDC.
  A probe on the fourth round's database, with the SDC read that way, read
  setup -7.95 ps and hold -0.28 ps, against sign-off's -7.54 and -0.13.
- The rest as in the fourth round: 1,954 slow pins, 541 load-group
  buffers, 192 clock buffers, 1,405 cells added or resized; setup repair
  reached +30.6 ps and hold repair -1.7 ps on its own estimates (RSZ-0064).
- Detailed routing: 12,072 violations, 0 after iteration 13 (43.9 minutes).
- On the routed database, with its own extraction: setup -16.3 ps, hold
  +1.8 ps. The stream input paths still miss, by more than before, since
  the round's hold cells still read without wire while it works.

Trim stage
----------

A new stage, ``array_trim.tcl`` (``make trim-array``), runs between the
ECO round and the final stage on the routed database and its extraction
(``eco.spef``), with the SDC read after the parasitics. It swaps cells
between the kit's RVT, LVT and SLVT flavours, which share outline and
pins, so that routes and parasitics stay valid and nothing is rerouted.
For each endpoint under 3 ps of setup (SS) or 2 ps of hold (FF), worst
first, it tries one flavour step on every cell of the path's data part,
its launching and capturing registers included and no clock network cell,
and keeps the swap that raises the end's slack most, provided setup, hold
and the slew of the cell's loads (300 ps) hold elsewhere.

On the fourth round's database (a probe) it took setup from -8.0 to
+13.3 ps and hold from -0.3 to +1.5 ps with seven swaps. On the fifth
round's database it made eight swaps, each an HB4xp67 hold cell on a
stream input path from RVT to LVT, and took setup from -16.3 to +5.0 ps;
hold stayed at +1.8 ps. One end, ``g_column[3].u_column_port/
landed_data[107]`` (hold +1.8 ps, under the stage's 2 ps target), has no
swap on its worst path that helps; the stage warns of it (FLW-0104).

The stage's log on the fifth round's database (``build/sce_array/logs/trim.log``,
its FLW lines, message numbers left out)::

    before: setup -16.3 ps, hold 1.8 ps
    hold11965: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[318]$_DFFE_PP_/D -16.3 -> 22.2 ps
    hold11572: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[132]$_DFFE_PP_/D -11.1 -> 27.0 ps
    hold11861: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[446]$_DFFE_PP_/D -5.5 -> 32.1 ps
    hold11584: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[136]$_DFFE_PP_/D -4.6 -> 32.7 ps
    hold11582: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[2]$_DFFE_PP_/D -4.2 -> 32.9 ps
    hold11585: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[128]$_DFFE_PP_/D -1.1 -> 34.9 ps
    hold11576: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[129]$_DFFE_PP_/D 1.5 -> 38.1 ps
    hold11580: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup slack at u_stream_in.entry_data[5]$_DFFE_PP_/D 2.6 -> 39.1 ps
    after 8 setup and 0 hold swaps: setup 5.0 ps, hold 1.8 ps
    warning: g_column[3].u_column_port/landed_data[107]$_DFFE_PP_/D: no swap on its worst path helps

In a second clone of commit 7e7ffcf, given a copy of this build up to the
ECO round's database, ``make gds-array`` ran the extraction, the trim
stage, the final stage and the GDS again (2 minutes): the trim log's swaps,
the final DEF and netlist came out byte for byte the same, and the GDS the
same in every record but the dates of its library and cells.

Sign-off of the fifth round
---------------------------

One whole run of ``signoff run signoff/sce_array.toml --record -j 13`` on
the final database and GDS of the fifth round and the trim stage (scripts
of commit bd9a42c), with the electrical row removed from the pending list:
**SIGNOFF PASS**, 29 checks passed; frozen, antenna, rebuilt, faults and
record have nothing to judge (the array freezes nothing, the kit has no
antenna rules, no view is listed as rebuilt and no fault is planted; the
recorded figures were written to ``runs/signoff.csv``). The run took
about 41 minutes, the deck 39 of them.

==========================================  ======================  ======================
Item                                        Second round            Fifth round and trim
==========================================  ======================  ======================
Setup, functional, SS                       +1.4 ps                 +5.1 ps
Scan outputs, functional, SS                +20.9 ps                +30.3 ps
Hold, functional (worst corner)             +3.5 ps (FF)            +1.8 ps (SS), +2.9 ps (FF)
Slew over the library's 320 ps              15 pins at FF           none (worst 316.2 ps, SS)
Clock slew at TT (at most 60 ps)            46.0 ps                 45.8 ps
Port register skew, clk, SS (62.5 ps)       44.0 ps                 45.5 ps
Port register skew, lite_clk, SS (125 ps)   14.8 ps                 14.8 ps
Static drop, VSS and VDD (at most 2%)       1.41%, 0.84%            1.41%, 0.84%
Routing and LVS                             pass                    pass
DRC deck (393 of 1,961 windows)             pass                    pass
Power at TT, workload                       115.4 mW                115.5 mW
Insertion at SS (``make insertion-array``)  602.0 ps                581.3 ps
==========================================  ======================  ======================

- The worst setup path is ``s_axis_tdata[62]`` to
  ``u_stream_in.entry_data[62]``; the worst hold is a tile's result output
  to ``g_column[3].u_column_port/landed_data[107]`` (+1.8 ps at SS), the
  end that the trim stage could not help.
- The mean clock arrival at the registers is 510.6 ps after ``clk`` and
  457.3 ps after ``lite_clk`` at SS (``clock_arrival`` figures).
- The deck held the GDS to the database, ran 258 rules on 393 of the die's
  1,961 windows (the command's own sample) and found no marker beyond the
  18 rules that the kit's stock blocks break too (315,780 markers there,
  not judged).

Our own scripts on the same database:

- Insertion (``make insertion-array``): 581.3 ps at SS, 437.3 ps at TT and
  356.8 ps at FF, at band flops; the tiles' flops at most 479.2 ps at SS.
  Tile clock pins spread 14.2, 12.8 and 12.2 ps.
- Flat timing (``make flat-timing``): all 132 groups (10,968 pins a corner,
  596 untimed in both views) within 2.5 ps at SS, 2.4 ps at TT and 2.5 ps at
  FF.

Hand-off views of the array
---------------------------

``make abstract-array`` (commit 73103f6) writes the array's LEF and its
Liberty views at SS, TT and FF from this final database and its extracted
parasitics, one corner a session of 4 threads (about 1.5 minutes each).
The view script is the tile's, made to serve any number of clocks: arcs are
keyed by their clock pin, and each clock's ports are timed with the paths
between clocks cut. Rebuilt with it, the tile's three views came out byte
for byte the same as before, and the array did not rerun.

==============================  ==========  ==========  ==========
Figure                          SS          TT          FF
==============================  ==========  ==========  ==========
Check arcs (setup and hold)     900         900         900
Delay arcs, each with an early  212         212         212
twin
Largest difference from the     1.55 ps     1.01 ps     0.74 ps
session's own timing
==============================  ==========  ==========  ==========

The script stops when an arc is more than 2 ps from the session's own
timing. It was seen to fail on a copy of the SS model with one setup value
moved by 4 ps (FLW-0032 on ``s_axis_tdata[5]``) and with one output table
entry moved by 3 ps (FLW-0035 on ``m_axis_tdata[5]``). The largest
difference is ``scan_out[36]`` at its lightest load. The LEF is 520.56 x
361.80 um with 442 pins: the 440 signal ports of the RTL, on M4 and M5, and
``VDD`` and ``VSS`` as 21 M9 straps each.

Open
----

- Hold at the array's registers is thin: +1.8 ps at SS and +2.9 ps at FF.
  The round's hold repair ends at -1.7 ps on its own estimates (RSZ-0064),
  and the trim stage only swaps flavours.
- The round's new nets are timed without wire until they are routed, so
  the stream input paths that end in its hold cells read up to 46 ps worse
  after routing than the round's own figure; the trim stage recovers them
  by swaps.
- The array's global-route repair and the tile's ECO round still read the
  SDC before their parasitics, as the array's ECO round did before its
  fifth run; they were not changed or rerun in this pass.
- ``make signoff`` had not yet run from a clean checkout. It did later, and
  rebuilt these databases byte for byte (run record clean-build).
