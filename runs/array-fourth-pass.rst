Array, fourth pass: fences, the SRAM's interface column and detailed routing
============================================================================

The array rebuilt from synthesis with ``make route-array`` (stages on 4
threads, detailed routing on 12), on the tile views of the third pass.
Setup is at SS and hold at FF, from each stage's own reports.

Placement in fences
-------------------

``array_global_place.tcl`` now places twice. The first placement decides
which cells belong to the west strip, and the second keeps each cell in a
fence, one over the band's rows and one over the west strip, at a target
density of 55% (the first stays at 62%). The fences come off before
legalization. The third pass's trial of fences at 62% left the band's west
end at 96% after the tree and repair, under the stream FIFO and the hold
buffers of its inputs; the stream input pins now spread over the whole
width of column 0, as the output pins did over column 3.

Hold repair takes the kit's HB delay cells first, which the platform bars
with its other ``*xp*`` cells, and plain buffers after them. On the tree
database of the third pass's fence trial the delay cells took 232 um2 of
hold cells (2,277 ``HB4xp67``) and met hold at +9.7 ps, where buffers alone
took 371 um2 (5,084 ``BUFx2``) and stopped at -47.9 ps.

Cell area over row area in 25 um stretches of the band's rows, after
repair on the global routes:

================================  ======  ===========================================
Database                          Band    Densest stretches
================================  ======  ===========================================
Third pass, routed trial          61%     87-88% at x 25-50 and 125-150, 92% at 375-400
Fourth pass, first run            61%     76% at x 75-100, 78% at 100-125
================================  ======  ===========================================

The SRAM's interface column
---------------------------

Detailed routing on the first run's global routes went from 19,026
violations after iteration 0 to 11,689, 9,715, 7,063, 6,375 and 5,935 after
iterations 1 to 5. The router's report after iteration 5 put every one of
the 5,935 in the west strip, at x 18 to 24 um and y 20 to 90 um: the
column of cells between the SRAM's pins and the first tile column. The band
had none. The column was 6.1 um wide and packed to 64-66% over y 30 to
80 um, with the SRAM's 267 signal nets on M4 turning south through it to
the band. We stopped the run after iteration 6.

The column is now 14 um from the SRAM to the tiles (12.2 um of cells), and
the micron beside the SRAM's pins is kept free of cells. The die grew from
514.51 to 520.56 um wide, and the bump feed points were written again for
it (70 VDD and 70 VSS pads).

Repair on the global routes
---------------------------

After the first round of repair, setup was +5.6 ps in the resizer's own
report, and -35.3 ps after the incremental reroute, on four clock-gate
enables. The nets that repair touched were routed again without regard to
resistance. A second round of setup and hold repair now follows, and then
a second reroute. Setup repair in that round left the stream FIFO's inputs
13 ps short of hold until hold repair was added to it.

=====================================  =======  ========  =======
Global routes after repair             Setup    TNS       Hold
                                       (ps)     (ps)      (ps)
=====================================  =======  ========  =======
Third pass (kept)                      -89.1    -741.4    +9.5
Fourth pass, first run                 -35.3    -115.5    +9.8
Fourth pass, 14 um column, two rounds  -34.5    -395.5    +10.0
=====================================  =======  ========  =======

The failing endpoints are the enables of two band clock gates' copies,
``_12283__split_4`` to ``_7`` and ``_12281__split_4`` and ``_7``. Their
path starts at ``m_axis_tready``, 812 ps into the cycle, and runs through
four gates and two buffers to clock gates whose clock pins sit about
120 ps before the mean flop arrival. Global routing had no overflow.

The functional-mode scan outputs now keep 400 ps outside the array (they
had the status budget of 625 ps), and they pass with 4 ps or more.

The SRAM's write data
---------------------

Detailed routing with the wider column went from 13,373 violations after
iteration 0 to 5,649, 5,707, 3,783, 3,419, 3,407 and 3,372 after
iterations 1 to 6, and we stopped it there. The report after iteration 5
put all 3,407 in x 23 to 29 um and y 50 to 70 um. Cells now packed that
part of the column to 72% and 81% in 10 um steps of height, while the rest
of it stood below 30%:

- the 128 microcode write data registers (``u_control_regs.ucode_data``,
  36 um2), which drive the SRAM's write data pins at y 40 to 77 um;
- 32 um2 of hold delay cells on those pins.

Hold repair had sized those pins for the SRAM's clock wire as placement
parasitics read it: the SRAM joins the nearest leaf of the band's tree,
100 um from its clock pin, and that wire read 102 ps with the pin's 25 fF
at its end. On the global routes the same wire read 47 ps, and the write
data pins then had +99 to +127 ps of hold slack at FF (+332 to +400 ps at
SS). Two changes followed:

- ``array_cts.tcl`` puts a buffer at the SRAM's clock pin;
- ``array_global_place.tcl`` places the write data registers in a fence of
  their own, 20 um high, in the strip just above the SRAM, and a partial
  blockage holds the column to half its area in the placer.

Detailed routing
----------------

With the write data registers above the SRAM, the column stood at 44% or
less and the band at 70% or less after repair on the global routes (setup
-22.1 ps on clock-gate enables, hold +10.0 ps, no overflow). Detailed
routing on 12 threads (``make route-array``) then converged:

=========  ==========
Iteration  Violations
=========  ==========
0          10,817
1          3,193
2          2,738
3          684
4          559
5          476
6          387
7          342
8          233
9          152
10         59
11         1
12         0
=========  ==========

It took 36 minutes. The report after iteration 5 put 451 of its 476
violations in the band's rows at x 20 to 30 um, where the SRAM's nets come
down the column into the band. Antenna checking found no violation (the
kit's technology LEF has no antenna rules).

Timing on the routed array
--------------------------

On the extracted routes, setup was -91.3 ps at SS and hold -6.7 ps at FF.
Every failing setup endpoint was the enable of an output clock-gate copy
(``_12276__split_*`` to ``_12283__split_*``). The worst path starts at a
column port's ``landed_valid`` register, whose clock came 74 ps late from a
free flops' buffer (``clk_free7469``, a BUFx2 driving six flops over 47 fF
with 298 ps of slew), runs through the four column ports' merge chain and
the band's long wires, and ends at a gate whose clock pin is 120 ps ahead of
the mean flop arrival.

The routed array also had 248 slew violations against the library's
320 ps. 203 were the test enables of the clock-gate copies, on ``scan_en``,
which repair leaves alone because the SDC holds it at 0 in functional mode,
and the rest the inputs of channel buffers.

``array_eco.tcl`` now runs a round whenever setup or hold fails. The round:

- lifts the case on ``scan_en`` for one ``repair_design``;
- resizes each free flops' clock buffer whose slew exceeds 80 ps to BUFx4f;
- puts buffers ahead of the clock pin of each clock gate whose enable
  misses setup while its flops launch with room to spare (useful skew);
- repairs setup and hold, legalizes only new and resized cells, and routes
  the nets that changed.

The first rounds rerouted only the nets of new, resized or moved cells, and
then those of their neighbours within 1 um as well. Each time the router
stopped about ten minutes into its first iteration::

    [ERROR DRT-1231] Pin u_control_regs.ucode_data\[35\]$_DFFE_PP_/D does not have access point

The register was not touched by the round. The round now keeps the global
routes and routes every signal net again.

The round added 194 clock buffers ahead of 57 clock-gate copies, resized 4
free flops' clock buffers and 27 other cells, and inserted 306 hold cells,
and its electrical repair put 17 buffers on 15 nets (``scan_en`` among
them). Detailed routing of every net on the kept global routes went from
11,097 violations after iteration 0 to 0 after iteration 16, in 44 minutes
on 12 threads.

Sign-off
--------

``signoff run signoff/sce_array.toml --record`` on the final database and
GDS (commit ca0935c), every check but ``drc`` and ``faults``, on 8 threads:

==========================================  =====================  ======================
Item                                        Before the ECO round   After it (final)
==========================================  =====================  ======================
Setup, functional, SS                       -91.3 ps (62 ends)     -38.3 ps (35 ends)
Scan outputs, functional, SS                -56.8 ps               -2.7 ps
Hold, functional, FF                        -1.9 ps                -0.4 ps
Hold, functional, SS                        -6.7 ps                met
AXI4-Lite ready, shift mode, SS             -348.1 ps              -347.7 ps
Slew over the library's 320 ps              234 pins               41 pins
Clock slew over 60 ps, TT                   320 pins               297 pins
Port register skew, SS                      71.8 ps                88.3 ps
Static drop, VSS                            2.70%                  2.70%
==========================================  =====================  ======================

The ``levels`` check needs the tile's own whole run on the same GDS and RTL
under ``build/signoff/sce_tile``. ``make signoff-tile`` ran there after the
array's run and gave SIGNOFF PASS, and ``levels`` alone then passed.

The run before the round was made on a copy of the routed database with
``ECO_ROUND=0``, outside the Makefile's stages. Every other check that ran
passed on both: equivalence with the synthesized netlist and with the RTL,
structure, crossings, placement, macros, grid, routing (no open, short or
rule violation), antennas, power, LVS by tracing, corners, parasitics,
the SDC checks, the bench, coverage and the gate-level simulation.

- The remaining setup misses are the output clock gates' enables from
  ``m_axis_tready``. The round skewed only gates whose flops had twice the
  needed margin, and the reroute of every net read worse than the
  estimate that the round worked on.
- The AXI4-Lite write ready is a combinational function of
  ``s_axil_awvalid`` and ``s_axil_wvalid`` (``write_accept``). In shift
  mode each port keeps 5 ns of the 10 ns period outside the array, so no
  path from an input to an output can meet it. The fix is a registered
  ready in the RTL.
- The slew misses are the test enables of column-port clock-gate copies
  (0.397 ns).
- The clock slew misses (210 ps at TT at ``key[240]``) and the port
  register skew come from the band's and the lite_clk tree's leaves.
- The drop on VSS is at the SRAM, whose 4 mW reach the grid through its
  own pins.

Clock insertion (``make insertion-array``, the tiles' own latency from
their views) is at most 569.3 ps at SS, 424.3 ps at TT and 350.8 ps at FF,
within 600 ps. The 16 tile clock pins spread over 26.3 ps at SS, against
20 ps for the trunk. The band's flops average 474.5 ps at SS against
484.2 ps at the tiles' flops (tile pins 248.9 ps plus the view's 235.3 ps).

The whole-array DRC deck ran only on the GDS from before the round (a
copy, outside the Makefile's stages) and had not finished at the end of
the session.

Flat timing
-----------

``make flat-timing`` compares the array timed on the tile's views with the
array timed flat (both netlists, every tile copy's parasitics), pin by pin
at the tiles' boundaries, in one ``sta`` session a view and corner:

======  ============  ===================  ==============================
Corner  Pins timed    Other 124 groups     8 groups on the scan ports
======  ============  ===================  ==============================
SS      10,968        within 2.7 ps        up to 31.8 ps
TT      10,968        within 2.7 ps        up to 19.8 ps
FF      10,968        within 2.8 ps        up to 40.3 ps
======  ============  ===================  ==============================

The groups that differ are the scan inputs of row 0, fed from the array's
scan input ports, and the scan outputs of row 3, which drive its scan
output ports. The SDC times ports from the register nearest the mean clock
arrival, and that mean counts the tiles' flops only in the flat view. The
script fails, as it must, on the 128 pin checks beyond 10 ps.
