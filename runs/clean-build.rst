Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone, whose build folder was empty at the
first start, and ended on commit 470c6ae: both levels from synthesis to GDS, ECO rounds and the trim stage
included, the sign-off command on each level with ``--record``, and our own
scripts. Nothing was copied into the build. The stages ran at the
Makefile's thread counts (4, with 8 for the tile's detailed routing and the
array's global placement, 12 for the array's detailed routing and ECO
round).

Starts
------

The first start, on commit 4419d63, ran the steps one after another. We
stopped it once the tile's GDS was written, since the tile's sign-off run
and the scripts that need only the tile could run beside the array's flow,
and the Makefile now runs them so (commit d2403f0). The stages already
built were kept, and make decided what to rerun by their content sums.

The second start failed at once. Two makes checked the tile's stages at the
same moment, and both wrote the same temporary file of a content sum::

    mv: cannot stat 'build/sce_tile/floorplan.sum.new': No such file or directory
    make[1]: *** [Makefile:78: build/sce_tile/floorplan.sum] Error 1

One of them had moved a half-written sum into place, so the tile's
floorplan and ECO stages started again. We stopped it, and each sum is now
written through a temporary file of its own (commit 470c6ae). A test with
eight makes checking one sum at once left no stray file and no rerun. The
third start is the run below. It reran the tile's ECO round (its sum had
been rewritten by the failed start) and its views, which the new view
script rewrote.

Steps
-----

The first start (10:59 UTC) built the tile from synthesis to GDS in 84
minutes, 62 of them in detailed routing on 8 threads with other runs beside
it, and the array's netlist in 2 minutes beside that. The third start ran
from 12:25 to 15:21 UTC, and its log ends ``signoff: 11 passed, 0 failed``
(``build/signoff/steps``, one log a step).

======================  ===========  ===========  =========================================
Step                    Started      Ended        Result
======================  ===========  ===========  =========================================
signoff-builds          12:25        12:26        tile ECO round, final stage and GDS
gds-array               12:26        14:29        tile views, then the array from its scan
                                                  stage to GDS
signoff-tile            12:26        12:47        SIGNOFF PASS, beside the array's flow
clock-latency-tile      12:47        12:49        pass at SS, TT and FF
check-floorplan         12:49        12:49        pass
xprop-sim               12:49        12:49        pass
signoff-array           14:29        15:02        SIGNOFF PASS
insertion-array         15:02        15:04        pass at SS, TT and FF
flat-timing             15:04        15:18        pass at SS, TT and FF
check-floorplan-array   15:18        15:18        pass
scan-sim                15:18        15:21        pass, both levels
======================  ===========  ===========  =========================================

Rebuilt databases
-----------------

Every stage's database came out byte for byte the same as the one that the
figures of the run records tile-first-pass and array-sixth-pass come from:
the tile's from its scan stage to its final stage, its LEF and its three
Liberty views, and the array's from its scan stage to its final stage, the
trim stage's swaps included. Synthesis netlists differ only in the source
paths of their attributes, the SPEF files in their dates, and the GDS files
only in the dates of their library and cells (compared record by record).

Results
-------

The figures equal those of the same databases in the run records, as the
databases are the same.

==========================================  ======================  ======================
Figure                                      Tile                    Array
==========================================  ======================  ======================
Sign-off                                    SIGNOFF PASS, 26        SIGNOFF PASS, 28
                                            checks passed           checks passed
Setup, functional, SS                       +145.1 ps               +5.1 ps
Hold, functional, worst corner              +6.0 ps (FF)            +1.8 ps (SS), +2.9 ps
                                                                    (FF)
Clock latency and skew (our script, SS)     261.5 ps, 37.1 ps       insertion 581.3 ps
Static drop                                 0.22%                   VSS 1.41%, VDD 0.84%
Power (sign-off, TT)                        6.49 mW                 115.5 mW
Routing, LVS, DRC deck                      pass                    pass
Flat timing against the tile's views        \-                      within 2.5 ps at SS,
                                                                    TT and FF
Scan shift, 0 mismatches                    8 chains                37 chains
==========================================  ======================  ======================

The array's run reports ``lock`` as not applicable: the clone stood outside
the project's folder, where the command finds the locked limits, so it had
nothing to compare the project's copy with. The whole array run of the sixth pass, in the project's own
checkout, compared them and passed. The tile's run has no ``record`` to
judge, as before, and ``--record`` changed no file of the clone.

Open
----

- Hold at the array's registers stays thin (+1.8 ps at SS and +2.9 ps at
  FF), as in the run record array-sixth-pass.
- The array's hand-off views (``make abstract-array``) are not part of
  ``make signoff``; they were built from the main build's final database,
  which is byte for byte the database of this run.
