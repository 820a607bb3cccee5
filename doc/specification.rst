Specification
=============

Itasca-SCE is an array of 16 cipher engines for the crypto complex of a network
security processor. All 16 engines run one microcode program in lockstep on
independent 128-bit blocks, such as counter-mode blocks or packets that share a
cipher. It is built in ASAP7 and closed at 800 MHz (1.25 ns) at the SS corner
(0.63 V, 100 C). The chip carries four arrays.

The array is hardened in two levels. The tile (``sce_tile``) is one engine,
hardened once and placed 16 times. The top (``sce_array``) holds the 4 x 4 tiles
and a control band along its south edge with the sequencer, the 256 x 128
microcode SRAM, the control registers and the two AXI4-Stream ports. We plan
about 26,000 cells a tile and 13,000 for the top's own logic, or about 430,000
placed cells with one SRAM.

The array encrypts 16 AES-128 blocks every 48 cycles, which is 34 Gb/s at
800 MHz. It also runs ARIA with 128, 192 and 256-bit keys in both directions,
with no throughput target. Figures on this page are plan estimates unless a
sentence says otherwise. No measured results are given here.

Tile
----

A tile has four 32-bit clusters that together execute one 128-bit VLIW word each
cycle. Cluster ``j`` holds word ``j`` of the state, bytes ``4j`` to ``4j+3``. An
AES column or an ARIA word therefore stays in its cluster, and bytes move
between clusters only through the exchange crossbar. Each cluster contains:

* a register file of ``RF_ENTRIES`` 32-bit entries with three read ports and two
  write ports. ``RF_ENTRIES`` may range from 6 to 12, which is why the register
  fields are 4 bits wide. It is 6, the module's default. The first synthesis at
  8 entries gave 36,675 cells a tile against the planned 26,000, so we took the
  smallest size (see the trial-netlist run record). Every program uses R0 to R5.
* a fused ALU that computes ``rot(a + b + c)``, ``rot(a ^ b ^ c)`` or
  ``mix(a) ^ b ^ c``. The mix form uses the column-mix array of GF(2^8) constant
  multipliers (AES MixColumns and its inverse). Mix feeds only the XOR form, so
  MixColumns and AddRoundKey are one operation and the rotator stays off the
  mix path.
* four byte S-boxes.

S-boxes
~~~~~~~

Each S-box computes ``A2(inv(A1(x)))``, where ``A1`` and ``A2`` are programmable
affine maps (an 8 x 8 matrix and a constant) and ``inv`` is an inversion in a
tower field GF((2^4)^2). The change of basis between the cipher's field and the
tower field is folded into the programmed matrices, and the reference model
computes the maps for each cipher. This covers the S-boxes of AES, SM4 and
ARIA (S1, S2 and both inverses).

S-box position ``k`` (0 to 3) in a cluster has one map pair, shared by the four
clusters. One pass can therefore apply four different S-boxes. ARIA's odd rounds
use S1, S2 and their inverses in one order and its even rounds in the other. In
an even round we rotate each word by 16 bits as part of the key XOR, which
brings every byte to the position that holds its map. The crossbar pattern of
that pass undoes the rotation.

Exchange crossbar
~~~~~~~~~~~~~~~~~

The crossbar takes the 16 bytes from the S-boxes (a pass can bypass them) and
gives each of the 16 byte lanes any one of them, as set by a pattern table of
16 entries that the microcode writes. It shares the last cycle of a pass with
the second affine map. Because it gathers 128 bits from the full tile width,
it is the tile's main wiring risk and has its own band in the floorplan.

Round-key generator
~~~~~~~~~~~~~~~~~~~

The generator holds ARIA's four key words ``W0`` to ``W3`` (128 bits each), the
round-key register ``K`` that the four ALUs read as operand c (word ``j`` in
cluster ``j``), and a 32-bit register ``T``.

For ARIA it forms ``K = Wa ^ (Wb >>> r)`` with the right rotations 19, 31, 67,
97 and 109 of Table 1 (encryption round keys) in Section II.2 of *Design and
Implementation of ARIA Cryptic Algorithm*. *Implementation of ARIA Block
Encryption Algorithm* (Section 2.1) writes some of them as left rotations. The
test vectors of RFC 5794 (Appendix A) agree with the first paper, and we follow
it. ARIA's key initialization, which writes ``W0`` to ``W3``, and its decryption
keys are computed by microcode on the datapath.

For AES-128 the generator steps ``K`` in place. ``T`` comes from a key pass, in
which cluster 3's S-boxes take the last word of ``K`` rotated by 8 bits
(RotWord) and the crossbar writes the result to ``T``. The step operation then
XORs its Rcon immediate into ``T`` and forms each new word of ``K`` as the XOR
of the old words up to it and ``T``. A block starts by copying the stored AES
key from ``W0`` into ``K``.

Pipeline
~~~~~~~~

An instruction passes the chain register and one decode register in each
cluster, and then issues. ALU and key operations complete in their issue cycle.
A substitute-and-exchange pass applies the first map in cycle 0, inverts in
cycle 1, and applies the second map and the crossbar in cycle 2. The third word
after it can use the result.

Every piece of architectural state changes only through an operation, at a
fixed cycle from issue. The assembler rejects a program that reads a state
element while a write to it is in flight, or rewrites a map or pattern that a
pass in flight still reads. The sequencer can then insert bubbles anywhere, and
no stall signal reaches the tiles. The encoding, the exact latencies and these
rules are given in :doc:`isa`.

An AES-128 round takes four cycles:

=====  =============================================================
Cycle  Operations issued
=====  =============================================================
0      state pass (SubBytes and ShiftRows) and the key step
1      key pass on the new ``K``
2      free, used for stores
3      ``MIX`` with ``K`` as operand c (MixColumns and AddRoundKey)
=====  =============================================================

The key pass of round ``r`` writes ``T`` in time for the key step of round
``r+1``. The add-key in cycle 3 reads the ``K`` that the step wrote in cycle 0.

Top
---

Sequencer
~~~~~~~~~

The sequencer reads one microcode word a cycle from the SRAM and sends it to
the four columns at once. Bits [127:120] of a word are its control field. It
marks literals and key broadcasts, sets the loop address, loops back and
halts. The tiles never see these bits. A word that must wait is held, and a
bubble (valid low) goes out in its place. The bit assignments and the wait
conditions are in :doc:`interface`.

Chains
~~~~~~

Three registered chains run through each column of tiles, and each crosses a
tile in exactly one cycle:

* The instruction chain runs north. Row ``r`` issues each word ``r`` cycles
  after row 0.
* The input-block chain runs north. It carries blocks, which a tile takes into
  its mailbox when the row tag equals ``tile_row``, and broadcasts (key words
  and literals), which every tile takes into a separate broadcast register.
  Because the two registers are separate, a broadcast never disturbs a block
  that waits for its load.
* The result chain runs south. A store carries a column mask, and each tile
  whose ``tile_col`` bit is set puts its result on the chain. A store sent in
  one cycle lands in the band 4, 6, 8 and 10 cycles later, from rows 0 to 3.

Batches
~~~~~~~

The sequencer takes blocks from the 4-deep input FIFO and sends block ``i`` of a
batch to column ``i / 4`` with row tag ``i mod 4``. A column store then returns
four consecutive blocks, row 0 first, and the batch leaves in input order. The
load word waits until its batch has closed, and the next batch's blocks leave
only after the load has been sent, so one mailbox a tile is enough.

A batch normally closes at 16 blocks. It closes early when a block carries
``s_axis_tlast``, or when the input stays empty for the programmed time-out.
The empty slots of a short batch are computed and their results dropped. For
example, a 5-block packet fills column 0 and row 0 of column 1, and the output
carries 5 results with ``m_axis_tlast`` on the fifth.

A program's stores return the batch loaded one iteration earlier. When input
stops, the last batch would stay in the tiles. To avoid this, the time-out also
closes an empty batch while results are still unstored. That extra iteration
pushes the last real results out.

Output credits
~~~~~~~~~~~~~~

Results on the chain cannot be stopped. The sequencer therefore holds a store
until the landing buffer (4 words) and the output FIFO (4 words) have room for
its 4 words. Words still on the chains count as used. Stores are also at least 8
cycles apart, and the four stores of a batch take about 32 cycles of the
iteration.

Start and stop
~~~~~~~~~~~~~~

A start loads the program counter and loop address from ``PROG_ADDR``. A stop
closes the input port, lets the blocks already in the input FIFO form batches,
and runs until the program reaches a load with nothing left to load or store.
A ``HALT`` word also stops the program. The microcode can be written only while
the sequencer is stopped. The control registers are listed in
:doc:`interface`, with the outcome wherever two requests meet.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the 800 MHz core clock. ``lite_clk`` is the 400 MHz AXI4-Lite clock,
an input from the chip's own divide-by-two of the core clock, with its rising
edges on rising edges of ``clk``. The SDC gives both clocks a rising edge at
time zero and no clock groups. Every path between them is then an ordinary timed
path of one core cycle, and there are no synchronizers. A register on
``lite_clk`` holds its value for two core cycles, so the core must act on a
command from the control registers once and not in both cycles. A toggle passed
to the core does this.

Resets
~~~~~~

Both resets are synchronous and active low, because ASAP7 has no scan flop with
an asynchronous reset. Both clocks must run while either reset is asserted.

``rst_n`` resets the core. It is registered in the band and again in each tile,
and must be held for at least 8 ``clk`` cycles to cover those two stages, the
four chain rows and the S-box pipeline. On its own it empties the sequencer,
FIFOs, landing buffer, descriptors, counters and chains, and keeps the
microcode, the control registers and the tiles' architectural state. The
AXI4-Lite slave keeps working.

``s_axil_aresetn`` resets the control registers only. It must be held for at
least 2 ``lite_clk`` cycles (4 ``clk`` cycles). On its own it returns every
control register to its reset value while the core keeps running the program.

No port accepts a transfer while the logic behind it is in reset. The full
table of what each reset does, and the first cycle in which each port accepts a
transfer again, is in :doc:`interface`.

Modes
~~~~~

There are two modes. In ``func`` the clocks run at 1.25 ns and 2.5 ns and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1, every clock gate passes its
clock, both clocks run at 10 ns, and every port has a 5 ns budget.

Scan
~~~~

Every flop is a scan flop, inserted by the flow after synthesis. A tile has 8
chains of about 500 flops. At the top the chains of one column are joined
through its four tiles, giving 32 chains of about 2,000 flops. The band's core
flops form four more chains and the ``lite_clk`` flops one chain of their own,
37 in all. The ASAP7 scan flop (SDFHx1) has only an inverted output (QN), so
the chain inverts at every flop. A scan shift test must expect each bit
inverted once per flop it passed.

Clock gating
~~~~~~~~~~~~

Registers that load only on an operation are clock-gated by group. In the tile
these are the register-file entries, ``K``, ``W0`` to ``W3``, ``T``, the
mailbox, the broadcast register, the maps and the patterns. At the top they are
the FIFO and landing buffer entries and the control registers. Chain and decode
registers load every cycle and are not gated. The RTL writes these registers
with plain enables, and synthesis turns every enable that serves four or more
flops into an ICG cell (Yosys's ``clockgate`` pass). The scan stage ties each
gate's test enable to ``scan_en``, so every gate passes its clock in shift.

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

About 4,000 scan flops take 1,458 um2, and the other 22,000 cells about
2,140 um2 at an average close to a NAND2x1. At 54% utilization the 3,600 um2 of
cells need about 6,700 um2, which at about 1.5:1 gives 100 x 67 um with the wide
edges north and south. The first synthesis sets the real size. In the
trial netlist at six register entries (run record trial-rf6) the cells took
4,652 um2, and the die is 115.56 x 78.30 um at 54%.

.. code-block:: text

   north: instr_out, block_out, result_in
   +-------------+-------------+-------------+-------------+
   | S-boxes 0   | S-boxes 1   | S-boxes 2   | S-boxes 3   |
   +-------------+-------------+-------------+-------------+
   |        crossbar and round-key generator               |
   +-------------+-------------+-------------+-------------+
   | RF, ALU 0   | RF, ALU 1   | RF, ALU 2   | RF, ALU 3   |
   | chain, decode, mailbox (each strip)                   |
   +-------------+-------------+-------------+-------------+
   south: instr_in, block_in, result_out, clk, rst_n, scan, straps

The clusters are four vertical strips, 0 to 3 from west to east. Chain bits of
cluster ``j`` are pinned over strip ``j``, about 96 pin pairs in 25 um, a pitch
of 0.26 um. Each north pin has its partner on the south edge at the same x and
on the same layer, M5 on a track clear of the straps, or M3 where M5 runs out.
Abutted tiles then connect through the channel with straight wires. The clock
pin is at the middle of the south edge with the reset, scan and strap pins
beside it. The tile routes on M1 to M6.

The strips are the plan for the cells too, but they are not enforced yet.
Region constraints on the clusters were ignored by global placement or stopped
it (GPL-0301), and the placer put the clusters in quadrants (0 south-west, 1
north-west, 2 south-east, 3 north-east). That is an open item.

Top floorplan
~~~~~~~~~~~~~

The tiles form four columns of four with 8 um channels, within the 10 um limit,
which takes 4 x 100 + 3 x 8 = 424 um by 4 x 67 + 3 x 8 = 292 um. A 31 um strip
on the west edge holds the SRAM (16.72 um wide) and a 14 um column of cells
beside it, where the SRAM's 267 nets turn south to the band. The top's own
13,000 cells are about 2,300 um2 (estimate), most of them in the control band
below the tiles. At 52% over 424 um the band's rows
are about 10 um high. With pin clearance the top is about 451 x 305 um.

The band's buses need more room than its rows leave. The instruction, block
and merge words cross every cut of the band, about 390 nets, and the rows use
most of M2 for the cells' pins. A band of 9.72 um with 2 um of halo under the
tiles overflowed in global routing (run record array-first-pass). The band's
rows were therefore sized at 52% as planned, and a routing channel of 9.72 um
without rows lies between them and the tiles (6.48 um still overflowed beside
the FIFOs). A strip of four rows 2 um above
the top row of tiles holds the tie cells of that row's unused result inputs.
At 52% (8.10 um of rows) the band's west end, where the input FIFO's entries
and read multiplexer meet the interface column, held 72 to 75% of cell area
after placement, and detailed routing did not converge there (run record
array-fifth-pass). Changed from the plan: the band's rows are sized at 46%
and the band is placed at 50%. With the routed tile the die is 520.56 x
361.80 um, the band 18.90 um high (9.18 um of rows) and the channels 8.42
and 8.10 um (run record array-sixth-pass). The interface column was first 8 um, which left 6.1 um
for cells, and detailed routing could not clear it (run record
array-fourth-pass).

.. code-block:: text

   +---------+------------------------------------------------+
   | AXI4-   |  (0,3)      (1,3)      (2,3)      (3,3)        |
   | Lite    |  (0,2)      (1,2)      (2,2)      (3,2)        |
   | slave,  |  (0,1)      (1,1)      (2,1)      (3,1)        |
   | control |                                                |
   +----+----+  (0,0)      (1,0)      (2,0)      (3,0)        |
   |SRAM|cell|                                                |
   | MY |col.+------------------------------------------------+
   |    |    | seq., input FIFO | clk |  merge  | output side |
   +----+----+------------------------------------------------+

The SRAM stands upright and mirrored (MY) in the south-west corner. Its pins
are all on M4 along one 84 um edge, and mirroring turns that edge east,
towards the 8 um cell column that holds its interface registers and hold
buffers. Its M4 supply stripes then cross the M5 straps. The sequencer and
the input FIFO sit at the west end of the band, under column 0, and the
landing buffer and output FIFO at the east end, under column 3. Each column's
chain launch and landing registers sit under that column. The landing
registers are merged by a chain through the column ports, from column 0 to
column 3, so that one 129-bit bus runs along the band beside the instruction
and block buses, and no cut of the band carries more than about 390 of them.
The top routes signals on M1 to M7.

========================  ====================================================
Edge                      Pins
========================  ====================================================
South, middle             ``clk``, ``lite_clk``, ``rst_n``, ``irq``, ``status``,
                          ``scan_en``, scan chains 32 to 36
South, under column 0     ``s_axis_*``, with their port flops within 20 um
South, under column 3     ``m_axis_*``, with their port flops within 20 um
South, under each column  ``scan_in`` and ``scan_out`` of that column's 8 chains
West, above the SRAM      ``s_axil_*``, ``s_axil_aresetn``
========================  ====================================================

Power
-----

The tile has M1 and M2 rails and M5 and M6 straps, and its supply pins are the
M6 straps. The top carries a mesh on M8 and M9, tied to the tiles' M6 pins
through M7. It is fed at the chip's bump sites on M9, a 50 um grid for each
rail, each modelled as points across a 16 um pad.

The IR-drop check runs at 0.7 V at TT. Because the tile and top drops add, the
3% limit is split between the levels:

=====  ==============  ==============================================
Level  Static IR drop  Power (estimate)
=====  ==============  ==============================================
Tile   1% (7 mV)       10 mW
Top    2% (14 mV)      170 mW for the array, SRAM counted at 4 mW
=====  ==============  ==============================================

The array is about 1.3 W/mm2 (estimate).

Timing
------

Port budgets
~~~~~~~~~~~~

==========================  ============  ==============  ==============================
Ports                       Clock         External delay  Counted from
==========================  ============  ==============  ==============================
``s_axis_*``, ``m_axis_*``  ``clk``       812 ps (65%)    the clock at the pin
``irq``, ``status``         ``clk``       625 ps          the clock at the pin
``s_axil_*``                ``lite_clk``  1,000 ps        the mean arrival at the flops
Tile chain ports            ``clk``       600 ps max      the tile's mean flop arrival
==========================  ============  ==============  ==============================

The chip's packet buffer drives and samples the stream ports from across the
die with its own clock tree, so their budgets count from the clock at our pin
and our clock insertion comes out of what is left. AXI4-Lite has 2,500 ps less
1,000 ps and 38 ps of uncertainty, which leaves over 900 ps even after 530 ps
of insertion.

The tile's minimum chain delays come from the neighbour's fastest launch at each
corner, less 40 ps. The two maximum budgets add up to 1,200 ps. Because each
tile is checked against its own half with the full 38 ps of uncertainty, both
halves cannot be used at once. Our chain outputs use about 250 ps and the inputs
about 100 ps (estimates), and the flat timing of the top checks every
tile-boundary path whole. All tiles are the same macro, and the neighbour's
fastest launch at a corner is the tile's own. The 40 ps covers the 20 ps allowed
between tile clock pins and the on-chip variation between two tiles' own trees
(5% of 280 ps, 14 ps). Every tile-to-tile path crosses one whole tile from the
chain register in its south band to the north pin, and that wire gives the hold
margin at FF.

Clock tree
~~~~~~~~~~

The top tree is a hand-placed trunk from the ``clk`` pin up the channels to the
16 tile clock pins, balanced within 20 ps and at most 250 ps long at SS. Inside
the tile the tree is at most 350 ps from pin to flop, aiming at 280 ps, with at
most 80 ps skew. The mean arrival at the tile flops is then about 530 ps, and
the worst insertion stays within the 600 ps limit (250 + 350).

The band tree is balanced to the mean arrival at the tiles' flops, about 530 ps,
rather than built short. The band's chain launch and landing registers face row
0's chain registers across a few microns, and a short band tree would need hold
buffers on about 1,050 bits. The ``lite_clk`` tree is balanced to the same
arrival, which keeps transfers between the clocks ordinary.

The band's clock gates are split before the tree is built, so that no copy
drives more than 16 flops, and each copy stands among its flops. The gates'
clock pins and the free flops are then sinks of one tree, and each group of
free flops on a leaf gets a buffer of its own, which matches the gate's
delay. Without the split, a gate drove up to 130 flops through a tree of its
own, its clock pin came 200 ps before its flops, and enables from the stream
ports missed the gating check. The west strip's few sinks hang on a tap of
their own, so that the band's tree spans a thin strip.

Port budgets
~~~~~~~~~~~~

The plan clocked the stream, ``irq`` and ``status`` port flops from an early
branch of about 250 ps and counted their budgets from the clock at the pin
(review row R12). The sign-off command counts port budgets from the mean clock
arrival at the registers, and it holds the registers on port paths within 30 ps
of that mean, which an early branch breaks. The port flops therefore stay on
the band tree, and the constraints count the budgets from the mean arrival, as
the command does. A chip that times the array's ports from the clock at the pin
must add the array's mean insertion, as the integration notes say.

Libraries
~~~~~~~~~

The libraries are read in the order LVT, SLVT, RVT, and flops and clock buffers
are LVT. SLVT cells are capped at 32% of the cells at each level, for the chip's
leakage budget, and our own script counts them.

ALU loop
~~~~~~~~

Because the ALU result must be usable by the next word, the read, add, rotate
and write-back form a one-cycle loop. The register file is built from flops, and
a result written at the end of a cycle is read in the next without a bypass. The
add path is the longest. Every figure below is an estimate at SS with LVT cells.

============================================  ====================
Stage                                         Delay (ps, estimate)
============================================  ====================
Decode register clock-to-Q                    70
Read select fan-out to 32 bits                60
Read port, 8 entries to 1                     100
Operand c select (``K`` or register)          25
Carry-save layer, three inputs to two         45
32-bit carry-propagate adder                  230
Rotator, five levels of 2 to 1                150
Result select and write mux into the entry    110
Wire within the cluster strip                 50
Scan flop setup                               40
Total                                         880
Total with 5% derate                          924
Available, 1,250 less 38 of uncertainty       1,212
============================================  ====================

The margin of about 290 ps covers the clock skew inside a cluster strip and the
error in these estimates. We check it with placed timing of the tile at SS.

Throughput
----------

An AES-128 block takes about 42 cycles from load to store: ten rounds of four
cycles, the first add-key and the load. One program iteration encrypts 16
blocks, one in each tile, in 42 to 44 cycles (plan estimate) against the 48
allowed, which gives 16 x 128 bits / 48 cycles x 800 MHz = 34 Gb/s. The four
stores of an iteration use the free cycle 2 of every other round, 8 cycles
apart. The top testbench's workload run measures the mean cycles a batch in
steady state.
