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
microcode SRAM, the control registers and the two AXI4-Stream ports. The
requirements estimate about 26,000 cells a tile. Synthesis at six register
entries gives 34,110 (run trial-rf6), and the top's own logic placed at 12,796
in the same run, so the array holds about 560,000 cells with one SRAM.

The array encrypts 16 AES-128 blocks every 48 cycles, which is 34 Gb/s at
800 MHz. It also runs ARIA with 128, 192 and 256-bit keys in both directions,
with no throughput target. Figures on this page are plan estimates unless
they name the run that they come from.

Tile
----

A tile has four 32-bit clusters that together execute one 128-bit VLIW word each
cycle. Cluster ``j`` holds word ``j`` of the state, bytes ``4j`` to ``4j+3``. An
AES column or an ARIA word therefore stays in its cluster, and bytes move
between clusters only through the exchange crossbar. Each cluster contains:

* a register file of ``RF_ENTRIES`` 32-bit entries with three read ports and two
  write ports. ``RF_ENTRIES`` may range from 6 to 12, which is why the register
  fields are 4 bits wide. It is 6, the module's default. The first synthesis at
  8 entries gave 36,675 cells a tile (run trial-rf8), so we took the smallest
  size, which gives 34,110 (run trial-rf6). Every program uses R0 to R5.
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
  one cycle lands in the band 5, 7, 9 and 11 cycles later, from rows 0 to 3.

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

Program faults
~~~~~~~~~~~~~~

Two program faults are caught in hardware from release 1.1 on, by a functional
ECO on the released layout. Before it, each was excluded only by a program
rule, and one firmware mistake could send ciphertext with the wrong packet
boundaries until a core reset.

A fifth waiting batch cannot be held at its load. The descriptor FIFO drains
only when a batch's results land, and the stores that land them come after the
load, so holding the load would deadlock the sequencer. The output side
refuses the descriptor instead. The refused batch keeps its place in the
order as a batch of count 0, so its results are dropped as they land and
every later batch still gets its own count and ``tlast``. A four-bit counter
of refused batches not yet queued stands in for the entries that the FIFO
lacks.

A store that names several columns cannot be landed either. The merge chain
carries one word a cycle, and a ``STORE 1111`` under back-pressure would land 16
words into 8 words of room. The output side counts the columns that land in
each cycle, drops all their words, and advances the numbering by that count,
so later batches stay in step. Each landing cycle returns one word of room,
which matches the 4 words that the sequencer reserved for the store.

Either fault damages the packet around it, which loses blocks and perhaps its
``tlast``, while up to four batches ahead of a refused load, or 8 kept words
ahead of a refused store, still have to leave. A refusal bit set at the
refusal would reach the host before those words, so a host could not tell
where the damage lies. The output side therefore marks a refused batch in its
descriptor (count 0 with the last flag set, which no real batch has) and
treats the batch's first landing, or a refused store's landing, as the
damage. From there it drops every word, sets the refusal bit once the words
ahead have left, and drops on until the host has cleared the bits and the
next packet begins. The host then only discards its partial packet, however
long it takes to react. Packets that land in the meantime are lost. A correct
program never meets a refusal, so it loses nothing.

Both faults set a bit in ``IRQ_STATUS`` and can raise ``irq``. The outcomes,
cycle by cycle, are in :doc:`interface`.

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

Tile size
~~~~~~~~~

The plan first sized the tile from the requirements' estimate of 26,000 cells:
about 4,000 scan flops and 22,000 other cells close to a NAND2x1 each, or
3,600 um2, which at 54% is about 100 x 67 um. The first synthesis replaced the
estimate. At six register entries the tile has 34,110 cells, 4,183 of them
flops, in 4,356.5 um2 (run trial-rf6), 31% more cells than estimated. The flops
came out close to the plan, so the difference is in the gates. The flow maps
for delay, because the ALU loop is the critical path, and that mapping and its
buffers take most of the difference (a trial mapping of the 8-entry RTL with
Yosys's default ABC script gave about 25,200 cells against 36,675, run record
trial-rf6). With scan flops in place the cells take 4,652 um2, which at 54% and
1.5:1 gives the die of 115.56 x 78.30 um. The specification's cell limit for
the tile stays at 52,000.

.. list-table:: Cells of the tile by unit
   :header-rows: 1

   * - Unit
     - Cells after synthesis (trial-rf6)
     - Flops
     - Cell area after synthesis (um2)
     - Cells routed (tile-first-pass)
   * - Register files, 4 x 6 entries
     - 4,671
     - 768
     - 656.1
     - 4,337
   * - ALUs, 4
     - 7,494
     - 0
     - 822.3
     - 7,102
   * - S-boxes, 16
     - 8,828
     - 256
     - 1,042.7
     - 8,634
   * - S-box maps and crossbar patterns
     - 3,938
     - 1,600
     - 626.0
     - 3,878
   * - Exchange crossbar
     - 3,104
     - 0
     - 343.1
     - 2,730
   * - Round-key generator
     - 3,563
     - 672
     - 491.1
     - 3,339
   * - Decode and instruction chain
     - 1,140
     - 370
     - 162.2
     - 2,060
   * - Mailbox, broadcast register and block chain
     - 782
     - 388
     - 130.8
     - 2,158
   * - Result chain
     - 516
     - 129
     - 65.8
     - 1,291
   * - Clock gates
     - 59
     - 0
     - 15.5
     - 59
   * - Clock tree
     - 0
     - 0
     - 0
     - 1,041
   * - Scan paths
     - 8
     - 0
     - 0.6
     - 3,388
   * - Tie cells
     - 7
     - 0
     - 0.3
     - 0
   * - Total
     - 34,110
     - 4,183
     - 4,356.5
     - 40,017

The S-boxes and the ALUs take almost half of the cells. Clusters 1 to 3 have
1,137 cells of register file and 1,843 of ALU each, and cluster 0 about 120
more of each. Routing adds 5,907 cells. Most of them are hold buffers: 3,309
on the scan paths between flops, and about 2,000 on the chain paths, which
with the port buffers grow the decode, mailbox and result rows by 3,071 cells.
The clock tree adds 1,041, and the datapath units lose up to 12% of their
gates in placement and repair.

We count the cells with ``flow/scripts/tile_units.py``, and ``make
picture-tile-units`` prints both columns. Synthesis keeps the clusters, the
crossbar, the key generator and the tables as modules, so their cells carry
the module's path as a prefix. The S-boxes, the decode, the mailbox and the
result register are flattened into the tile, where only the registers and the
S-box outputs keep their names. The script therefore gives each unnamed gate
the unit of the registers that feed it, or else of those it feeds. In a
cluster, the register file is the entries, the write logic of each entry and
the read ports (gates fed by one bit of every entry through one read select),
and the ALU is the rest. A gate that synthesis shared between two units goes
to one of them, so the split is close rather than exact.

Tile floorplan
~~~~~~~~~~~~~~

.. code-block:: text

   north: instr_out, block_out, result_in
   +---------------+---------------------+---------------+
   | cluster 1     |                     | cluster 3     |
   +---------------+  round-key          +---------------+
   | cluster 0     |  generator          | cluster 2     |
   +---------+-----+------+--------------+---------------+
   | pattern | crossbar   |                              |
   | table   +------------+  S-boxes 0 to 15 with        |
   |         |               their maps                  |
   +---------+-------------------------------------------+
   | block and result chain registers                    |
   +-----------------------------------------------------+
   south: instr_in, block_in, result_out, clk, rst_n, scan, straps

The four clusters sit in the quadrants of the tile's north half, around the
round-key generator. Clusters 0 and 1 are in the west half, 1 against the
north edge and 0 below it, and clusters 2 and 3 in the east half, 3 against
the north edge and 2 below it. The key generator fills the middle of the north
half between them. The south half holds the shared units: the crossbar
patterns in the south-west, the crossbar east of them under cluster 0, and the
16 S-boxes across the south and south-east, with their map registers among
them. Most block and result chain registers line the south edge.

.. figure:: images/sce_tile_units.png

   The routed tile coloured by unit, north up, from the final database of run
   tile-first-pass (``build/sce_tile/final.def``), drawn by
   ``flow/scripts/tile_units.py``. Fill and tap cells are left out, and
   "others" are the clock tree and the scan paths. The pink among the S-boxes
   are the map registers.

The arrangement follows the data flow:

* The chain bits of cluster ``j`` (ALU slot ``j`` of the instruction and word
  ``j`` of the block and result chains) are pinned over the ``j``-th quarter
  of the width, on both edges. Each cluster stays in the half of the tile
  where its pins are, 0 and 1 to the west and 2 and 3 to the east.
* The key generator reads ``data_a`` of all four clusters (128 bits) and its
  ``K`` register gives every ALU its 32-bit operand c. The ARIA rotations and
  the AES prefix XOR mix all four words, so it cannot be split by cluster. With
  the clusters two by two around it, every cluster borders one compact block.
  In the planned strips it would have been a band across the tile's full
  width, and its rotations and its 128-bit buses would have crossed it.
* S-box position ``k`` of every cluster uses the same pair of maps, so each of
  the eight 72-bit maps drives four S-boxes, one per cluster. With the 16
  S-boxes together and the map registers among them, those 576 map bits stay
  short. Each S-box takes only 8 bits from its own cluster's read port c.
* The crossbar takes all 16 S-box bytes and gives each cluster a 32-bit word
  for its register file, and cluster 3's lanes also go to ``T``. It sits
  between the S-boxes and the clusters.

The price is longer nets for each cluster: its S-box inputs and the lanes
back from the crossbar run to the south half, and its chain words run to pins
on both edges. The routed tile meets timing with them (setup +145.1 ps at SS,
run tile-first-pass). The placer found this arrangement without regions, and
region constraints for strips were ignored by global placement or stopped it
(GPL-0301).

Each north pin has its partner on the south edge at the same x and on the same
layer, M5 on a track clear of the straps. Quarters 0 and 3 carry 89 pin pairs
each, and quarters 1 and 2 carry 102, because the shared instruction fields
and the tag and valid bits flank the control pins in the middle. The pairs
are mostly 0.29 um apart in quarters 0 and 3 and 0.24 um apart in quarters 1
and 2. Abutted tiles then connect through the channel with straight wires. The
clock pin is at the middle of the south edge with the reset, scan and strap
pins beside it. The tile routes on M1 to M6.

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
In the fifth pass the band's west end, where the input FIFO's entries and read
multiplexer met the interface column, held 72 to 75% of cell area after
placement, and detailed routing did not converge there (run record
array-fifth-pass). The sixth pass sized the rows at 46% to get past it. The
cause was the input FIFO: the placer drew its 520 entry flops and its read
multiplexer toward the sequencer, and 141 of the flops stood in the band's
first 15 um east of the SRAM (70% of cell area on rows at 46%, run record
array-sixth-pass). The FIFO stays beside the sequencer, which builds every
chain word from its head, the key and the SRAM word, since a FIFO under the
middle columns would add its 132-bit head to the band's west cuts (517 nets
against about 494 tracks in the channel, review row R16). Instead its port
registers are held over their pins through the second global placement: the
four entries of each bit take four rows over the bit's pin, spread along
column 0, and each stream output register takes the bottom row over its pin.
The band's rows are sized at 52% again, rounded up to a pair of rows, which
gives 30 rows (8.10 um) for the 2,001 um2 of the top's cells, and the die is
520.56 x 360.72 um, 187,776 um2 (run record array-seventh-pass). The
interface column was first 8 um, which left 6.1 um for cells, and detailed
routing could not clear it (run record array-fourth-pass).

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

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Counted from
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 812 ps (65%)
     - the clock at the pin
   * - ``irq``, ``status``
     - ``clk``
     - 625 ps
     - the clock at the pin
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,000 ps
     - the clock at the pin
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - ``clk``
     - 625 ps
     - the clock at the pin
   * - ``scan_out``
     - ``clk``
     - 400 ps
     - the registers' mean arrival
   * - All ports in ``shift``
     - both
     - 5,000 ps
     - the clock at the pin
   * - Tile chain ports
     - ``clk``
     - 600 ps max
     - the tile's mean flop arrival

Every minimum delay is 0. The chip times the array through its Liberty view,
whose arcs hold the array's own clock insertion, so the budgets count from the
clock edge at our pin and the insertion comes out of what is left. At SS a
stream output keeps 1,250 - 812 - 38 = 400 ps for its register's clock
latency, its clock-to-output and the wire to the pin, and ``irq`` and
``status`` keep 587 ps. The band tree reaches its flops at about 510 ps, so
these registers are clocked from an early branch (see below). A stream input
arrives 812 ps after the pin's edge and is captured on the early branch with
about 600 ps to spare, but its minimum delay of 0 needs hold delay equal to
its register's latency. AXI4-Lite has 2,500 - 1,000 - 38 = 1,462 ps, which
leaves room for its tree of about 510 ps, and its inputs carry hold delay for
the same reason.

The budgets of ``rst_n``, ``scan_en`` and ``scan_in`` are ours. They count from
the pin as well, because the same ports count from the pin in ``shift``,
where the early registers drive the stream outputs, and the hold delay at
each input is then the same in both modes. The sign-off configuration can
count a port of ours only from the registers' mean arrival, so it holds
these to 100 ps after the mean, which the 625 ps from the pin leave at every
corner (166 ps at SS, where the mean is about 420 ps on the routes of run
record array-eighth-pass). Sign-off also holds the registers on such ports
within 5% of the period (62.5 ps) of that mean, which the early branch pulls
about 100 ps ahead of the band. The nine registers behind ``rst_n``, the
band chains' ``scan_in`` and their ``scan_out`` are therefore clocked from
tree nets near them that reach them at the mean, a gated one through a copy
of its clock gate of its own (see Clock tree). Each ``scan_in`` carries hold delay
equal to the latency of its chain's first register, about 540 ps at SS for
the tile chains, and its registers sample late enough that 625 ps still
leaves setup slack. ``scan_out`` is read by the test controller in ``shift``
only. In ``func`` it carries a register of the top tile row, 300 um from the
south edge, which cannot leave in time counted from the pin, so its
functional budget of 400 ps counts from the registers' mean arrival.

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

The microcode SRAM and the port registers that count from the mean are
hung on the tree after it is built, each on the tree net near it (within 40
and 80 um) whose arrival brings it nearest its target: the band's mean for
the SRAM, and the mean of all of ``clk``'s registers for the port
registers. A wire from a far tree net is slow and does not track the
corners. The ECO round then moves the SRAM's clock 60 ps ahead of the band's
mean, since its read data reaches the block and instruction chain registers
through the sequencer's chain-word decode, the longest paths of the band,
while its own inputs have about 200 ps of setup slack at SS. On the routes of
run record array-eighth-pass the port registers stood within 10 ps of the
mean at SS.

Early branch
~~~~~~~~~~~~

The registers that drive the stream outputs, ``irq`` and ``status``, and those
that first sample the stream inputs, hang on a branch that leaves the clock
port ahead of the trunk. It holds the four entries and the pointers of the
input FIFO, the ready register, the four entries and valid bits of the output
FIFO, the status and interrupt registers and the clock gates of all of these,
1,051 flops in all (run record array-seventh-pass, FLW-0063). The flow finds
them from the netlist: the flop behind each of these outputs through buffers
and inverters, every flop and clock gate that a stream input reaches through
logic, and every flop that such a gate clocks. The sign-off configuration
lists them by name as clocked apart for pin timing, and the clock tree stage
stops if its list and the netlist's set differ.

A tap buffer beside the port drives two arms, one to the input FIFO under
column 0 and one to the output FIFO under column 3, and the few registers at
the middle of the edge. Each arm has a buffer midway and one at its registers'
centre, and that buffer drives one level of leaf buffers, each at a group of
at most 8 sinks within 24 um. The latency L and the output path D are budgeted
together, 1.05 x (L + D) <= 400 ps at SS. An output register within 20 um of
its pin, behind one buffer, has D of about 130 ps, so L may reach about 250
ps at the farthest output register, clock gates included. On the placed
array the branch reached its flops at 212.6 ps on average and 237.3 ps at the
latest at SS (run record array-eighth-pass, FLW-0063). Built by the tree builder under
each arm, it had three levels of buffers there and reached the output
registers at 272 to 284 ps.

Transfers between the early registers and the band are one-cycle paths of
``clk``, timed at SS, TT and FF like any other. A band register that feeds an
early one loses about 300 ps of its cycle and has about 800 ps left. A path
from an early register into the band needs about 200 ps of hold delay at FF.
It stands where the early cone meets band signals: the clock tree stage takes
the nets that only early registers (and tie cells) drive, through any depth
of logic, and puts a chain of SLVT delay cells ahead of each gate or register
pin where such a net meets the band, sized from the hold and setup slack
through those pins (1,130 cells on 286 nets in run record array-eighth-pass).
The band's paths through the same gates, such as the SRAM's read data in
the chain-word multiplexer, then carry none of it. In ``shift`` the early
registers of each band chain form one segment at the far end of the chain's
out-and-back path, so the chain leaves the early branch once, away from its
pins, and the hold delay on that one hop covers the branch in both modes.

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
Wire within the cluster                       50
Scan flop setup                               40
Total                                         880
Total with 5% derate                          924
Available, 1,250 less 38 of uncertainty       1,212
============================================  ====================

The margin of about 290 ps covers the clock skew inside a cluster and the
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
