Release 1.1 ECO, first run on release 1.0's final database
=========================================================

The functional ECO of release 1.1 ran for the first time on release 1.0's
final array database, at commit d021d0a, in a clone beside the project.
That clone's build folder was laid empty at 15:05 UTC on 2026-12-28 (at
commit 3f1fcfb, whose release 1.0 stages have the same inputs as d021d0a's),
and the session stop ended its first make during the array's ECO round. The
next session resumed it with ``make gds-eco`` at 21:07: the array's ECO
round (12 threads, 1 hour 55 minutes, its reroute ending at 0 violations
after iteration 12), the trim and final stages, the extraction, and then the
ECO's stages. The ECO's sources, synthesis and stages started from an empty
folder (the earlier trials' outputs had been moved out of the build).

The run did not reach a final database. This record gives what it showed
and the two faults in the ECO's stage that it found. Nothing here is a
sign-off figure.

Before routing
--------------

``flow/scripts/eco_cones.py`` wrote the same edits as in the trials
(run record release-1.1-eco-trial)::

    56 cone ends changed, 12 added, 0 removed, 12 new registers, 3080 cells in their cones
    edits: 404 cells, 12 registers, 56 ends

``flow/scripts/array_functional_eco.tcl`` on ``build/sce_array/final.odb``
(``build/sce_array_eco/logs/functional.log``)::

    worst slack max 4.48                       (release 1.0's final database, its extraction)
    worst slack min 4.68
    [INFO FLW-0200] 664847 fill cells removed
    [INFO FLW-0209] 56 cone ends reconnected, 78 clock-gate copies among them
    [INFO FLW-0210] 173 dead cells removed
    [INFO FLW-0215] 404 cells, 12 registers and 1 tie cells added
    [INFO RSZ-0094] Found 42 endpoints with setup violations.
    [INFO RSZ-0051] Resized 16 instances: 5 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0046] Found 101 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 383 hold buffers.
    [INFO FLW-0216] 0 delay cells at endpoints left short of hold
    worst slack max 30.03
    worst slack min 10.01
    [INFO FLW-0217] wires of 29246 nets destroyed, global routes kept

173 cells were swept here against 160 in the trial on the global-route
database: release 1.0's own ECO round had added buffers on some of the old
cones' nets. The 12 new registers took the leaves and chains shown in the
log. The longest step is ``store_refused``, placed 73.2 um from the free
band flop (``stopping``) whose leaf it took.

Routing
-------

Detailed routing of every signal net took 1 hour 57 minutes on 12 threads
(15 h 43 min of CPU, 15.5 GB at peak). It ended at 0 violations after
iteration 13 (17,286 violations after iteration 0). The stage saved
``functional.odb``, and the extraction followed.

After routing
-------------

The trim stage (threshold-voltage swaps, ``flow/scripts/array_trim.tcl``)
read the extraction::

    [INFO FLW-0102] before: setup -1440.7 ps, hold -8.0 ps
    [INFO FLW-0127] slew: 256 pins over their limit, 86 swaps, 212 pins over after
    [INFO FLW-0103] after 171 setup, 1 hold and 86 slew swaps: setup -679.0 ps, hold 5.3 ps

The failing ends are the new cones' registers: the landing buffer's fill
and write pointer, ``u_sequencer.words_used``, ``refused_waiting`` and the
enable of ``port_gate_3``. The pins over the slew limit are the inputs of
new cells (``eco_cell_*``), which synthesis mapped to x1 and x2 cells.

The final stage then stopped on two overlaps (``check_placement``,
DPL-0033)::

    g_column\[0\].u_column_port/_1065_ (INVx1_ASAP7_75t_R) overlaps core_rst_n$_DFF_P_ (SDFHx4_ASAP7_75t_SL)
    place7293 (BUFx4f_ASAP7_75t_SL) overlaps TAP_TAPCELL_ROW_0_2_11084 (TAPCELL_ASAP7_75t_L)

Faults found, and what changed
------------------------------

1. **The repair saw no wire on the new nets.** The stage reads release
   1.0's extraction for every corner before the edits, so every net that
   the edits create has no parasitics, and OpenSTA times it with pin loads
   only. The repair's +30.0 ps before routing was therefore not a figure of
   the new cones, and none of their long nets was buffered. Commit f33cad4
   has the repair work on placement estimates for every net
   (``estimate_parasitics -placement`` after the edits are placed), as the
   release's own stages before routing do.
2. **The repair sized start cells into wider cells.** ``repair_timing``
   with ``-match_cell_footprint`` still made 5 size-ups. A start cell is
   locked in its place while the new cells are legalized, so a wider one
   overlaps its neighbour. Commit eeb4665 gives every start cell whose
   width changed its start master back after each repair, and checks the
   placement before the reroute, so a fault of this kind stops the stage
   in its first minutes instead of after two hours of routing.

Second run, before routing
--------------------------

A second run with both changes (commit f33cad4) started at once from the
same build. Its log, up to the reroute::

    worst slack max -1126.60                    (placement estimates, after the edits)
    worst slack min -483.20
    [INFO RSZ-0034] Found 54 slew violations.
    [INFO RSZ-0038] Inserted 130 buffers in 54 nets.
    [INFO RSZ-0094] Found 140 endpoints with setup violations.
    [INFO RSZ-0051] Resized 335 instances: 144 up, 0 up match, 0 down, 191 VT
    [INFO FLW-0220] 81 start cells given their start width back
    [INFO RSZ-0046] Found 197 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 303 hold buffers.
    worst slack max -30.46
    worst slack min 2.06
    [INFO FLW-0217] wires of 28937 nets destroyed, global routes kept

The setup repair reached +30.1 ps before the widened start cells got their
width back, and -30.5 ps after. Estimating every net also re-times release
1.0's routed clock tree, so these figures mix the new cones with the
estimate's error on the tree. Its reroute ended at 0 violations, and
the final stage passed its placement check (no overlap). The trim stage on
its extraction (``build/sce_array_eco/logs/trim.log``)::

    [INFO FLW-0102] before: setup -234.8 ps, hold 4.6 ps
    [INFO FLW-0127] slew: 11 pins over their limit, 6 swaps, 3 pins over after
    [INFO FLW-0103] after 200 setup, 0 hold and 6 slew swaps: setup -144.1 ps, hold 4.6 ps

So the second run also misses setup, by 144.1 ps after its 200 swaps. Its
GDS was being written at the stop, and no sign-off run was made on it.

Two further changes are open. Each new register takes the leaf of the
nearest free band flop, but it is placed by its data neighbours first:
``store_refused`` stands 73.2 um from that flop. Placing it beside the flop
would keep the leaf short. And the repair could keep the release's
extraction for untouched nets and estimate only the new ones.

Trial netlist, logic checks
---------------------------

The logic checks ran on the trial database of release-1.1-eco-trial (the
edits and repair on the global-route database), through a scratch
configuration with the ECO's synthesis netlist as ``files.synth``::

    PASS  equiv        6 of 6 items passed, 45 s
    PASS  rtl          6 of 6 items passed, 49 s

This is not the ECO's final database. The sign-off run on that database is
still to come.
