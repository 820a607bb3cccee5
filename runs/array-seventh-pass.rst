Array, seventh pass: budgets from the pin, an early branch, band rows at 52%
============================================================================

The locked limits now count the stream, AXI4-Lite, ``irq`` and ``status``
budgets, and every port's budget in ``shift``, from the clock edge at the
array's pin, and both levels carry a goal on ``die_area_um2`` (9,050 um2 for
the tile, 187,950 um2 for the array). The array was rebuilt from its
synthesis on the RTL of commit d7476b5 (review row R19: ``s_axis_tready``
falls at the first edge of a core reset), with the tile's views of the
third pass (the tile is unchanged). Stages ran on 8 threads, detailed
routing and the ECO round on 12. Setup is at SS and hold at FF unless a
line says otherwise.

Band and outline
----------------

The rows are sized from the top's 2,001.0 um2 of cells at 52%, rounded up
to a pair of rows: 30 rows, 8.10 um, and a die of 520.56 x 360.72 um
(187,776 um2), within the goal. In the sixth pass's placement 141 of the
input FIFO's 520 entry flops, with their read multiplexer, stood in the
band's first 15 um east of the SRAM, drawn there by the sequencer. The
FIFO's port registers are now held over their pins through the second
global placement (652 of them: four entries over each input pin, one
register over each output pin), so the FIFO spreads along column 0.

``make check-floorplan-array`` on the placed database:

==============================  ==========================  ==========================
Band                            Sixth pass (rows at 46%)    Seventh pass (rows at 52%)
==============================  ==========================  ==========================
Rows                            34 (9.18 um)                30 (8.10 um)
Start (synthesized cells)       43.6%                       49.4%
Placed utilization              40.6%                       46.2%
Densest 10 um, placed           72.5% at x 19.8 um          77.8% at x 19.8 um
Second densest, placed          52.4%                       60.3%
==============================  ==========================  ==========================

The FIFO left the band's first 10 um, but that stretch still holds the
sequencer's end of the SRAM word, the key registers and the output side's
descriptor entries, and it is denser than before on the smaller rows.

Early branch
------------

``flow/scripts/early.tcl`` finds 1,051 flops and their clock gates (the
two FIFOs, their pointers, ``s_axis_tready``, ``irq`` and ``status``).
Under the tree builder each arm had three levels of buffers, and a stream
output read -29.1 ps before repair:

.. code-block:: text

   clk_early_tap/Y                30.3   43.4
   clk_early_east_middle/Y        55.6   99.1
   clk_early_east/Y               32.7  131.8
   clkbuf_0_clk_early_east_net/Y  27.7  159.5
   clkbuf_1_1_0_.../Y             33.7  193.2
   clkbuf_leaf_8_.../Y            39.5  232.7
   _12560_/GCLK (ICGx3)           39.1  271.8
   m_axis_tdata[5]$_DFFE_PP_/QN   69.9  342.3
   ...
   m_axis_tdata[5] (out)                429.1   required 400.0   slack -29.1

With one level of leaf buffers, each at a group of at most 8 sinks, the
branch reached its flops at 210.5 ps on average and 236.3 ps at the latest
(FLW-0063), and the worst stream output read -3.9 ps before repair. A first
build of the branch hung its tap on the band's tap by mistake (the band's
loop moved every other sink of the port net), which the SRAM's clock
landing on an early leaf showed.

Hold from the pin
-----------------

Counted from the pin with a minimum of 0, every input needs hold delay equal
to its registers' latency at FF: about 340 ps into the band and the
AXI4-Lite registers, 140 ps into the early branch. The tree stage was run
seven times on the same placement, each run changed by the last one's
paths (placement parasitics):

=====================================================  =========  ==========  =========
Tree stage                                             Setup      TNS         Hold
=====================================================  =========  ==========  =========
Hold repair alone                                      -117.6     -1,870      -89.9
Chains after the port buffers, RVT, 35/110 ps a cell   -151.3     -16,113     -43.9
Chains ahead of the port buffers and at the FIFO's     -351.7     -82,582     -22.7
head, RVT, 33/88 ps a cell
The same chains in SLVT, 33/62 ps a cell               -10.6      -36         -89.7
and chains at the endpoints left short of hold         -28.9      -65         +5.2
=====================================================  =========  ==========  =========

- Left to the hold repair, the delay went to the registers' data pins, and
  ``s_axil_araddr`` reached ``s_axil_rdata`` 117.6 ps late through three
  delay cells there and twelve in the decode.
- A chain after the port buffer leaves its last cell driving the whole
  net: ``rst_n`` reached ``s_axis_tready`` through a cell of 358 ps.
- RVT delay cells take 2.5 to 3.4 times as long at SS as at FF in a chain,
  so a chain sized for hold at FF overran setup at SS by up to 350 ps.
  From the kit's tables at 40 ps of slew and 1 fF, HB4xp67 takes 89.1 and
  49.1 ps (RVT), 67.8 and 40.9 ps (LVT) and 56.1 and 35.6 ps (SLVT) at SS
  and FF. The clock tree's own ratio is 1.55.
- The last misses were scan hops out of the early segments, whose early
  register also drives a stream output with a few picoseconds of setup, so
  the repair would not delay it (``landed_data[112]``, -167.7 ps through the
  whole repair).

The tree stage now builds SLVT chains ahead of each input's port buffer
and at the input FIFO's head (2,120 cells), frees only SLVT delay cells to
the hold repair, and ends with chains at the endpoints that the repair
leaves (26 cells).

Global routes and detailed routing
----------------------------------

After repair on the global routes, setup was +20.04 ps and hold +10.02 ps,
with no overflow. Detailed routing on 12 threads ended at 0 violations
after iteration 16, in 57 minutes:

==========  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==
Iteration   0       1      2      3      4      5      6      7      8    9    10   11  12  13  14  15  16
==========  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==
Violations  19,921  8,778  7,743  3,655  2,388  1,793  1,332  1,027  613  387  145  38  16  16  1   1   0
==========  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==  ==

The band under column 0 held 72 to 77 um2 of cells in each 10 um of its
81 um2 of rows on the global routes, 22 to 25 um2 of it delay cells for
the stream inputs and the FIFO's head.

On the extracted routes setup was -150.2 ps (TNS -25,489 ps) and hold
-18.2 ps. The worst paths run from the SRAM's read data through the
sequencer's chain word to the column ports' block chain registers, whose
clocks stood 113 ps before the SRAM's (461.6 against 574.7 ps at SS), and
through four hold buffers in the multiplexer that the FIFO's head shares.

ECO round, trim stage and GDS
-----------------------------

The round found 1,326 pins over its 220 ps slew test and gave 131 slow nets
465 buffers, put 119 clock buffers ahead of late clock-gate enables (the two
early gates among them were left alone), repaired setup to +30.1 ps and
hold to +10.0 ps on its estimates (1,087 hold buffers) and added or resized
2,046 cells in all. The reroute of every signal net on the kept global
routes ended at 0 violations after iteration 16, in 66 minutes:

==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ==  ==  ==  ==  ==
Iteration   0       1       2       3      4      5      6      7      8      9      10   11   12  13  14  15  16
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ==  ==  ==  ==  ==
Violations  25,478  12,131  10,957  5,669  4,254  3,667  2,997  2,617  1,996  1,459  401  142  15  2   2   2   0
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ==  ==  ==  ==  ==

On the new routes setup read -206.1 ps and hold -1.7 ps. The trim stage's
200 setup swaps and 5 hold swaps took them to -62.0 and +0.7 ps
(FLW-0102, FLW-0103). The round made setup worse than the routes it
started from (-150.2 ps). Its repair had no parasitics for the nets it made
(EST-0027), and the band under column 0 stood at 95% after it. Which of
the two cost more was not measured.

Without the round (``ECO_ROUND=0``, the trim stage on the routed database,
in a second build of the same scripts), the trim stage took setup from
-150.2 to -54.5 ps, and sign-off's timing groups read setup -54.5 ps,
hold -20.3 ps at SS (tile ``result_out`` into the column ports' landing
registers), 180 pins over the slew limit and the same port register skew
as below.

Probe: stream inputs over two columns
-------------------------------------

In a second build of the same scripts, with ``array_pins.tcl`` changed to
spread the stream input pins over columns 0 and 1 (an uncommitted probe),
the early branch reached its flops at 248.2 ps at the latest, the tree
stage left setup at -23.6 ps and hold at +5.0 ps, and the global routes
after repair met setup (+18.4 ps) and hold (+10.0 ps). The band under the
two columns held at most 68 um2 of cells in 10 um (84% of its rows) on the
global routes, against 77 um2 (95%) under column 0 alone here. It was not
routed.

Own scripts on the final database
---------------------------------

- ``make insertion-array``: 587.7 ps at SS, 448.7 ps at TT and 372.3 ps at
  FF, within 600 ps.
- ``make flat-timing``: all 132 tile-pin groups within 2.5 ps (SS) and 2.4
  ps (TT, FF) of the tile models.
- ``make check-final-array``: SLVT 14.7% (3,733 of 25,380 cells), the band
  at 67.0% routed and filled, its densest stretches 95.3 to 96.7%, all
  under column 0; chains of 815 flops (4) and 469.
- ``make scan-sim`` on the placed netlists: 37 chains, 0 mismatches.
- ``make abstract-array`` stopped at its own check on the SS view: the
  delay arc of ``s_axis_tready``'s fall read 289.2 ps in the model and
  299.8 ps in the session at 1.44 fF (FLW-0035, 2 ps allowed). The
  views were not written. A probe of the same scripts with the limit
  lifted, writing to a scratch folder, found two outputs off:
  ``s_axis_tready`` and ``scan_out[36]`` read 2.4 to 14.3 ps earlier in the
  model than in the session at their three lightest loads (1.44, 2.88 and
  5.76 fF), where the session's arrival does not move with the load, and
  every other delay arc and all 900 check arcs agreed within 2 ps. The
  cause was not found in this pass.

Sign-off
--------

``make signoff-array`` (``signoff run signoff/sce_array.toml --record`` on
11 jobs) on the final database and GDS ended in SIGNOFF FAIL, with 26
checks passed and three failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 2 pins over; worst slew_split18878/A 0.3621 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.062033 ns (at least 0), u_ucode_ram.u_sram/rd_out[26] to
                g_column[1].u_column_port/block_chain[126]$_DFFE_PP_/D; 322 of 13697 endpoints miss
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.12268 ns (at most 0.0625), u_stream_out.descriptor_entry[18]
                at 0.5236, mean 0.4009; 9 of 9 port registers over
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  goals        2 of 2 items passed

=========================================  ======================  ======================
Item                                       Sixth pass              Seventh pass
=========================================  ======================  ======================
Port budgets counted from                  the mean arrival        the pin
Setup, functional, SS                      +5.1 ps                 -62.0 ps (322 ends)
Hold, SS and FF                            +1.8 and +2.9 ps        met at SS, TT and FF
Stream, AXI4-Lite, irq, status ports       met                     met, from the pin
Slew                                       met                     2 pins at SS, 1 at TT
Port register skew (clk, SS)               45.5 ps                 122.7 ps
IR drop, VSS and VDD                       1.41%, 0.84%            1.34%, 0.85%
Power, TT, workload                        115.5 mW                115.6 mW
Die                                        188,339 um2             187,776 um2 (goal met)
Cells                                      18,680                  25,380
=========================================  ======================  ======================

- Setup: the worst paths run from the SRAM's read data through the
  sequencer's chain word to the column ports' block chain registers. The
  SRAM's clock reaches it at 578 ps, through a leaf of 109 ps over a long
  wire and the SRAM's own clock buffer, while the block chain registers
  clocked at 461.6 ps on the routes before the round, and five hold
  buffers stand in the chain word's multiplexer, which the input FIFO's
  head shares. Whether the head's own chains were capped by that shared
  setup was not looked into.
- Port register skew: sign-off holds the registers on ports whose budgets
  count from the mean within 62.5 ps of the mean. The early branch's 1,051
  flops are listed as clocked apart, but they pull the mean to 401 ps,
  and the nine registers on our own ports (the four band chains' first and
  last flops, on ``scan_in`` and ``scan_out``, and the core reset register
  on ``rst_n``) stand at the band's 523 ps.
- Slew: two inputs of the ECO round's slow-net buffers.

Open for the next pass: an earlier clock for the SRAM and hold delay for
the FIFO's head ahead of the chain word's multiplexer; the nine registers
on our own ports within the skew of the new mean; the stream inputs spread
over two columns, as in the probe, so that the band under them is not at
95% after routing; and the cause of the views' 10.6 ps difference.
