Runs
====

One row for each run that decided something. Slack is worst setup slack at SS
(``asap7`` WC libraries) with scan flops, clock gates, 5% derates and 38 ps of
uncertainty. The trial runs have ideal clocks and parasitics estimated from
placement; the tile's first pass is sign-off's own figures on the routed and
extracted tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`trial-rf8`
     - tile
     - detailed placement
     - +139.8
     - 0
     - not run
     - not run
     - not run
     - 36,085
     - 4,984 (54%)
   * - :doc:`trial-rf8`
     - array
     - detailed placement
     - +18.0
     - 0
     - not run
     - not run
     - not run
     - 12,987
     - die 531.8 x 360.2 um
   * - :doc:`trial-rf6`
     - tile
     - detailed placement
     - +204.8
     - 0
     - not run
     - not run
     - not run
     - 33,650
     - 4,652 (54%)
   * - :doc:`trial-rf6`
     - array
     - detailed placement
     - +25.6
     - 0
     - not run
     - not run
     - not run
     - 12,796
     - die 514.5 x 349.4 um
   * - :doc:`tile-first-pass`
     - tile
     - GDS, sign-off run 3
     - +145.1 (func SS)
     - 0
     - +6.0 func FF, +6.2 shift FF
     - 0
     - 0
     - 40,017
     - 5,205 (60.7%)
   * - :doc:`array-first-pass`
     - array
     - global route, stopped
     - -19.5 (placement parasitics)
     - -118
     - -20.2 FF
     - 212,696
     - not run
     - 
     - die 514.5 x 349.4 um

   * - :doc:`tile-first-pass` (run 4)
     - tile
     - sign-off, SIGNOFF PASS
     - +145.1
     - 0
     - +6.0 FF
     - 0
     - 0
     - 40,017
     - 5,205 (60.7%)
   * - :doc:`array-second-pass`
     - array
     - global route, 0 overflow
     - -39.7 after the tree (placement parasitics); -2,373.7 on the global routes before repair, -346.0 with resistance-aware routing
     - -41,564 (global routes, after electrical repair)
     - +5.6 FF after the tree; -845.1 on the global routes, -64.2 resistance-aware
     - 0 at pass 22
     - not run
     -
     - die 514.5 x 360.7 um
   * - :doc:`array-third-pass`
     - array
     - global route and repair; detailed routing trial stopped
     - -101.0 on the global routes after repair (functional-mode scan outputs only); -89.1 on the new tile views
     - -954.3; -741.4 on the new tile views
     - +10.0 FF; +9.5 on the new tile views
     - 0
     - 21,141 after six iterations of detailed routing
     -
     - die 514.5 x 360.7 um
   * - :doc:`array-fourth-pass`
     - array
     - detailed routing, stopped at 5,935 (8 um SRAM column)
     - -35.3 on the global routes
     - -115.5
     - +9.8 FF
     - 0
     - 5,935 after five iterations, all beside the SRAM
     -
     - die 514.5 x 360.7 um
   * - :doc:`array-fourth-pass`
     - array
     - detailed routing, stopped at 3,372 (14 um column)
     - -34.5 on the global routes
     - -395.5
     - +10.0 FF
     - 0
     - 3,372 after six iterations, all at the write data pins
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-fourth-pass`
     - array
     - GDS after the ECO round; sign-off without DRC
     - -38.3 (sign-off, SS); -91.3 before the round
     - -610 (sign-off)
     - -0.4 FF (sign-off)
     - 0
     - 0 router violations; DRC deck not run
     -
     - die 520.6 x 360.7 um

   * - :doc:`array-fifth-pass`
     - array
     - global routes (copies of 16 flops, band padded)
     - +17.0
     - 0
     - +10.0 FF
     - 0
     - not routed in this run
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-fifth-pass`
     - array
     - GDS, routing stopped after five iterations, no ECO round; sign-off without DRC
     - -67.3 (sign-off, SS)
     - -1,153 (sign-off)
     - -2.2 FF (sign-off)
     - 0
     - 1,708 router violations at the band's west end; DRC deck not run
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-sixth-pass`
     - array
     - detailed routing, wide trunk rule (stopped after iteration 13)
     - -78.5 (global routes, ``scan_out[0]``)
     - -78.5
     - +10.1 FF
     - 0
     - 160 router violations, Rect Only on the trunk's nets
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-sixth-pass`
     - array
     - global routes (trunk rule of double spacing)
     - +20.3
     - 0
     - +10.1 FF
     - 0
     - not routed in this run
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-sixth-pass`
     - array
     - GDS after the first ECO round; sign-off, DRC in a run of its own
     - -12.2 (sign-off, SS)
     - -82.4 (sign-off)
     - +2.3 FF (sign-off)
     - 0
     - 0 router violations; DRC deck: no marker beyond the stock blocks' rules (393 of 1,961 windows)
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-sixth-pass`
     - array
     - GDS after the second ECO round; sign-off, DRC in a run of its own
     - +1.4 (sign-off, SS)
     - 0 (sign-off)
     - +3.5 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (393 of 1,961 windows)
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-sixth-pass`
     - array
     - GDS after the third ECO round; sign-off without the deck (stopped)
     - -3.0 (sign-off, SS)
     - -3.2 (sign-off)
     - pass (sign-off)
     - 0
     - 0 router violations; deck not run to its end; 8 pins over 320 ps of slew at FF
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-sixth-pass`
     - array
     - GDS after the fourth ECO round; sign-off of slack, electrical and clocks only
     - -7.5 (sign-off, SS)
     - -21.5 (sign-off)
     - -0.13 FF (sign-off)
     - 0
     - 0 router violations; deck not run
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-sixth-pass`
     - array
     - GDS after the fifth ECO round and the trim stage; whole sign-off, SIGNOFF PASS
     - +5.1 (sign-off, SS)
     - 0 (sign-off)
     - +1.8 SS, +2.9 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (393 of 1,961 windows)
     -
     - die 520.6 x 361.8 um
   * - :doc:`clean-build`
     - tile
     - ``make signoff`` from a clean checkout; SIGNOFF PASS
     - +145.1 (sign-off, SS)
     - 0 (sign-off)
     - +6.0 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes
     - 40,017
     - 5,205 (60.7%)
   * - :doc:`clean-build`
     - array
     - ``make signoff`` from a clean checkout; SIGNOFF PASS, all 11 steps pass
     - +5.1 (sign-off, SS)
     - 0 (sign-off)
     - +1.8 SS, +2.9 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (393 of 1,961 windows)
     -
     - die 520.6 x 361.8 um
   * - :doc:`array-seventh-pass`
     - array
     - tree stage on the placement, seventh and last of its runs
     - -28.9 (placement RC, SS)
     - -65
     - +5.2 (placement RC)
     - not run
     - not run
     - 13,486 placed
     - die 520.6 x 360.7 um
   * - :doc:`array-seventh-pass`
     - array
     - global routes after repair
     - +20.0
     - 0
     - +10.0
     - 0
     - not run
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-seventh-pass`
     - array
     - GDS after the ECO round and the trim stage; whole sign-off, SIGNOFF FAIL
     - -62.0 (sign-off, SS)
     - -11,030 (sign-off)
     - met at SS, TT and FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes
     - 25,380
     - die 520.6 x 360.7 um
   * - :doc:`array-eighth-pass`
     - array
     - tree stage, first build (SRAM on the band tree's root), stopped after it
     - -229.1 (placement RC, SS)
     - -1,443
     - +5.3 (placement RC)
     - not run
     - not run
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-eighth-pass`
     - array
     - tree stage on the seventh pass's placement
     - -21.2 (placement RC, SS)
     - -59
     - +5.3 (placement RC)
     - not run
     - not run
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-eighth-pass`
     - array
     - global routes after repair
     - +19.7
     - 0
     - +10.0
     - 0
     - not run
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-eighth-pass`
     - array
     - detailed routes, extracted, before the ECO round
     - -108.5
     - -7,191
     - -24.2 (FF)
     - 0
     - 0 router violations
     -
     - die 520.6 x 360.7 um
   * - :doc:`array-eighth-pass`
     - array
     - GDS after the ECO round and the trim stage; whole sign-off, SIGNOFF PASS
     - +4.5 (sign-off, SS)
     - 0 (sign-off)
     - +10.2 SS, +4.7 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (393 of 1,961 windows)
     - 24,144
     - die 520.6 x 360.7 um
   * - :doc:`release-1.0`
     - tile
     - ``make signoff`` from a clean checkout and an empty build (e1db3ef); SIGNOFF PASS, and with ``--release``
     - +145.1 (sign-off, SS)
     - 0 (sign-off)
     - +6.0 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (36 of 96 windows)
     - 40,017
     - 5,205 (60.7%)
   * - :doc:`release-1.0`
     - array
     - ``make signoff`` from a clean checkout and an empty build (e1db3ef); SIGNOFF PASS, and with ``--release``; 15 of 15 steps pass
     - +4.5 (sign-off, SS)
     - 0 (sign-off)
     - +10.2 SS, +4.7 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (393 of 1,961 windows)
     - 24,144
     - die 520.6 x 360.7 um
   * - :doc:`release-1.0`
     - array
     - ``make signoff`` (e1db3ef) on a build that had kept every stage: the array's sign-off run started beside the tile's, and ``levels`` failed (14 of 15 steps); with b49f22c, 15 of 15
     - +4.5 (sign-off, SS)
     - 0 (sign-off)
     - +10.2 SS, +4.7 FF (sign-off)
     - 0
     - 0 router violations; DRC deck passes (393 of 1,961 windows)
     - 24,144
     - die 520.6 x 360.7 um

   * - :doc:`release-1.1-bench`
     - array, ECO
     - RTL bench, coverage and mutants on the patched copy (34127f9); each new check also run on the release 1.0 RTL, where it fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - :doc:`release-1.1-eco-trial`
     - array, ECO
     - the ECO's edits and repair on release 1.0's global-route database, legalized, not routed (trial)
     - +30.2 (placement estimate)
     - not run
     - +10.0 (placement estimate)
     - not run
     - not run
     - 417 cells added, 160 removed, 1,003 hold buffers
     - not run

   * - :doc:`release-1.1-eco-first-run`
     - array, ECO
     - the ECO's stage on release 1.0's final database, routed (0 violations), trimmed; the final stage stopped on two overlaps
     - -1440.7 routed, -679.0 after trim
     - not run
     - -8.0 routed, +5.3 after trim
     - not run
     - 0 (router)
     - 417 cells added, 173 removed, 383 hold buffers
     - not run

   * - :doc:`release-1.1-eco-first-run` (second run)
     - array, ECO
     - the same stage with the repair on placement estimates and start widths given back (f33cad4), routed (0 violations), trimmed; GDS not written, no sign-off run
     - -30.5 before routing (estimate), -234.8 routed, -144.1 after trim
     - not run
     - +2.1 before routing (estimate), +4.6 after trim
     - not run
     - 0 (router)
     - 417 cells added, 173 removed, 130 buffers, 303 hold buffers
     - not run

   * - :doc:`release-1.1-eco-third-run` (third run)
     - array, ECO
     - relaxation placement of the new cells and mixed parasitics (f5571d5), repaired, stopped in detailed routing once trials had found two causes
     - -22.6 before routing (mixed estimate)
     - not run
     - +10.0 before routing (mixed estimate)
     - not run
     - not run
     - 17 buffers, 270 hold buffers
     - not run

   * - :doc:`release-1.1-eco-third-run` (trial on ce2060c)
     - array, ECO
     - port loads joined past the hold chain, parasitics laid again after each repair step, start cells held in the second setup repair; trial up to routing
     - +30.0 before routing (mixed estimate)
     - not run
     - +10.0 before routing (mixed estimate)
     - not run
     - not run
     - 18 buffers, 81 hold buffers
     - not run

   * - :doc:`release-1.1-eco-third-run` (fourth run)
     - array, ECO
     - the trial's stage (ce2060c) on release 1.0's final database; ended by a session stop in the router's second iteration
     - +30.0 before routing (mixed estimate)
     - not run
     - +10.0 before routing (mixed estimate)
     - not run
     - 17,621 after the router's first iteration
     - 18 buffers, 81 hold buffers
     - not run

   * - :doc:`release-1.1-damaged-output`
     - array, ECO
     - RTL bench, coverage and mutants on the patch with the damaged-output rule (3da6f52); the new recovery runs fail on the patch before it
     - not run
     - not run
     - not run
     - not run
     - not run
     - 473 cells and 19 registers in the edits (synthesis)
     - not run

   * - :doc:`release-1.1-eco` (fifth and sixth runs)
     - array, ECO
     - the patch with the damaged-output rule on release 1.0's final database; stopped in legalization (DPL-0036 on five, then four registers in the full west end of the control band)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 473 cells, 19 registers, 1 tie cell
     - not run

   * - :doc:`release-1.1-eco` (seventh run)
     - array, ECO
     - points moved off the macros, legalization reach 200 um along the band (d9ebf8c); stopped 1 h 40 min into detailed routing on DRT-1231 at an untouched register
     - +25.0 before routing (mixed estimate)
     - not run
     - +10.0 before routing (mixed estimate)
     - not run
     - 4,424 after the router's iteration 1
     - 35 buffers, 87 hold buffers
     - not run

   * - :doc:`release-1.1-eco` (eighth run)
     - array, ECO
     - every signal net routed again (6bbd042); routed, trimmed, final, extracted and streamed to GDS; no sign-off run
     - +8.6 after the trim stage (the stage's extraction)
     - not run
     - -8.6 after the trim stage (two new registers)
     - not run
     - 0 after routing
     - 35 buffers, 87 hold buffers
     - not run

   * - :doc:`release-1.1-eco` (ninth run)
     - array, ECO
     - clean ``make signoff`` (7cc31dc, then fc56cba): release 1.0 rebuilt and signed off again (SIGNOFF PASS at both levels); the ECO with 14 delay cells at new registers' inputs (hold margin 30 ps) routed in 1 h 9 min, hold stage found no miss, trimmed, final and GDS built; its sign-off run did not finish before the session ended
     - -6.9 after the trim stage (the stage's extraction; clock-gate enables of the landing buffer and port_gate_3)
     - not run
     - +6.0 after the trim stage
     - not run
     - 0 after routing
     - 35 buffers, 87 hold buffers, 14 delay cells
     - not run

   * - :doc:`release-1.1-eco` (eleventh run)
     - array, ECO
     - the tenth run's build resumed (714f4cc): useful skew (8 clock buffers at 4 clock gates), routed in 2 h 10 min, trimmed, final and GDS built; sign-off: slack passed, clocks, electrical and frozen failed (clock-pin slew on one overloaded leaf, 19 slew misses, skewed gates not excepted); stopped in drc
     - +4.1 in sign-off (SS, port_gate_3)
     - not run
     - +4.2 in sign-off (FF)
     - not run
     - 0 after routing
     - 35 buffers, 91 hold buffers, 14 delay cells, 8 clock buffers
     - not run
   * - :doc:`release-1.1-eco` (twelfth run)
     - array, ECO
     - the changes after the eleventh run laid out on its kept build (6d390b1): 3 new clock leaves, slew repair of new nets, 2 clock buffers at 1 clock gate, routed in 2 h 19 min, trimmed, final and GDS built; SIGNOFF PASS sce_array_eco (30 checks, frozen, equiv, rtl, goals and lock among them)
     - +4.8 in sign-off (SS, u_stream_out.discarding)
     - not run
     - +2.1 in sign-off (FF)
     - not run
     - 0 after routing; 0 in sign-off (routing and the DRC deck)
     - 672 added and 173 removed (goals); 65 buffers, 89 hold buffers, 13 delay cells, 2 clock buffers, 3 leaf buffers among the added
     - not run

Cells count every placed instance but taps and end caps (the ``report-tile``
and ``report-array`` targets). The array's figures are its own cells, with the
tiles as macros.

Other records: :doc:`scan-and-xprop` (scan shift through every chain of both
levels, and the four-state simulation of the array's RTL).
