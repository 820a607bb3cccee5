Array, eighth pass: hold delay where the early cone meets the band, the SRAM and our port registers clocked near their targets
==============================================================================================================================

The seventh pass's sign-off failed on three checks (run record
array-seventh-pass): setup at SS, the skew of the registers on our own
ports, and slew on two pins. This pass reran the array from its tree stage
on the seventh pass's placement (same synthesis, RTL of commit d7476b5,
same tile views), with the tree stage, the ECO round and the trim stage
changed for each cause, and the views' script changed for the array's
abstract. Stages ran on 8 threads, detailed routing and the ECO round on
12. Every stage's inputs, by the content sums that the build keeps, are the
files of commit d88c487. Setup is at SS and hold at FF unless a line says
otherwise.

Causes in the seventh pass
--------------------------

- **The input FIFO head's hold delay was never built.** The tree stage
  looked for the head's ``block_data`` nets, which synthesis had merged
  into the sequencer's chain-word multiplexer, so its loop matched no net.
  The hold repairs then put the delay on the paths themselves: on the
  routed seventh pass the shortest path from
  ``u_stream_in.entry_data[254]`` (early branch, 119 ps at FF) to
  ``g_column[0].u_column_port/block_chain[126]`` (334 ps at FF) held 15
  BUFx2 hold buffers, seven of them past the AO222 where the SRAM's read
  data joins, so the SRAM's paths to the block chain carried them too.
  The seventh pass held 5,991 hold buffers in all, 4,868 of them from the
  tree stage's repair.
- **The SRAM's clock hung on a band leaf 111.5 um away** (FLW-0060). The
  leaf's buffer drove 33.8 fF through 109 ps, and the SRAM's own clock
  buffer added 62 ps: 578 ps at SS against the block chain's 446 ps at
  sign-off. The SRAM's inputs had 182 ps of setup slack at SS.
- **Port register skew.** The nine registers that sign-off counts as port
  registers of ``clk`` (``core_rst_n`` on ``rst_n``, the four band chains'
  first flops on ``scan_in[32]`` to ``scan_in[35]`` and their last flops
  on ``scan_out[32]`` to ``scan_out[35]``) stood at 498 to 560 ps at SS,
  against a mean of 401 ps that the early branch's 1,051 flops pull down.
  Seven of the nine are gated.

Tree stage
----------

- **Early cone.** ``early_boundary`` in ``flow/scripts/hold_chains.tcl``
  takes the early registers' and the tie cells' outputs and every gate
  whose inputs all lie in that cone, and returns the load pins where the
  cone meets anything else: a gate with a band input, a band register, a
  macro. A path from the early branch into the band crosses one such pin.
  Each gets a chain of SLVT delay cells at its net's driver, sized like the
  input chains from the worst hold and setup slack through those pins.
  On the tree (a probe on the seventh pass's tree database), 1,403 nets
  met the band, 694 with a timed path and 285 short of hold; in the stage,
  1,130 cells on 286 nets (FLW-0116). The stage's hold repair then left
  2,831 hold buffers where the seventh pass's left 4,868.
- **SRAM clock.** The SRAM's clock buffer hangs on the tree net within 40
  um whose arrival brings the SRAM nearest the band's mean. A first build
  climbed the band's tree instead and reached its root by the clock port:
  that wire took 310 ps at SS, the SRAM stood at 557 to 637 ps, and hold
  repair filled the paths into it with buffers (setup -229.1 ps at the
  SRAM's ``addr_in[1]``); that build was stopped after its tree stage. The
  west strip's tree has buffers within 7 to 11 um of the pin, and the
  stage put the SRAM on ``clknet_2_1__leaf_clk_band_strip_net_regs`` at
  509.4 ps against the band's 509.9 ps at SS (FLW-0123).
- **Port registers.** The nine registers are found from the ports through
  buffers, and each, a gated one through a copy of its clock gate, hangs on
  the band's tree net within 80 um that clocks it nearest the mean of
  ``clk``'s registers (413.2 ps at SS on the placement), within 15 ps after
  and 30 ps before it: 406.9 to 425.8 ps (FLW-0124). The ECO round gives
  the gate copies (``port_gate_*``) no skew buffers.

=================================  ======================  ======================
Tree stage (placement parasitics)  Seventh pass            Eighth pass
=================================  ======================  ======================
Setup at SS                        -28.9 ps (TNS -65)      -21.2 ps (TNS -59)
Hold                               +5.2 ps                 +5.3 ps
Input chains                       2,120 cells             2,123 cells
Early-cone chains                  none                    1,130 cells
Hold repair buffers                4,868                   2,831
Endpoint chains                    26                      15
=================================  ======================  ======================

After repair on the global routes, setup was +19.7 ps and hold +10.0 ps,
with no overflow.

Detailed routing
----------------

Detailed routing on 12 threads ended at 0 violations after iteration 14,
in 37 minutes (57 in the seventh pass):

==========  ======  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==
Iteration   0       1      2      3      4    5    6    7   8   9   10  11  12  13  14
==========  ======  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==
Violations  14,161  4,351  3,716  1,054  377  262  165  82  47  34  22  16  12  12  0
==========  ======  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==

On the extracted routes setup was -108.5 ps (TNS -7,190.8 ps) and hold
-24.2 ps, with 1,108 pins over the round's 220 ps slew test. The worst
paths ran from the SRAM's read data to the block chain registers: at SS
the SRAM stood at 537.3 ps (late arrival, derated) and the block chain
registers at 528.6 ps on average, and the chain head
``g_column[2].u_column_port/block_chain[99]``, now clocked at the mean
(417.8 ps), read -108.5 ps. The SRAM's inputs kept 196.7 ps of setup slack
at SS and missed hold by 5.2 ps at FF. The nine port registers stood at
414.7 to 431.0 ps against a mean of 421.4 ps at SS, and at 251.7 to 285.4
ps against 262.1 ps at FF (a session of one corner each, our own reading).

ECO round, trim stage and GDS
-----------------------------

The round moved the SRAM's clock buffer to the west strip's root net,
predicted at 459.8 ps against a band mean of 525.4 ps (FLW-0128), gave 95
slow nets 378 buffers and sized 29 of their buffer drivers up to BUFx12f
(FLW-0092), put 105 clock buffers ahead of late clock-gate enables
(FLW-0084; the early gates and the port registers' gate copies were left
alone), repaired setup to +30.1 ps on its estimates (165 cells resized) and
hold to +10.0 ps (244 hold buffers, against 1,087 in the seventh pass), and
added or resized 1,556 cells in all. The reroute of every signal net on the
kept global routes ended at 0 violations after iteration 12:

==========  ======  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
Iteration   0       1      2      3    4    5    6   7   8   9   10  11  12
==========  ======  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
Violations  15,270  5,136  4,055  819  279  138  55  16  15  15  12  3   0
==========  ======  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

On the new routes setup read -158.0 ps and hold +4.7 ps (FLW-0102). The
worst ends were the output FIFO's ``m_axis_tdata`` entry registers, on the
early branch, whose data comes from the band through buffers and hold
buffers in RVT. The trim stage's 26 setup swaps took setup to +4.5 ps, with
no hold swap, and no pin stood over its slew limit (FLW-0103, FLW-0127).

Views
-----

The views' script now writes the routed session's arrival at every load of
each output's delay table and holds write_timing_model's values to the
session only at each table's heaviest load (commit b8d6b81). On the seventh
pass's final database, in a scratch folder, the SS view was then written,
with 900 check arcs and 212 delay arcs within 1.62 ps and the model's
largest gap -14.27 ps (``scan_out[36]`` rise at 1.44 fF). The tile's views,
which keep the old path, were written again byte for byte the same.

The check was seen to fail on two bad inputs, each a copy of the script in
a scratch folder on this pass's final database at SS: with the TT model put
in place of the SS model it stopped on the check arcs (FLW-0032,
``m_axis_tready`` setup 235.5 ps in the model against 340.0 ps), and with
every delay value of the SS model raised by 10 ps it stopped on the delay
arcs at the heaviest load (FLW-0035, ``irq`` fall at 92.16 fF, 366.9
against 356.9 ps).

``make abstract-array`` on this pass's final database wrote the LEF
(520.56 x 360.72 um) and the three Liberty views:

======  =================================  ======================================
Corner  Arcs held to the session           Model's largest gap, where
======  =================================  ======================================
SS      900 check, 212 delay, 1.79 ps      -12.33 ps, ``scan_out[36]`` at 1.44 fF
TT      900 check, 212 delay, 1.75 ps      -8.05 ps, ``scan_out[36]`` at 1.44 fF
FF      900 check, 212 delay, 1.71 ps      -5.76 ps, ``scan_out[36]`` at 1.44 fF
======  =================================  ======================================

``make port-arcs`` read them at 20 ps of data and clock slew and 11.52 fF
(``build/sce_array/reports/port_arcs.txt``, excerpt, ps from the clock edge
at the array's pin):

.. code-block:: text

   SS
   Inputs      Clock     Ports    Setup (ps)  at                       Hold (ps)  at
   stream      clk         131         378.8  m_axis_tready                -98.7  s_axis_tvalid
   AXI4-Lite   lite_clk     54        1304.6  s_axil_awvalid              -262.9  s_axil_wdata[31]
   rst_n       clk           1         554.0  rst_n                        -79.1  rst_n
   scan_in     clk          36         566.8  scan_in[23]                 -185.2  scan_in[32]
   Outputs     Clock     Ports   Latest (ps)  at                   Earliest (ps)  at
   stream      clk         131         341.3  m_axis_tdata[19]             288.0  m_axis_tdata[88]
   AXI4-Lite   lite_clk     39         663.5  s_axil_wready                573.7  s_axil_bvalid
   irq         clk           1         209.6  irq                          195.4  irq
   status      clk           4         232.1  status[1]                    189.6  status[3]

A stream input's setup of 378.8 ps fits the 400 ps that its 812 ps budget
and the 38 ps of uncertainty leave, and a stream output's latest arc, 341.3
ps, is within 380.9 ps (400 ps less the chip's 5% derate). The ``clk`` pin
loads 6.27 fF at SS (the trunk's port buffer and the early branch's tap),
``lite_clk`` 2.65 fF.

Own scripts on the final database
---------------------------------

- ``make insertion-array``: 570.9 ps at SS, 434.9 ps at TT and 360.1 ps at
  FF, within 600 ps (the band's latest flops; the tiles' 484.2, 384.0 and
  331.2 ps). The script times without derates; the SRAM's clock pin stood
  at 442.6 ps at SS.
- ``make check-final-array``: SLVT 18.9% (4,561 of 24,144 cells), the band
  at 66.1% routed and filled, its densest 10 um stretches 95.8 to 97.1%, at
  x 47.8 to 135.8 um (under columns 0 and 1); chains of 815 flops (4) and
  469.
- ``make flat-timing``: all 132 tile-pin groups within 2.5 ps of the tile
  models at SS, TT and FF.
- ``make scan-sim`` on the placed netlists: 37 chains, 0 mismatches.
- ``make handoff``: 25 files with their manifest; the LEF-pin check (442
  pins, 345 on M5 on the south edge, 95 on M4 on the west edge, 2 supply
  pins) and the manifest check pass.

Sign-off
--------

A first run of ``make signoff-array`` on the final database failed only on
the three pending rows of the seventh pass, which the command asked to
remove since nothing failed under them (electrical, slack and clocks); it
was stopped during its DRC run, the rows and the views' row were removed
(commit b6fffb1), and the whole run was made again. It ran in a clone of
commit b6fffb1 placed beside the project's checkout, so that ``lock``
compared the limits with the locked ones, on this build
(``signoff run signoff/sce_array.toml --record -j 13``), and ended in
SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sce_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ======================  ======================
Item                                       Seventh pass            Eighth pass
=========================================  ======================  ======================
Setup, functional, SS                      -62.0 ps (322 ends)     +4.5 ps
Setup, functional, TT and FF               met                     +128.6 and +180.3 ps
Hold, SS, TT and FF (both modes)           met                     +10.2, +10.9, +4.7 ps
Slew, worst pin at SS (320 ps allowed)     362.1 ps                305.6 ps
Port register skew (clk, SS, TT, FF)       122.7, 95.4, 81.7 ps    10.8, 19.8, 25.5 ps
IR drop, VSS and VDD                       1.34%, 0.85%            1.40%, 1.00%
Power, TT, workload                        115.6 mW                115.5 mW
Die                                        187,776 um2             187,776 um2 (goal met)
Cells, routed                              25,380                  24,144
=========================================  ======================  ======================

Setup at TT and FF is the worst of register and output paths, both at the
output ``m_axis_tdata[63]``. This record first gave +134.4 and +191.2 ps,
the register paths alone (corrected with the run record release-1.0).

- The worst setup path at SS runs from ``core_rst_n`` to the output FIFO's
  ``m_axis_tdata[26]`` entry register on the early branch (+4.5 ps); the
  worst hold paths are tile ``result_out`` into the column ports' landing
  registers (+10.2 ps at SS) and a scan hop in a column port (+4.7 ps at
  FF).
- The port registers stand 10.8 ps after the mean at SS (``core_rst_n`` at
  407.5 ps against 396.7 ps).
- The deck ran on 393 of the die's 1,961 windows, as the command samples
  them.

The figures went to ``runs/signoff.csv`` (``--record``).

The release bars were then read on the same build, in a clone of commit
8e5782f beside the project's checkout: ``signoff run signoff/sce_tile.toml
--release -j 3`` gave SIGNOFF PASS with 29 checks (``record`` 15 of 15
figures equal to ``runs/signoff.csv``, ``faults`` 2 of 2), and ``signoff run
signoff/sce_array.toml --release -j 6`` gave SIGNOFF PASS with 30 checks
(``record`` 17 of 17). This build is not a clean one, so it is not the
release.

Open
----

- The eighth pass was built stage by stage in the project's checkout, from
  the seventh pass's placement. ``make signoff`` from an empty build folder
  later rebuilt it byte for byte from its tree stage on (run record
  release-1.0).
- The tree stage's searches (the SRAM's and the port registers' nets) use
  placement parasitics; on the routes the port registers stood within 10 ps
  of the mean, the SRAM level with the band, which the ECO round then moved
  60 ps earlier. A later pass can move that target into the tree stage.
- The tree stage's copy of a clock gate for a port register repeats the
  lines of the gate split (flagged by ``duplicates``); the stage was not
  edited again, since any change to it reruns the array from its tree.
