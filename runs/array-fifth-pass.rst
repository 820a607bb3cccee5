Array, fifth pass: registered AXI4-Lite readies, a finer tree and a denser M8 mesh
==================================================================================

The array rebuilt from synthesis on the RTL of commit 5e6f95c, with the
tile's views of the third pass (the tile is unchanged). Stages ran on 4
threads, global placement on 8 and detailed routing on 12. Setup is at SS
and hold at FF, from each stage's own reports, unless a line says
otherwise.

RTL
---

Two changes came from the fourth pass's sign-off run.

- The AXI4-Lite readies are registers. ``awready`` and ``wready`` rise
  together for one cycle after a cycle in which ``awvalid`` and ``wvalid``
  were both high, and ``arready`` likewise after ``arvalid``, so a read and
  a write offered together are still accepted together, one cycle later.
  The shift-mode path from ``s_axil_awvalid`` to ``s_axil_wready``, which
  missed by 347.7 ps, is gone. The bench's ready checks follow the new rule
  and fail on the old RTL (``+test=registers``: "s_axil_arready is 1 after a
  cycle with arvalid 0").
- The output FIFO's load enables are selected by ``m_axis_tready`` in a
  kept module of its own (``sce_load_select``). Flattened, synthesis had
  folded the select three and four gates deep into the logic ahead of the
  clock gates' enables. It is now an AND and an AO21 (SLVT).

``signoff run signoff/sce_array.toml --only lock,design,bench,coverage,mutants``
passed on that commit: 14 of 14 bench runs, coverage 3 of 3, mutants 2 of 2
(the tile's known survivor in ``sce_exchange`` stays).

Power grid
----------

The drop on VSS at the SRAM came from the distance to the bumps, not from
the SRAM's own pins. A probe of the static drop on the fourth pass's final
database, with sign-off's sources and powers, showed the cells beside the
SRAM already at 16.9 mV and the whole west strip at 14 to 17 mV. The nearest
VSS bumps stand about 40 um east of the SRAM, and with M8 at a 25 um pitch
the current ran east on a few M8 straps (about 2 mA each). Finer M5 over the
SRAM changed the drop from 2.70% to 2.66%; M8 at 6.4 um, the closest pitch
for its width and spacing, gave 1.23%.

======================  =============  =============
Grid (fourth pass DB)   VSS            VDD
======================  =============  =============
M8 at 25 um             2.70%          1.83%
Finer M5 over the SRAM  2.66%          1.63%
M8 at 6.4 um (kept)     1.23%          0.84%
======================  =============  =============

M8 carries no signals, since the array routes on M1 to M7. Sign-off counts
the SRAM at its own 2.32 mW plus the 4 mW of ``power.macro_mw`` (6.32 mW).

Clock tree
----------

``array_cts.tcl`` changed in four places, measured on the fourth pass's
placement with placement parasitics (a probe, one corner a session):

- Clock-gate copies drive at most 12 flops within 24 um, and the gate
  itself moves to the centre of its first group. With 16 flops a copy and
  the gate left where placement put it, a copy drove up to 140 um of wire.
  Clock slew at the registers at TT fell from 253 ps (230 pins over 60 ps)
  to 27.7 ps.
- The free flops' buffers are BUFx4f, grouped like the gates' copies
  (138 to 20.4 ps of slew at TT).
- The trunk's leaf buffers stand on the nearest legal row below each tile
  pin. Row 0 has no rows above the band, and its leaves had been legalized
  7 um into the band; on the routed array of the fourth pass row 0 clocked
  8 to 17 ps after row 1.
- The trunk's nets above the leaves get twice the width and spacing. The
  root net's halves had run on M4 and M6 (3 to 6 ps apart).

Port register skew at SS fell from 90.5 and 89.5 ps (clk, lite_clk) to 29.5
and 29.3 ps, and the tile pins' spread on the global routes from 6.9 to 2.9
ps.

Repair on the global routes
---------------------------

=============================================  =======  ======  ========================================
Global routes after repair                     Setup    Hold    Worst setup endpoints
                                               (ps)     (ps)
=============================================  =======  ======  ========================================
New RTL, the fourth pass's tree                -24.7    +10.1   enables of ``_12622`` copies (m_axis)
New tree, copies of 12 flops                   -28.8    +9.1    ``scan_out[30]``; enables +9.0
New tree, copies of 12 flops, band padded      +9.0     +10.0
New tree, copies of 16 flops, band padded      +17.0    +10.0
=============================================  =======  ======  ========================================

On the first of these, the path from ``m_axis_tready`` to its worst clock
gate took 260 ps, 110 ps of it in wires, to a gate whose clock pin stood
124 ps ahead of the reference register. The tree's copies at their flops'
centre took that path off the list. The global-route stage now repairs
``scan_en`` with its case lifted, and its second round of setup repair
keeps 20 ps, for the band's long nets, which read up to 69 ps worse once
routed in the fourth pass.

Detailed routing
----------------

Three detailed routes of this pass stalled at the band's west end, at the
foot of the SRAM's interface column (x 20 to 50 um):

=====================================  ======  =====  =====  =====  =====  =====
Run (global routes)                    It. 0   It. 1  It. 2  It. 3  It. 4  It. 5
=====================================  ======  =====  =====  =====  =====  =====
Fourth pass, for comparison            10,817  3,193  2,738  684    559    476
Copies of 12 flops                     12,585  4,757  4,156  2,130  1,931  1,788
Copies of 12 flops, band padded        14,686  6,291  5,510  2,678  2,223
Copies of 16 flops, band padded        13,475  5,346  4,565  2,159  1,898  1,708
Fourth pass's tree, band padded        11,226  3,800  2,624  602
=====================================  ======  =====  =====  =====  =====  =====

The router's report after iteration 5 of the first run put 1,576 of its
1,835 violations in x 20 to 40 um and y 0 to 10 um (699 end-of-line
keep-outs, 512 shorts, mostly on M2). Those rows held 129 flops of the
stream FIFO's entry, 73 of the key, the column port's flops and 31 clock
gates and copies, at 73 to 79% of cell area in 10 um stretches. The
fourth pass had 451 violations there after five iterations and converged.

- Padding of two sites on each side for the cells there
  (``array_padding.tcl``) took the densest stretches from 79 to 62% and from
  78 to 73%, and routing converged no better. Four sites for the flops
  and gates overflowed the global routes.
- Copies of 16 flops (as in the fourth pass, but within 24 um) left 18 gates
  in that stretch (341 copies in all, 463 at 12). The global routes met
  setup (+16.95 ps) and hold (+10.01 ps) with no overflow.

Placement differs from the fourth pass too, since the RTL changed. The
two global placements now run on 8 threads (4 before), but a rerun on 4
threads gave a database identical to the byte, so the thread count is not
the cause. The last row separates the rest: the same placement and
global-route stages with the fourth pass's tree stage (``array_cts.tcl`` of
commit db46718) reached 602 violations after iteration 3, as the fourth
pass did, with setup -7.3 ps and hold +9.2 ps after the tree stage's
repair. It was stopped
there at the end of the session. The new tree's copies at their flops'
centre and the grouped free-flop buffers are what crowd the band's west
end; the next tree has to keep the clock slew and port skew that they won
without that.

The routed database
-------------------

With no route converging in time, the last run (copies of 16 flops, band
padded) ended
detailed routing after five iterations (``ROUTE_END_ITER=5``), at 1,708
violations, 1,434 of them in x 30 to 50 um and y 0 to 10 um: the padding
moved the crowd 10 um east. The stage then kept the routed database without
an ECO round (``ECO_ROUND=0``), and ``make gds-array`` wrote the GDS. On its
extracted routes setup was -67.3 ps at SS and hold -2.2 ps at FF. This run's
stages, from the tree on, ran in a second checkout with the same scripts,
and its build was copied into this one. Its tree stage's script differed
from commit e378f03 only in a comment, and the stage's content sum was
written again for that.

Sign-off
--------

``signoff run signoff/sce_array.toml --record -j 12``, every check but
``drc`` and ``faults`` (commit e378f03, with the routed database above):

=========================================  ======================  =====================
Item                                       Fourth pass (final)     Fifth pass
=========================================  ======================  =====================
Setup, functional, SS                      -38.3 ps (35 ends)      -67.3 ps (59 ends)
Scan outputs, functional, SS               -2.7 ps                 -54.5 ps (12 ports)
Hold, functional, FF                       -0.4 ps                 -2.2 ps (2 ends)
AXI4-Lite ready, shift mode, SS            -347.7 ps               met
Slew over the library's 320 ps             41 pins                 164 pins
Clock slew at TT (at most 60 ps)           210 ps, 297 pins over   47.4 ps, none over
Port register skew, SS (at most 62.5 ps)   88.3 ps                 34.2 ps (clk), 40.7 ps (lite_clk)
Static drop, VSS and VDD (at most 2%)      2.70%, within 2%        1.32%, 0.84%
Routing and LVS                            pass                    fail (router violations)
=========================================  ======================  =====================

- The setup misses run from the SRAM's read data (``rd_out``) to the
  enables of column 3's clock-gate copies, across the band from its west
  end, where the router left its violations and detours. The worst output
  is ``scan_out[7]``, from tile row 3 to the south edge.
- The slew misses are the test enables of the column ports' clock-gate
  copies (``scan_en``), up to 0.419 ns. The global-route stage's repair with
  the case lifted found only 11 nets over on the estimates.
- Routing and LVS fail on the router's violations: 32 shorts, VDD to VSS
  among them, each named net among the router's violations at the band's
  west end.
- Every other check that ran passes: lock, design, size, structure, equiv,
  bench, placement, coverage, crossings, rtl, grid, gatesim, parasitics,
  corners, macros, exceptions, constrained, sdc, power, mutants, levels,
  goals, clocks and ir. Sign-off now counts each tile at the 6.488 mW of
  its own run, so the array's power reads 115.0 mW (11.5 before).

Clock insertion (``array_insertion.tcl``, run one corner a session on the
final database, outside the Makefile) is at most 496.4 ps at SS (569.3 in
the fourth pass), 379.8 ps at TT and 327.3 ps at FF. The 16 tile clock pins
spread over 13.0 ps at SS, 11.7 at TT and 11.1 at FF, within the trunk's
20 ps. The band's flops average 459.9 ps at SS against 467.4 ps at the
tiles' flops.

Flat timing (the flat session on the model session's reference registers,
run one session a view and corner, outside the Makefile, on the same
database) agrees within 2.5 ps at SS, 2.7 ps at TT and 2.5 ps at FF for all
132 groups (10,968 pins a corner, 596 untimed in both views).

The DRC deck did not run. It needs about two hours of the whole machine
on this die, and routing is not clean.
