Release 1.0: sign-off from a clean checkout
===========================================

``make signoff`` ran on commit e1db3ef in a fresh clone placed beside the
project's own checkout, so that the sign-off command compared the project's
limits with the locked ones (``lock`` passed 2 of 2 at both levels). The
clone's ``build`` pointed at a new, empty folder outside the checkout, and
nothing was copied into it. The run built both levels from synthesis to GDS,
ECO rounds and trim stages included, ran the sign-off command on each level
with ``--record``, then our own scripts, the array's views and the hand-off
set. Stages ran at the Makefile's thread counts (4, with 8 for the tile's
detailed routing and the array's global placement, 12 for the array's
detailed routing and ECO round). It started at 03:15 UTC and its log ends,
at 06:29, ``signoff: 15 passed, 0 failed`` (``build/signoff/steps``, one
log a step).

Steps
-----

======================  ===========  ===========  =========================================
Step                    Started      Ended        Result
======================  ===========  ===========  =========================================
signoff-builds          03:15        04:12        the tile from synthesis to GDS, and the
                                                  array's netlist beside it
gds-array               04:12        05:42        the tile's views, then the array from its
                                                  scan stage to GDS
signoff-tile            04:12        04:25        SIGNOFF PASS, 28 checks passed
clock-latency-tile      04:25        04:27        pass at SS, TT and FF
check-floorplan         04:27        04:27        pass
check-final-tile        04:27        04:27        pass
xprop-sim               04:27        04:27        pass
signoff-array           05:42        06:10        SIGNOFF PASS, 29 checks passed
insertion-array         06:10        06:12        pass at SS, TT and FF
flat-timing             06:12        06:23        pass at SS, TT and FF
check-floorplan-array   06:23        06:23        pass
check-final-array       06:23        06:24        pass
scan-sim                06:24        06:26        pass, both levels
abstract-array          06:26        06:29        LEF and Liberty at SS, TT and FF, each
                                                  view's check passing
handoff                 06:29        06:29        25 files and a manifest; the LEF-pin and
                                                  manifest checks pass
======================  ===========  ===========  =========================================

Rebuilt databases
-----------------

Every stage's database came out byte for byte the same as the project's
build, from which the figures of the run records tile-first-pass and
array-eighth-pass come: the tile's from its floorplan to its final
database, global routes included, its DEF, netlist, LEF and three Liberty
views; the array's from its floorplan to its final database (tree, global
and detailed routes, ECO round, trim stage), its DEF, netlist, LEF and three
Liberty views. Two files differ:

- the synthesis netlists, in the source paths of their attributes;
- the array's detailed placement (``placed.odb``). The project's build had
  run that stage on 8 threads, and this run on the Makefile's 4; the
  detailed placer mirrored 4,871 cells in place of 4,870. The tree stage's
  database, and every one after it, is the same from either.

Results
-------

The figures equal those of the same databases in the run records, as the
databases are the same. They are the sign-off command's, from this run's
reports, unless a script is named.

==========================================  ======================  ======================
Figure                                      Tile                    Array
==========================================  ======================  ======================
Sign-off (``--record``)                     SIGNOFF PASS, 28        SIGNOFF PASS, 29
                                            checks passed           checks passed
Setup, functional, SS                       +145.1 ps               +4.5 ps
Setup, functional, TT and FF (worst of      +386.6, +440.4 ps       +128.6, +180.3 ps (both
register and output paths)                                          at output
                                                                    ``m_axis_tdata[63]``)
Hold, worst corner and mode                 +6.0 ps (FF, func)      +4.7 ps (FF); +10.2 ps
                                                                    at SS, +10.9 ps at TT
Clock latency and skew                      261.5 ps, 37.1 ps (our  insertion 570.9 /
                                            script, SS)             434.9 / 360.1 ps at SS
                                                                    / TT / FF (our script)
Port register skew, ``clk``                 22.1 / 21.8 / 22.8 ps   10.8 / 19.8 / 25.5 ps
                                            at SS / TT / FF         at SS / TT / FF (62.5
                                                                    allowed)
Worst data slew                             \-                      305.6 ps at SS (320
                                                                    allowed)
Static drop                                 0.22%                   1.40% (VSS)
Power (TT, workload)                        6.49 mW                 115.5 mW, the tiles'
                                                                    runs included
Die area                                    9,048.3 um2             187,776 um2 (goal
                                                                    187,950)
Routing, LVS, DRC deck                      pass                    pass (deck on 393 of
                                                                    1,961 windows)
Flat timing against the tile's views        \-                      within 2.5 ps at SS,
                                                                    TT and FF (132 groups)
SLVT share, routed (our script)             24.9%                   18.9%
Scan shift, 0 mismatches                    8 chains                37 chains
Array views against the session             \-                      900 check and 212 delay
                                                                    arcs within 1.8 ps
==========================================  ======================  ======================

``--record`` wrote ``runs/signoff.csv`` with the figures already committed:
the clone's copy was unchanged after the run.

Release bars
------------

On the same build and clone, with the release bars:

- ``signoff run signoff/sce_tile.toml --release -j 4 --out
  build/signoff-release/sce_tile``: ``SIGNOFF PASS sce_tile: 29 passed; not
  applicable: frozen, macros, antenna, rebuilt, levels``, with ``record``
  15 of 15 (the run's figures equal to ``runs/signoff.csv``), ``faults``
  2 of 2 and ``lock`` 2 of 2;
- ``signoff run signoff/sce_array.toml --release -j 9 --out
  build/signoff-release/sce_array``: ``SIGNOFF PASS sce_array: 30 passed;
  not applicable: frozen, antenna, rebuilt, faults``, with ``record`` 17 of
  17, ``levels`` 1 of 1 and ``lock`` 2 of 2.

The two ran side by side; the array's run took from 06:35 to 07:12 UTC.

A race in ``make signoff``
--------------------------

The run of the same commit in an older clone, whose build had kept every
stage of an earlier start (content sums decided that nothing was to be
rebuilt), gave ``signoff: 14 passed, 1 failed``. With the array's GDS
already built, the array's sign-off run started three seconds after the
tile's run had emptied its folder, and its ``levels`` check found no tile
run::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sce_tile: no run of its own has judged this GDS; see 'signoff help levels'

The same run also recorded 11.65 mW of power, since the tiles' power comes
from their own run: ``--record`` would have written that into
``runs/signoff.csv``, and the change was not kept. Run alone on that build
once the tile's run had ended, ``levels`` passed. Commit b49f22c makes the
array's sign-off run wait for the tile's to end. ``make signoff`` with it,
on the same build, then gave SIGNOFF PASS at both levels (the array's
``levels`` passing and power at 115.5 mW) and ``signoff: 15 passed, 0
failed``. From an
empty build, as in the release run above, the array's GDS takes 90 minutes
and the tile's run ends long before, so the race did not arise there.

Corrected figures
-----------------

The run record array-eighth-pass and the README gave the array's setup at
TT and FF as +134.4 and +191.2 ps. Those are the register paths alone
(``setup/func/TT`` and ``setup/func/FF``, both ``m_axis_tready`` to a clock
gate's enable). The worst setup at those corners is at the output
``m_axis_tdata[63]`` (``output_setup``): +128.6 ps at TT and +180.3 ps at
FF, in that run's report and in this one. The documents now give these.

Open
----

- The design's open items stand as before, and none is a check of the
  sign-off command: review rows R20 and R21 (RTL faults excluded by program
  rules, the RTL being frozen), the SRAM's typical-only view (timing through
  it, power and drop are estimates in that part), and the array's one
  surviving mutant in ``sce_exchange``, which Verilator cannot tell from the
  design.
- The DRC deck ran on 393 of the die's 1,961 windows, as the command
  samples them.
