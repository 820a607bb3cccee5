Release 1.1 ECO on release 1.0's final database, with the damaged-output rule
=============================================================================

These runs lay out the release 1.1 patch with the damaged-output rule
(commit 3da6f52; run record release-1.1-damaged-output) on release 1.0's
final array database and its extraction. They follow the four runs on the
patch before the rule (run records release-1.1-eco-first-run and
release-1.1-eco-third-run), and the runs are numbered on from them. They
ran in a clone beside the project, whose build was laid empty at commit
97b8afe at 17:52 UTC on 2026-12-29, where release 1.0 was rebuilt from
synthesis by 23:54 (the content sums found every release 1.0 stage up to
date at the later commits), so this is not a clean ``make signoff``. The ECO stage ran on 12 threads (``ARRAY_ROUTE_THREADS``),
beside the clean build of release 1.1 in a second clone, which ran at
``nice`` 5 and then 19.

``flow/scripts/eco_cones.py`` wrote the same edits as ``make eco-edits`` at
3da6f52::

    edits: 473 cells, 19 registers, 56 ends

Fifth and sixth runs: legalization (commit de100f3, then a local change)
------------------------------------------------------------------------

Both stopped in the stage's legalization, minutes in
(``build/sce_array_eco/logs/functional.log``)::

    [INFO FLW-0210] 173 dead cells removed
    [INFO FLW-0222] new cells' nets: 17155 um of half-perimeter after 66 relaxation passes
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  u_stream_out.lost$_SDFFE_PN0P_
    [INFO DPL-0035]  u_stream_out.refused_waiting\[3\]$_SDFF_PN0_
    ...
    [ERROR DPL-0036] Detailed placement failed.

The relaxation puts each new cell at the weighted mean of its neighbours,
and a cell whose neighbours lie on two sides of a tile can land on the
tile, out of the legalizer's reach. The sixth run moved every point off
the tiles and the SRAM (each widened by its 2 um halo and the cell's size)
in every pass, and still stopped on four registers (``batch_refused``,
``store_refused``, ``u_stream_out.refused_waiting[1]`` and ``[2]``), all
in the control band's rows.

A probe on the sixth run's database before legalization read the band:
its rows run from y = 1.08 to 9.18 um, with the routing channel above them,
and the release's cells fill 95 to 97% of the rows' area west of
x = 140 um (95 to 158 um2 of each 162 um2 column of 20 um), and about 60%
east of it. About 260 of the 493 new cells stand west of x = 100 um, where
the control registers and the output side's FIFO are. With the legalizer's
reach at 200 um along the band and 40 um across, the four registers moved
37 to 45 um, to gaps at the band's west end, and the mean move was 0.6 um.
Both changes are commit d9ebf8c.

Seventh run (commit d9ebf8c)
----------------------------

The stage's log up to the reroute::

    [INFO FLW-0222] new cells' nets: 16588 um of half-perimeter after 66 relaxation passes
    [INFO DPL-0005] Max displacement: +/- 3703 sites horizontally, +/- 148 rows vertically.
    max displacement           45.1 u
    [INFO FLW-0215] 473 cells, 19 registers and 1 tie cells added
    [INFO FLW-0224] 684 new or changed nets estimated, the others extracted
    worst slack max -631.51
    worst slack min -52.59
    [INFO RSZ-0038] Inserted 34 buffers in 17 nets.
    worst slack max -98.43
    [INFO RSZ-0051] Resized 31 instances: 8 up, 0 up match, 0 down, 23 VT
    [INFO FLW-0220] 5 widened start cells kept where they have room, 3 given their start width back
    worst slack max 16.88
    [INFO RSZ-0040] Inserted 1 buffers.
    worst slack max 30.03
    worst slack min -90.38
    [INFO RSZ-0032] Inserted 87 hold buffers.
    worst slack max 30.03
    worst slack min 10.01
    worst slack max 25.02                      (after the second legalization)
    worst slack min 10.01
    [INFO FLW-0217] wires of 2417 nets destroyed (637 new or resized cells), global routes kept

The worst path before routing ran from ``g_column[3].u_column_port/landed_valid``
to a clock gate's enable (``_12555__split_9``), +25.0 ps on the mixed
parasitics (the release's extraction, and placement estimates for the 873
new or changed nets).

This run laid again only the wires that the edits touch (commit d5d096b):
nets whose pins changed, and the nets of new and resized cells and of their
neighbours within 0.5 um in the row. Its router found as many violations as
the second run, which routed every signal net, and took as long:

============================  ======================  ======================
router                        second run (all nets)   seventh run (2,417)
============================  ======================  ======================
violations after iteration 0  17,286                  17,144
violations after iteration 1  not in its record       4,424
============================  ======================  ======================

Then, 1 hour 40 minutes in, in iteration 2, it stopped::

    [ERROR DRT-1231] Pin u_stream_out.buffer_data\[303\]$_DFFE_PP_/SE does not have access point
    [ERROR FLW-0225] the router stopped: DRT-1231

The register is a start cell whose nets the stage had kept. The retry that
commit d5d096b added read the pin's name from the error's message, which
carries only the code, so it never ran; on ORFS's gcd it had been probed
with an error raised by the probe, which carried the whole line. The
release's own ECO round had stopped three times on one untouched register
in the same way before it routed every net. The stage now routes every
signal net again on the kept global routes, as the release's round does,
and a router stop names the router's own error line (commit 6bbd042). The
partial reroute saved no router time, so nothing is lost by it.

Eighth run (commit 6bbd042)
---------------------------

The stage's log up to the reroute equals the seventh run's (setup +25.0 ps
and hold +10.0 ps on the mixed parasitics), then::

    [INFO FLW-0217] wires of 29225 nets destroyed (0 of them with changed pins), global routes kept

The count of nets with changed pins reads 0 because the edit step has
already removed the wires of every net whose pins it changed; the 873 new
or changed nets are those of FLW-0224. The message is wrong in that sense
and is left as it is, since changing the script would lay this run's
stage again.

Detailed routing took 2 hours 40 minutes on 12 threads (18 h of CPU,
14.9 GB at peak) and ended at 0 violations (16,002 after iteration 0,
6,997, 5,950, 2,045, 1,240, 864, 560, 356, 211, 118 and 59 after the next
ones). The trim stage then read, on the stage's extraction
(``build/sce_array_eco/logs/trim.log``)::

    [INFO FLW-0102] before: setup -149.9 ps, hold -8.6 ps
    [INFO FLW-0103] after 34 setup, 1 hold and 17 slew swaps: setup 8.6 ps, hold -8.6 ps
    [WARNING FLW-0104] u_stream_out.damage_store_seen$_DFFE_PP_/D: no swap on its worst path helps
    [WARNING FLW-0104] u_stream_out.store_refused_first$_SDFF_PN0_/SI: no swap on its worst path helps

The worst setup paths after routing ended at the clock gates' enables of
the landing buffer (``_12555__split_9``, ``_12557__split_10``,
``_12558__split_10``, ``_12556__split_16``) and ``port_gate_3``, through new
gates (``eco_cell_1``, ``_88``, ``_90``) and the buffers after them; the
trim swapped them to faster threshold voltages. The hold of -8.6 ps is left
at two new registers' data and scan inputs, where no swap helps. The final
stage, the extraction and the GDS (``build/sce_array_eco/final.gds``)
were built, and the make ended without an error.

These are the flow's own figures; none is a sign-off figure. The session
ended before the ECO's sign-off run (``make signoff-eco``) and its own
checks could start, so frozen, equiv, rtl, goals, the layout checks, slack
at every corner, the goal on nets_rerouted, the timing at the descriptor
entries' clock gates (design review R25), the views and the hand-off set
are open. The two hold misses need an ECO step (a delay cell at each end)
before sign-off can pass; that is the next step.

Frozen check on the eighth run's database
-----------------------------------------

``signoff run signoff/sce_array_eco.toml --only frozen,goals`` on the
eighth run's final database (in the clone above, its own ``--out``) failed
``frozen`` at 5 of 7 items: the committed [frozen] table was still the one
written for the patch before the damaged-output rule, so nine of the 19 new
registers were not excepted under clock_tree, and two names
(``u_control_regs.irq_status[1]`` and ``[2]``) matched no change. ``goals``
could not judge ``bench_aes_batch_cycles`` and ``die_area_um2``, whose
checks ``--only`` left out. The run measured cells_added 615, cells_removed
173, cells_resized 30, cells_moved 0 and nets_rerouted 17,008, within the
goals (986, 173 and the provisional 20,000).

``make eco-frozen-table`` on the eighth run's functional database wrote the
table again ("19 added registers and 173 removed cells excepted"), and
``--only frozen`` then passed 7 of 7 items. The new table is committed with
this record. No other sign-off check has run on this database.

Ninth run: a clean build (commits 7cc31dc, then fc56cba)
--------------------------------------------------------

A clean clone of 7cc31dc, with its build folder laid empty, ran ``make
signoff`` from 20:20 UTC on 2026-12-30, with no other flow on the machine.
Before any ECO step had started, the clone was moved on to fc56cba (hold
margin at the new registers and the ECO's hold stage) and then to the
later commits; none of them changes an input of release 1.0's stages, whose
content sums decide what runs. Steps of ``build/signoff/steps``:

========================  ============  =====
step                      passed        UTC
========================  ============  =====
signoff-builds            tile to GDS   21:26
signoff-tile              SIGNOFF PASS  21:41
clock-latency-tile                      21:43
check-floorplan                         21:43
check-final-tile                        21:43
xprop-sim                               21:43
gds-array                 array to GDS  23:24
signoff-array             SIGNOFF PASS  00:04
insertion-array                         00:06
flat-timing                             00:23
check-floorplan-array                   00:23
check-final-array                       00:24
scan-sim                                00:28
gds-eco                   ECO to GDS    01:46
========================  ============  =====

The tile passed 28 checks (setup +145.1 ps, hold +6.0 ps) and the array 29
(setup +4.5 ps, hold +4.7 ps, 115.46 mW), the figures of run record
release-1.0. The array's step took 1 hour 58 minutes from synthesis to GDS;
its own ECO round's reroute took 44 minutes on 12 threads, where the
eighth run's ECO reroute, beside another build, took 2 hours 40 minutes.
Release 1.0's final database, as rebuilt, holds 30,726 signal nets, 29,709
of them with wires (counted with ``getNets`` on
``build/sce_array/final.odb``); the goal on nets_rerouted is derived from
that count (see ``signoff/sce_array_eco.toml``).

The ECO's step ``gds-eco`` started at 00:28. The patch gave the same edits
(473 cells, 19 registers, 56 ends; 173 dead cells removed). The stage's
repair read, on the mixed parasitics, as in the eighth run up to the hold
repair (87 hold buffers, 0 endpoint chains), then the new registers' own
margin (``build/sce_array_eco/logs/functional.log``)::

    [INFO FLW-0232] u_stream_out.damage_store_seen$_DFFE_PP_/D: hold 18.6 ps, setup 395.7 ps, 1 delay cells
    [INFO FLW-0232] u_stream_out.store_refused_first$_SDFF_PN0_/SI: hold 22.2 ps, setup 1021.2 ps, 1 delay cells
    ...
    [INFO FLW-0233] 14 delay cells at new registers' inputs short of 30.0 ps of hold

Fourteen of the 38 data and scan inputs read under 30 ps, the two that
missed after the eighth run's routing among them (that run lost 27.2 and
30.8 ps there in routing, from these readings to -8.6 ps); one HB4xp67 cell
adds about 33 ps at FF, so the margin after routing at those two is small,
and the hold stage after routing is there to mend a miss that is left. After
legalization the stage read setup +23.9 ps and hold +10.0 ps, destroyed the
wires of 29,225 nets and started detailed routing: 18,806 violations after
iteration 0, then 7,432, 6,596, 2,312, 1,353, 992, 821, 719, 606, 408, 135,
6, 1, 1 and 0, in 1 hour 9 minutes on 12 threads (the eighth run, beside
another build, took 2 hours 40 minutes), with 0 antenna violations.

The hold stage then read the stage's extraction
(``build/sce_array_eco/logs/hold.log``)::

    worst slack max -192.47
    worst slack min 5.95
    [INFO FLW-0234] 0 endpoints short of 2.0 ps of hold

so it passed the database on unchanged, with no routing, and the trim
stage read (``build/sce_array_eco/logs/trim.log``)::

    [INFO FLW-0102] before: setup -192.5 ps, hold 6.0 ps
    [INFO FLW-0103] after 44 setup, 0 hold and 16 slew swaps: setup -6.9 ps, hold 6.0 ps
    [WARNING FLW-0104] port_gate_3/ENA: no swap on its worst path helps
    [WARNING FLW-0104] _12557__split_10/ENA: no swap on its worst path helps
    [WARNING FLW-0104] _12558__split_10/ENA: no swap on its worst path helps
    [WARNING FLW-0104] _12555__split_9/ENA: no swap on its worst path helps

The new registers' margin closed hold: +6.0 ps, where the eighth run left
-8.6 ps. Setup now misses by 6.9 ps on the flow's extraction at the same
clock-gate enables that bound the eighth run (the landing buffer's gates
and ``port_gate_3``), where the repair's mixed parasitics read +23.9 ps
before routing and the extraction -192.5 ps after it; the eighth run's
figures were +25.0 and -149.9 ps, and its trim reached +8.6 ps. The final
database and the GDS were built (step ``gds-eco`` passed at 01:46), and
``signoff-eco`` started at 01:46. The session ended that run before it
finished, so the ECO still has no sign-off figure; the build folder holds
the routed, trimmed and final databases, from which ``make signoff`` goes
on.

Changes after the ninth run (commits 4d74f22 and e8e2f5d)
----------------------------------------------------------------------------

The ninth run's miss sits where no threshold-voltage swap helps, at the
clock-gate enables that the patch made late; the release's own ECO round
meets such enables with clock buffers ahead of the gate (useful skew). Two
changes follow that rule (``flow/scripts/eco_skew.tcl``):

- the functional stage, after its setup repair, gives each clock gate whose
  enable reads under 60 ps on the mixed parasitics, and at least 5 ps worse
  than on the release's database, BUFx4f buffers (about 18 ps each at SS)
  up to 60 ps, within its flops' launch slack, the 585 ps insertion bound
  and, for a ``port_gate_*`` copy, 40 ps of the band flops' mean arrival;
  60 ps is the repair's 30 ps and the ninth run's loss of 30.8 ps between
  the mixed parasitics and the trimmed extraction;
- the trim stage now runs once on the routed ECO (``pretrim``), and the
  hold stage that follows gives clock buffers to any enable still short of
  3 ps, then delay cells to hold misses, and routes only the changed nets;
  the trim stage then runs again.

The [frozen] table excepts ``*eco_clk_skew*`` under the clock tree. None of
this has run on release 1.0's final database.

Trials of the scripts on the tile, in a scratch workspace on a copy of the
tile's ``eco.odb`` with its own extraction (``LEVEL=sce_tile``), at commit
e8e2f5d's content, 2026-12-31:

- the hold stage with its default targets found no enable short of 3 ps
  and no hold miss, and passed the database on unchanged;
- with ``HOLD_TARGET=12`` it stopped with STA-2200 at its second end,
  ``result_out[3]``, a port, which ``get_pins`` does not find; the stage now
  finds ends with ``sta::find_pin`` and places a port's delay cells at its
  pin. The second trial put 79 delay cells at 79 ends, legalized them and
  started detailed routing; it was stopped by hand in iteration 0 (299
  violations at 80%, 26 minutes on 4 threads) to leave the machine to the
  array's build, so the partial reroute and its DRT-1231 retry have still
  not run to the end;
- ``skew_gates`` with a margin of 2,000 ps (every gate) put 682 buffers,
  each call adding one cell, in chains ahead of the gates' clock pins; the
  buffers inside a module carry its prefix (``u_tables/eco_clk_skew8207``),
  hence the leading ``*`` in the table.

Tenth run: a clean build, ended in release 1.0's array (commits 4dd6ef8, then 01293c3 to e8e2f5d)
---------------------------------------------------------------------------------------------------

A clean clone of 4dd6ef8, with its build folder laid empty (the ninth run's
folder was gone), ran ``make signoff`` from 03:47 UTC on 2026-12-31. At
06:31, with the tile's build done, the make was started again at 01293c3,
whose step order runs the ECO beside the array's checks; stages resumed
from their content sums, and the clone was moved on to e8e2f5d before any
ECO step. Steps of ``build/signoff/steps``:

========================  ============  =====
step                      passed        UTC
========================  ============  =====
signoff-builds            tile to GDS   06:32
signoff-tile              SIGNOFF PASS  07:01
clock-latency-tile                      07:05
check-floorplan                         07:05
check-final-tile                        07:05
xprop-sim                               07:05
========================  ============  =====

This machine was slower than the ninth run's: the tile's detailed routing
took about 2 hours on 8 threads (04:20 to 06:20; 13,922 violations after
iteration 0), and the array's, from 07:13, ended at 0 violations at 09:05
on 12 threads. The array's own ECO round had started when the run was
stopped at 09:19, so that CI could have the machine before the session's
end. No ECO step ran; ``build/sce_array/route.odb`` and ``route.spef`` are
built, and ``make signoff`` resumes from the array's ECO round where the
build folder is kept.

Eleventh run: the tenth run's build resumed (commit 714f4cc)
------------------------------------------------------------

The tenth run's build folder was kept on this machine. Its clone was moved
on to 714f4cc, whose stage inputs equal e8e2f5d's, and ``make signoff``
started again at 10:31 UTC on 2026-12-31; stages resumed from their content
sums, from the array's own ECO round on. Steps of ``build/signoff/steps``
(log ``rel11-signoff.log`` of the run):

========================  ============  =====
step                      passed        UTC
========================  ============  =====
signoff-builds            tile to GDS   10:31
signoff-tile              SIGNOFF PASS  11:05
clock-latency-tile                      11:10
check-floorplan                         11:10
check-final-tile                        11:10
xprop-sim                               11:10
gds-array                 array to GDS  12:14
========================  ============  =====

The array's ECO round rerouted to 0 violations, reported 1,556 cells added
or resized (``build/sce_array/logs/eco.log``) and wrote ``eco.odb`` at
12:10; its trim and final stages and the GDS followed by 12:14. The ECO's step ``gds-eco`` started at
12:14 beside ``signoff-array``. The patch gave the same edits as in the
ninth run (473 cells, 19 registers, 56 cone ends with 78 clock-gate copies;
173 dead cells removed), and the stage's repair on the mixed parasitics
read setup +30.0 ps and hold -90.4 ps before the new useful-skew step
(``build/sce_array_eco/logs/functional.log``)::

    [INFO FLW-0245] band flops' mean clock arrival 531.5 ps, insertion bound 614.2 ps
    [INFO FLW-0248] _12555__split_9: enable 32.2 ps (62.2 ps on the release), launch 561.8 ps, flops at 488.1 ps, 2 clock buffers
    [INFO FLW-0248] _12555__split_10: enable 38.4 ps (76.2 ps on the release), launch 529.9 ps, flops at 505.0 ps, 2 clock buffers
    [INFO FLW-0248] _12557__split_10: enable 32.1 ps (40.4 ps on the release), launch 540.8 ps, flops at 493.0 ps, 2 clock buffers
    [INFO FLW-0248] _12558__split_10: enable 33.0 ps (38.4 ps on the release), launch 578.5 ps, flops at 491.9 ps, 2 clock buffers
    [INFO FLW-0249] 8 clock buffers at clock-gate enables short of 60.0 ps

``port_gate_3``, which bound the ninth run after routing, is not among
them: on the mixed parasitics its enable read either 60 ps or more, or less
than 5 ps worse than on the release, so the rule left it (the step logs
only the gates that it changes). The hold repair then put 91 hold buffers
(87 in the ninth run), and the new registers' margin 14 delay cells, as in
the ninth run. After legalization the stage read setup
+26.8 ps and hold +10.0 ps, destroyed the wires of 29,219 nets and started
detailed routing: 18,811 violations after iteration 0, then 7,252, 6,128,
1,878, 1,241, 812, 654, 484, 288, 265, 139, 27, 1, 1 and 0, in 2 hours 10
minutes on 12 threads beside ``signoff-array``, with 0 antenna violations.

The first trim pass (``build/sce_array_eco/logs/pretrim.log``)::

    [INFO FLW-0102] before: setup -157.6 ps, hold -0.4 ps
    [INFO FLW-0103] after 39 setup, 1 hold and 21 slew swaps: setup 4.1 ps, hold 4.2 ps
    [WARNING FLW-0104] port_gate_3/ENA: no swap on its worst path helps

The hold stage read setup +4.09 ps and hold +4.22 ps, found 0 enables short
of 3 ps and 0 endpoints short of 2 ps, and passed the database on
unchanged; the second trim pass made 1 slew swap and left setup +4.1 ps and
hold +4.2 ps, with 19 pins still over the slew limit (FLW-0127). The final
database and the GDS followed (step ``gds-eco`` passed at 14:42).

``signoff-eco`` (``signoff run signoff/sce_array_eco.toml --record -j 13``)
started at 14:42. Slack passed 36 of 36 items: setup +4.1 ps at SS (at
``port_gate_3``'s gating check) and hold +4.2 ps at FF. By 15:20 these
had passed: ``lock``, ``design``, ``size``, ``structure``, ``equiv``,
``placement``, ``grid``, ``bench``, ``parasitics``, ``slack``,
``corners``, ``crossings``, ``rtl``, ``coverage``, ``exceptions``,
``constrained``, ``sdc``, ``macros``, ``gatesim``, ``power``, ``routing``,
``mutants``, ``ir`` and ``lvs`` (``rebuilt`` and ``antenna`` do not apply),
and three had failed:

- ``clocks``, slew at TT: 311.84 ps against 60 ps at
  ``u_stream_out.draining``'s clock pin, 29 of 3,748 pins over. All 29 are
  the loads of one leaf, ``net8670`` (``clk_free8704``, a BUFx4f): the
  stage had hung 15 of the 19 new registers on it, each on the leaf of the
  nearest band flop before legalization, new registers included, so that
  they took it one from another; the leaf then spanned 130 um;
- ``electrical``, slew at SS: 19 pins over 320 ps, the worst 372.4 ps at
  ``eco_cell_229/A``, on nets of about 100 um driven by x1 start flops
  (``u_sequencer.words_used[0]``, ``u_stream_out.buffer_fill[2]``), which
  the stage's ``repair_design`` had passed on its parasitics;
- ``frozen``, ``clock_tree``: five changes, the four clock gates that the
  useful-skew step gave buffers (their clock now comes from the buffers,
  and the table excepted only the buffers) and ``clk_free8704``, the
  overloaded leaf's driver, which the trim stage had swapped from L to SL.

The run was stopped at 16:05 to leave the machine to CI. ``signoff-eco``
was then in its ``drc`` check (316 of 393 windows written), so ``drc``,
``goals`` and the record had not reported; ``signoff-array``, the release's
own sign-off beside it, was in its ``drc`` check too (330 of 393 windows),
and its step reads FAILED in ``rel11-signoff.log`` because of the stop,
not of a check. The ECO's later steps did not run.

Changes after the eleventh run
------------------------------

Each of the three failures has its cause mended where it arises:

- clocks: the functional stage clocks a new register from the leaf of the
  release's nearest free band flop, never from another new register, and
  chooses again from the register's legal place after legalization. Where
  no such flop lies within 25 um (the band is gated round the output side),
  the registers that would take one leaf are grouped, and each group gets a
  leaf of its own: a copy of that leaf's buffer, fed from the buffer's
  input and placed at the group's centre (``eco_clk_leaf_*``, FLW-0259);
- slew: the stage's ``repair_design`` repairs the new and changed nets to
  75% of the slew and capacitance limits (``-slew_margin 25 -cap_margin
  25``), with the release's own nets held (dont_touch) meanwhile;
- frozen: ``skew_gates`` records each clock gate that it gives buffers; the
  functional and hold stages write them to ``eco_skewed.txt`` and
  ``eco_skewed_hold.txt``, and ``eco_frozen.py`` excepts them with the
  buffers and the new leaves. The committed table holds the eleventh run's
  four gates until the next run's table replaces it
  (``make eco-frozen-table``).

The swap of ``clk_free8704`` came from the trim stage, a release 1.0
script that stays as it is; with the leaf's load back near the release's
the swap is expected to go, and the next sign-off decides it.

Trials of the functional stage to the end of its repair, on a copy of the
tenth run's release 1.0 database in a scratch workspace
(``ECO_TRIAL=repair``, 4 threads), 2026-12-31:

========================================  ================  ============  ==========
trial                                     slew repair       setup, hold   new leaves
========================================  ================  ============  ==========
eleventh run (for comparison)             no margin         +26.8, +10.0  none
nearest release flop, after legalization  25%, every net    +18.1, +10.0  none
the changes above                         25%, new nets     +29.6, +10.0  3
========================================  ================  ============  ==========

Setup and hold are the stage's last readings before routing, on its mixed
parasitics, in ps. The second trial, with the margin on every net, found
52 slew misses and changed release nets, and its worst path, from the
microcode SRAM, lost setup; it also left 10 new registers on ``net8670``,
60 to 70 um from that leaf's release loads, which led to the leaf copies.
The third trial found 38 slew misses on new and changed nets (65 buffers
on 31 nets, 19 cells resized, 30,357 release nets held) and made three
leaves: ``eco_clk_leaf_0`` (a BUFx12f copy of the ``lite_clk`` leaf
buffer, 2 registers), ``eco_clk_leaf_1`` (a BUFx4f copy of
``clk_free8704``, 8 registers) and ``eco_clk_leaf_2`` (a copy of
``clk_free8703``, 2 registers); every new register lies within 10.1 um of
its leaf's load or copy. The useful-skew step gave 2 buffers to one gate
(``_12557__split_10``), and the hold repair put 89 hold buffers and 13
delay cells at new registers' inputs. On placement estimates of every net
(``estimate_parasitics -placement``), no pin of the trial's database was
over a slew or capacitance limit, and the new registers' clock pins read
9.7 to 39.2 ps of slew at SS, against 311.84 ps at TT on the eleventh
run's routed leaf. These are estimates before routing, not sign-off
figures: on them, the second trial's ``net8670`` (24 loads, about 70 um)
read 112 ps at SS, where the eleventh run's routed leaf (29 loads, 130 um)
read 311.84 ps at TT in sign-off.

The hold stage, at this commit's content, on the eleventh run's
``pretrim.odb`` and ``functional.spef`` in a scratch workspace: with its
default targets it found no enable short of 3 ps and no hold miss, and
wrote an empty ``eco_skewed_hold.txt``; with ``SETUP_TARGET=10`` it gave
one clock buffer each to ``port_gate_3`` (enable +4.1 ps) and
``g_column[3].u_column_port/_1088__split_9`` (+10.0 ps), found 0 hold
misses after them, destroyed the wires of 0 of the 4 nets with changed
pins (``insert_buffer`` had left them without wires) and started detailed
routing. It was stopped by hand in iteration 0 (19 violations at 10%,
about 25 minutes on 4 threads on a machine loaded past its cores), so the
partial reroute has still not run to its end on the array.

Twelfth run: the changes laid out (commit 6d390b1, build resumed)
-----------------------------------------------------------------

The eleventh run's build folder was kept on this machine; a new clone of
6d390b1 took it as its build folder on 2026-12-31. Its stage inputs equal
those of commit 4de4ee6. The steps of ``make signoff`` were started by
hand, each as ``make STEP`` with its log in ``build/signoff/steps``, so
that the ECO's layout could start beside the tile's sign-off run instead
of after it; this is therefore not one ``make signoff`` run. The content
sums found release 1.0 up to date to its GDS (``gds-array`` passed at
17:24 UTC without rebuilding), and the ECO's functional stage, whose script
had changed, ran again from release 1.0's final database, followed by the
ECO's later stages.

========================  ==============  =====
step                      result          UTC
========================  ==============  =====
signoff-builds            passed          17:24
gds-array                 passed          17:24
signoff-tile              SIGNOFF PASS    18:01
clock-latency-tile        passed          18:05
check-floorplan           passed          18:05
check-final-tile          passed          18:05
xprop-sim                 passed          18:05
gds-eco                   passed          20:08
signoff-eco               SIGNOFF PASS    21:36
entry-gates-eco           see below
insertion-eco             passed          21:41
flat-timing-eco           passed          22:11
check-final-eco           passed          22:13
scan-sim-eco              passed          22:17
xprop-sim-eco             passed          22:17
signoff-array             stopped         21:58
========================  ==============  =====

``gds-eco`` started at 17:29 and the tile's steps beside it.
``signoff-array``, release 1.0's own sign-off run, started at 18:43 with 3
jobs; it was stopped by hand at 21:58 in its ``drc`` check (272 of 393
windows), since at its rate it could not end before the session had to
land, so the array's later release 1.0 checks (``insertion-array``,
``flat-timing``, ``check-floorplan-array``, ``check-final-array``,
``scan-sim``) did not run in this run. ``entry-gates-eco`` was run as
``make entry-gates-eco`` at 20:27 to 20:30, once the sign-off run had
written its extraction and before it was a step of
``make signoff``; its output is below.

The functional stage (``build/sce_array_eco/logs/functional.log``) gave
the same edits as before (473 cells, 19 registers and 1 tie cell; 56 cone
ends with 78 clock-gate copies; 173 dead cells removed) and then::

    [INFO FLW-0259] eco_clk_leaf_0 (BUFx12f_ASAP7_75t_L), a copy of clkbuf_3_2__f_lite_clk_regs, clocks 2 new registers
    [INFO FLW-0259] eco_clk_leaf_1 (BUFx4f_ASAP7_75t_L), a copy of clk_free8704, clocks 8 new registers
    [INFO FLW-0259] eco_clk_leaf_2 (BUFx4f_ASAP7_75t_L), a copy of clk_free8703, clocks 2 new registers
    [INFO FLW-0256] new registers clocked at most 10.1 um from their leaf's load or copy, 3 new leaves
    [INFO FLW-0257] 30357 nets of the release held in the slew and capacitance repair
    [INFO FLW-0248] _12557__split_10: enable 35.3 ps (40.4 ps on the release), launch 540.8 ps, flops at 493.0 ps, 2 clock buffers
    [INFO FLW-0249] 2 clock buffers at clock-gate enables short of 60.0 ps

The slew repair found 38 misses on new and changed nets (65 buffers on 31
nets, 19 cells resized), the hold repair put 89 hold buffers and the new
registers' margin 13 delay cells, as in the third trial above. Before
routing the stage read setup +29.64 ps and hold +10.01 ps on its mixed
parasitics, destroyed the wires of 29,189 nets and started detailed
routing at about 17:43 on 12 threads, beside ``signoff-tile`` and then
``signoff-array`` (3 jobs each): 18,476 violations after iteration 0, then
6,928, 6,014, 1,990, 1,117, 688, 505, 389, 355, 183, 121, 26, 9, 7, 7, 2,
2, 2, 2 and 0, in 2 hours 19 minutes, with 0 antenna violations.

The first trim pass (``build/sce_array_eco/logs/pretrim.log``)::

    [INFO FLW-0102] before: setup -122.5 ps, hold -3.1 ps
    [INFO FLW-0127] slew: 15 pins over their limit, 4 swaps, 0 pins over after
    [INFO FLW-0103] after 31 setup, 4 hold and 4 slew swaps: setup 4.8 ps, hold 2.1 ps

None of its swaps is a clock-tree cell. The hold stage read setup +4.83 ps
and hold +2.12 ps, found 0 enables short of 3 ps and 0 endpoints short of
2 ps, wrote an empty ``eco_skewed_hold.txt`` and passed the database on
unchanged; the second trim pass found 0 pins over the slew limit and made
no swap. The final database and the GDS followed at 20:08. ``make
eco-frozen-table`` then wrote the table from this run's record (one skewed
gate, ``_12557__split_10``), and it was committed before the sign-off run
(commit 36931c7).

``signoff-eco`` (``signoff run signoff/sce_array_eco.toml --record -j
13``, log ``build/signoff/steps/signoff-eco.log``) ran from 20:09 to 21:36,
beside ``signoff-array`` (3 jobs), and ended::

    SIGNOFF PASS sce_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its items (``build/signoff/sce_array_eco/report.json``):

- ``slack``, 36 of 36: setup +4.83 ps at SS
  (``u_stream_out.descriptor_read[1]`` to ``u_stream_out.discarding``),
  +8.7 ps at ``port_gate_3``'s gating check next; hold +2.12 ps at FF
  (``s_axil_rdata[26]`` to ``u_control_regs.ucode_data[48]``'s scan input),
  +10.3 ps at SS;
- ``clocks``: clock-pin slew 49.4 ps at TT (60 allowed, at ``key[8]``),
  0 of 3,748 pins over; port register skew 9.5 ps (clk) and 40.2 ps
  (lite_clk) at SS;
- ``electrical``: 0 pins over; worst slew 316 ps at ``eco_cell_86/A`` at
  SS (320 allowed), worst capacitance 16.5 fF (23.04 allowed);
- ``frozen``: 0 changes in ports, pins, pin order, outline, placement and
  clock tree outside the table, and no name of the table unmatched;
- ``equiv`` and ``rtl``: every output, register, clock, reset and macro
  input proved equal to the patched synthesis netlist and the patched RTL
  (with ``scan_en`` = 0);
- ``goals``: ``cells_removed`` 173 (at most 173), ``cells_added`` 672 (at
  most 986), ``nets_rerouted`` 17,149 (at most 30,695), die area and
  ``bench_aes_batch_cycles`` 42 (at most 48);
- ``lock`` 3 of 3, ``lvs``, ``routing``, ``drc`` (393 of 1,961 windows,
  5,181 s), ``ir``, ``power`` (115.58 mW) and ``mutants`` (the release's
  one survivor in ``sce_exchange``) passed with the rest.

Timing at the descriptor entries' clock-gate enables (design review R25),
``make entry-gates-eco`` on the final database with this run's extraction,
one corner a session (``build/sce_array_eco/logs/entry_gates_SS.log`` and
``entry_gates_FF.log``):

========================  ==========  ========  ==========  ========
gate                      setup, SS   hold, SS  setup, FF   hold, FF
========================  ==========  ========  ==========  ========
``_12551_``               333.1       107.4     642.5       37.2
``_12552_``               414.2       163.5     679.6       62.2
``_12553_``               349.5       144.9     655.0       53.3
``_12554_``               433.2       101.7     686.6       33.1
``port_gate_0``           357.3       208.5     657.3       85.4
========================  ==========  ========  ==========  ========

Slack in ps. ``port_gate_0`` gates one entry register
(``u_stream_out.descriptor_entry[18]``). The same script, given
``port_gate_3`` as well, read its setup slack at SS as 8.7 ps, equal to
the sign-off run's gating check; given a sign-off folder with no
extraction it stopped with FLW-0280.

Our scripts on the ECO's database, each a step of ``build/signoff/steps``:

- ``insertion-eco``: insertion 574.7 ps at SS, 438.3 ps at TT and
  363.3 ps at FF (600 allowed), at band flops;
- ``flat-timing-eco``: 10,968 pins in 132 tile-pin groups, largest
  difference between flat and model timing 2.4 ps at SS and 2.5 ps at TT
  and FF (10 allowed);
- ``check-final-eco``: floorplan and scan checks passed; 24,643 cells
  (3,267.3 um2 without macros, fill, taps and decaps), SLVT 19.0%, band
  utilization 67.2%, densest 10 um stretch 97.8%, chains of 830, 815,
  815, 815 and 473 flops;
- ``scan-sim-eco``: all 37 chains of the ECO's placed netlist shift with
  0 mismatches (longest chain 2,092 flops, with the tile's);
- ``xprop-sim-eco``: 0 cycles with an unknown output in 401 on the patched
  RTL.

The views and hand-off steps followed (``build/signoff/steps``):

==================  ==========  =====
step                result      UTC
==================  ==========  =====
abstract-array      passed      22:24
abstract-eco        passed      22:30
port-arcs-eco       passed      22:30
handoff             FAILED      22:31
handoff-1.0         passed      22:32
handoff             passed      22:34
handoff-1.0         passed      22:34
==================  ==========  =====

- ``abstract-eco``: the ECO's LEF and Liberty at SS, TT and FF, one corner
  a session; 900 check arcs and 212 delay arcs match the session's timing
  within 1.62 ps (SS) and 1.68 ps (FF);
- ``port-arcs-eco`` (``build/sce_array_eco/reports/port_arcs.txt``): at SS
  the stream inputs' worst setup is 381.6 ps (at ``s_axis_tdata[122]``)
  and the stream outputs' latest clock-to-output 338.5 ps (at
  ``m_axis_tdata[75]``); against release 1.0's views, 666 of 874 arcs
  moved by more than 1 ps at SS, the largest +134.7 ps on ``scan_en``'s
  setup arc from ``lite_clk``;
- ``handoff`` first failed with ``FAIL build/eco/src/rtl has no content
  sums``: ``flow/scripts/handoff.py`` followed the ECO's synthesis sum into
  the folder of the patched sources, whose sum lies in ``build/eco``.
  Commit dc25194 lets a folder without sums stand for the nearest folder
  above it that has them; both sets then passed their LEF-pin and manifest
  checks, 25 files each, every one ``committed`` against commit da50384
  (the script's change was not yet committed, so the manifests read
  ``tree dirty``).
