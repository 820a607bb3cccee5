Interface
=========

The chip sees the array (``sce_array``) through its stream, AXI4-Lite, clock,
reset and scan ports, and the array sees each tile (``sce_tile``) through its
chain ports. Bit numbering, byte order and the instruction set are in
:doc:`isa`.

Every array output has a defined value in every cycle after reset, and where a
valid signal is low, the data that goes with it is zero (``tdata`` and
``tlast``, ``rdata`` and ``rresp``, ``bresp``). The data of a tile's chain word
is free while its valid bit is low.

Array ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``lite_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two outside the array, rising edges on rising edges of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``lite_clk``
     - control register reset, synchronous, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - input block, byte 0 in bits [7:0]
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk``
     - input handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last block of a packet
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - output block
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk``
     - output handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last block of a packet
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 8, 1, 1
     - ``lite_clk``
     - write address
   * - ``s_axil_wdata``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, out
     - 32, 1, 1
     - ``lite_clk``
     - write data, always all four bytes
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``lite_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 8, 1, 1
     - ``lite_clk``
     - read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``lite_clk``
     - read data and response
   * - ``irq``
     - out
     - 1
     - ``clk``
     - ``|(IRQ_STATUS & IRQ_ENABLE)``, registered
   * - ``status``
     - out
     - 4
     - ``clk``
     - [0] running, [1] stopping, [2] input FIFO not empty, [3] output FIFO not empty, registered
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - ``clk`` or ``lite_clk``
     - scan chains: 0 to 31 through the tile columns (column ``c`` chain ``k`` is bit ``8c+k``), 32 to 35 the band's core flops, 36 the ``lite_clk`` flops

AWPROT, ARPROT and WSTRB are not ports. An integrating master drives full-word
writes only.

In the register-transfer level the scan outputs are tied low. Scan flops and
chains are inserted by the flow, see :doc:`specification`.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset from the band, registered again in the tile
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - eight scan chains
   * - ``tile_row``, ``tile_col``
     - in
     - 2, 2
     - south
     - position straps, tied at the top
   * - ``instr_in``
     - in
     - 121
     - south
     - [119:0] tile word, [120] valid
   * - ``instr_out``
     - out
     - 121
     - north
     - ``instr_in`` delayed one cycle
   * - ``block_in``
     - in
     - 132
     - south
     - [127:0] data, [129:128] row tag, [130] broadcast, [131] valid
   * - ``block_out``
     - out
     - 132
     - north
     - ``block_in`` delayed one cycle
   * - ``result_in``
     - in
     - 129
     - north
     - [127:0] data, [128] valid
   * - ``result_out``
     - out
     - 129
     - south
     - ``result_in`` delayed one cycle, or this tile's store

Each chain bit has its north and south pins at the same x and on the same
layer: ``instr_in[i]`` under ``instr_out[i]``, ``block_in[i]`` under ``block_out[i]``,
and ``result_out[i]`` under ``result_in[i]``.

The tile registers ``rst_n`` once, so it leaves reset one cycle after its
``rst_n`` input rises, and a chain word presented in that cycle is dropped.

A tile takes a block word when valid is set, broadcast is clear and the row
tag equals ``tile_row``. It takes a broadcast word into its broadcast register
whatever the tag. A tile with an invalid word in its decode register does
nothing. The chains are reset (valid low) while the tile's registered reset is
asserted, and the S-box pipeline and decode registers are emptied. In the
first cycle of the tile's registered reset, the word in the decode register
still issues, and a pass in its last stage still writes.

Array organisation
------------------

Tile ``(c, r)`` is column ``c`` (0 west to 3 east) and row ``r`` (0 south to 3
north). Row 0 takes its ``instr_in`` and ``block_in`` from the band's launch
registers for its column and gives its ``result_out`` to the band's landing
register. Row ``r+1`` takes row ``r``'s ``instr_out`` and ``block_out``, and row ``r``
takes row ``r+1``'s ``result_out``. Row 3's ``result_in`` is zero.

The four columns get the same instruction word in the same cycle, so tiles of
one row are in step and each row runs one cycle behind the row to its south.
A store sent in cycle ``u`` lands in the band's landing registers in cycles
``u+5``, ``u+7``, ``u+9`` and ``u+11``, from rows 0, 1, 2 and 3.

Stream handshakes
-----------------

``s_axis_tready`` is a register. Outside a core reset (see Resets), it is high
in the cycle after a ``clk`` edge exactly when, after that edge, the sequencer
is running and not stopping and the input FIFO (4 blocks) holds at most 3
blocks. It falls at the edge that fills the FIFO and rises at the edge at which
the sequencer takes a block from a full FIFO, so the next block can be
transferred at the edge after that. After ``START`` it rises at the first
``clk`` edge after the ``lite_clk`` edge that accepts the write, one cycle
before the ``status`` port shows running, unless the FIFO is full then.

``m_axis_tvalid`` is high while the output FIFO (4 blocks) has a block. Both
handshakes follow the AXI4-Stream rules. A transfer happens in each cycle where
valid and ready are both high, and the array never lowers ``m_axis_tvalid`` or
changes ``m_axis_tdata`` or ``m_axis_tlast`` before the transfer, except when a
core reset empties the output FIFO (see Resets).

Every stream output, ``irq`` and ``status`` is driven straight from a flop, and
every stream input goes into a flop or through at most a few gates to one.
These port flops are a group of their own in the band, clocked from an early
branch of the tree (see :doc:`specification`), so the stream budget is met
from the clock edge at the pin.

Sequencer
---------

The sequencer reads one microcode word a cycle from the SRAM at its program
counter ``PC`` and sends it to the four columns. A word that cannot be sent in
a cycle is held and a bubble (valid low) goes out instead. The control field is:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Effect
   * - 120
     - ``LIT``
     - the next word is a 128-bit literal. It is broadcast to every tile in the cycle after this word is sent, with a bubble on the instruction chain, and is not executed.
   * - 121
     - ``KEYLO``
     - ``KEY0`` to ``KEY3`` are broadcast in the cycle this word is sent
   * - 122
     - ``KEYHI``
     - ``KEY4`` to ``KEY7`` are broadcast in the cycle this word is sent
   * - 123
     - ``MARK``
     - this word's address becomes the loop address
   * - 124
     - ``LOOP``
     - the next word is fetched from the loop address
   * - 125
     - ``HALT``
     - the sequencer stops after this word
   * - 126, 127
     - reserved
     - ignored

If ``KEYLO`` and ``KEYHI`` are both set, ``KEYLO`` is broadcast. A broadcast
goes to all four columns with the broadcast bit set. A word is held while any
of these applies:

* it is a load (any cluster ``op`` is ``LDMB``) and the batch is not closed,
* it is a ``STORE`` and the output side lacks room for four words, or a
  ``STORE`` with a nonzero mask was sent less than eight cycles ago. A
  ``STORE`` whose mask is zero is never held and takes no room.

On a word with ``LIT``, the ``LOOP`` and ``HALT`` bits act after the literal.
A word with both ``MARK`` and ``LOOP`` loops to itself.

Batches. A block leaves the input FIFO in every cycle in which the sequencer is
running (stopping and the cycle of a ``HALT`` word included), the FIFO holds a
block, the batch is open and no broadcast goes out. Block ``i`` of a batch goes
to column ``i / 4`` with row tag ``i mod 4``. A batch closes when it holds 16
blocks, when its last block had ``s_axis_tlast`` set, or when the sequencer has
held a load for ``TIMEOUT`` consecutive cycles with the input FIFO empty, and
closes in the last of them, if either the batch holds at least one block (a
short batch) or the batch of the last load sent held a block (an empty batch).
The sequencer cannot see stores, so that batch stands for results not yet
stored, and the empty descriptor that ``START`` pushes counts as a load of an
empty batch. The load is sent in the cycle after its batch closes or later. Blocks
of the next batch leave from the cycle after the load is sent. A packet that
ends without ``s_axis_tlast`` and is followed by no more input therefore waits
two time-outs for its results: one closes its batch, the next closes the empty
batch whose stores return it.

Descriptors. Sending a load pushes the batch's descriptor (block count 0 to
16, and whether it ended a packet) into the descriptor FIFO. ``START`` pushes an
empty descriptor first if the descriptor FIFO is empty. After a stop the FIFO
still holds the descriptor of the last (empty) batch, which plays that part. The program's stores of an iteration return the batch
loaded in the previous iteration. Landed results are numbered 0 to 15 in
arrival order. Result ``n`` of the oldest descriptor goes to the output if ``n`` is
below the count, with ``m_axis_tlast`` set on result ``count-1`` of a batch that
ended a packet, and is dropped otherwise. The descriptor is removed after
result 15.

The descriptor FIFO holds 4 descriptors, the empty ones that ``START`` pushes
or a stop leaves included. A program that stores each batch in the iteration
after its load has at most 3 in the FIFO: the batch that the iteration's
stores return, the batch it has just loaded and, until the last results of the
iteration before have landed, the batch they belong to.

Refused batches. The sequencer never holds a load for the descriptor FIFO,
since the stores that drain the FIFO come after the load. A load sent while the
FIFO holds 4 descriptors, or while an earlier refused batch is not yet queued,
is refused. It is sent to the tiles as usual and its descriptor is not queued.
The refused batch keeps its turn: it is queued as a refused descriptor, of
count 0, in the first cycle in which the FIFO has room, one a cycle, so its 16
results are dropped as they land and return their room, and every later batch
keeps its own descriptor. Up to 15 refused batches can wait to be queued. A
refusal made while 15 wait is lost. Later results would then be numbered one
batch early, so the output side treats a lost refusal as damage at once (see
Damaged output) and drops every word from then on until a core reset. A
refusal in a cycle in which a waiting batch is queued is kept, since the
queued batch no longer waits, so 15 still wait. Only a refusal in a cycle with
15 waiting and none queued is lost. For example, with 15 waiting, a load sent
in the cycle in which the oldest batch's 16th result lands is lost, and one
sent in the next cycle is kept.

Stores that name several columns. A ``STORE`` whose mask has more than one bit
set makes the named columns land together, in each of its four landing cycles.
Every word of such a cycle is dropped, the numbering advances by the number of
columns that landed, and the cycle returns one word of room, so the store's 4
words of room come back over its four landing cycles. For example, a ``STORE
0011`` sent when the numbering stands at 0 drops results 0 to 7, and the
batch's next single-column store lands results 8 to 11.

Damaged output. A refused batch, a landing cycle of a refused store and a lost
refusal are damage in the output stream, since the packet around them has lost
blocks and perhaps its ``tlast``. A landing cycle of a refused store is damage
even if it drops no real result, where a real result is one that lands alone
and is numbered below its batch's count. The output side reaches a refused
batch in the cycle in which the batch's first result lands, a refused store in
its first landing cycle, and a lost refusal in the cycle in which it is made.
From the next cycle on it drops every word that lands, while the words that it
kept before still leave at ``m_axis``. It signals the damage in the first of
those cycles in which the landing buffer and the output FIFO are both empty, so
that every word ahead of the damage has left, and the latest ``lite_clk`` edge
sampled ``s_axil_aresetn`` high. ``IRQ_STATUS.BATCH_REFUSED`` is then set
for a refused batch or a lost refusal, ``STORE_REFUSED`` for a refused store,
and both where the first landing cycle of a refused store lands a refused
batch's first result.

The output side drops on until the host has cleared both bits. Cycle ``R`` is
the first ``clk`` cycle, from the third after the one that signalled, in which
both bits read clear. If the latest real result to land after the damage was
reached, up to and including cycle ``R``, ended a packet (result ``count-1`` of
a batch that ended a packet), and no damage landed after it, the words that
land from cycle ``R+1`` on are kept. Otherwise the output side drops on up to
and including the next real result that ends a packet, and keeps the words that
land after it. Damage reached while the output side drops sets no bit of its
own, except a lost refusal. A refusal lost before the signal adds no bit to
it. After a lost refusal the output side keeps no word
until a core reset, and signals again in the cycle after each ``R``, or in the
cycle after the refusal if it is made while the output side drops on after
``R``. Every signal waits for a cycle in which the latest ``lite_clk`` edge
sampled ``s_axil_aresetn`` high. If the latest ``lite_clk`` edge has sampled
``s_axil_aresetn`` low in a cycle from the third after the signal, before ``R``, the output side goes back
to waiting for the buffer and the FIFO as above, and signals again once that
reset has ended. A core reset ends a drop, but if either refusal bit is set
when it ends, the output side drops as it does before ``R`` and counts the
reset as the end of a packet. Throughout, results are numbered and descriptors
removed as usual, and dropped words return their room as under Output room.

The host's recovery follows from this. When either refusal bit is set, every
block ahead of the damage has left ``m_axis``, and no block leaves until the
host clears both bits. The host discards the blocks that it has taken since
the last ``tlast``, then clears both bits. Every packet that leaves after that
is whole and numbered correctly, with no core reset, provided every packet
ends with ``tlast``, the program stores every batch it loads, the refused ones
included, and no refusal is lost. A bit that is set again at once after a
clear, with no block between, may be a lost refusal, which needs a core reset.
The host also discards the blocks taken since the last ``tlast`` when it resets
the core. Packets whose results land while the output side drops are lost,
and how many depends on how long the host takes to react. Batches that a
program loads and never stores stay queued through a stop and a later
``START``, so after such a program the next one must follow a core reset.

Output room. The landing buffer (4 words) and the output FIFO (4 words) hold 8
words. A store counts 4 words as used from the cycle it is sent, and each
landed word returns its count when it leaves the array at ``m_axis``, or when
it is dropped. A store is sent only while at least 4 of the 8 words are free.
A store sent in the cycle after a word is dropped, or in the second cycle after
its transfer at ``m_axis``, counts that word as free.

Start, stop and halt. Writing ``CTRL.START`` while stopped sets ``PC`` to
``PROG_ADDR`` and the loop address to ``PROG_ADDR``, and starts fetching. The
word at ``PROG_ADDR`` is sent, or held, in the cycle after the one in which
``START`` acts. Writing ``CTRL.STOP`` while running sets stopping. While
stopping, bits 0 and 1 of ``STATUS`` both read 1, and the ``status`` port shows
both. While stopping the input port is closed, blocks already in the input FIFO
are still formed into batches (a partial batch, or an empty one after a batch
that held blocks, closes once the FIFO is empty), and when the sequencer
reaches a load with no block left and the batch of the last load sent held no
block, it stops there without sending it. A word with ``HALT`` also stops the
sequencer after it is sent. Each stop sets ``IRQ_STATUS.STOPPED``.

Control registers
-----------------

The registers are 32 bits wide, on ``lite_clk``, at word-aligned byte addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - [0] ``START``, [1] ``STOP``, read as 0
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - [0] running, [1] stopping, [2] core in reset, [3] input FIFO not empty, [4] output FIFO not empty
   * - 0x08
     - ``PROG_ADDR``
     - RW
     - 0
     - [7:0] first word of the program
   * - 0x0C
     - ``TIMEOUT``
     - RW
     - 64
     - [15:0] short-batch time-out in core cycles, where 0 acts as 1
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] stopped, [1] batch refused, [2] store refused
   * - 0x14
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - [0] ``STOPPED``, [1] ``BATCH_REFUSED``, [2] ``STORE_REFUSED``
   * - 0x18
     - ``BLOCKS_IN``
     - R
     - 0
     - blocks accepted at ``s_axis``, wraps
   * - 0x1C
     - ``BLOCKS_OUT``
     - R
     - 0
     - blocks sent at ``m_axis``, wraps
   * - 0x20 to 0x3C
     - ``KEY0`` to ``KEY7``
     - W
     - 0
     - key bytes ``4n`` to ``4n+3`` in ``KEYn``, byte ``4n`` in bits [7:0], read as 0
   * - 0x40
     - ``UCODE_ADDR``
     - RW
     - 0
     - [7:0] microcode word address
   * - 0x44
     - ``UCODE_WRITE``
     - W
     - 
     - any write stores ``UCODE_DATA0`` to ``UCODE_DATA3`` at ``UCODE_ADDR``, then increments ``UCODE_ADDR``
   * - 0x50 to 0x5C
     - ``UCODE_DATA0`` to ``UCODE_DATA3``
     - RW
     - 0
     - word bits [31:0] in ``UCODE_DATA0`` up to [127:96] in ``UCODE_DATA3``

Bits that the table does not name read as zero, and writing them has no
effect. An address that is not in the table, or not word aligned, gives
SLVERR. A read of it returns zero and a write to it has no effect. A write to a
read-only register, or a read of a write-only one, gives OKAY, with no effect
and zero data. ``CTRL``, ``IRQ_STATUS`` and ``UCODE_WRITE`` writes take effect
in the core once, in the core cycle after the ``lite_clk`` edge that accepts
them. A read returns the register as it stood in the ``clk`` cycle before the
``lite_clk`` edge that accepts it, and for ``STATUS``, ``BLOCKS_IN`` and
``BLOCKS_OUT`` that is the core's state in that cycle. A stop, or the output
side's signal of damage (see Damaged output), in ``clk`` cycle ``t``, sets its
``IRQ_STATUS`` bit at the first ``lite_clk`` edge after the ``clk`` edge that ends
cycle ``t``. If that ``clk`` edge samples ``rst_n`` low and is a ``lite_clk``
edge, the bit is not set.

The ``status`` port shows the same state one ``clk`` cycle later. In the cycle
after a ``lite_clk`` edge it holds what a ``STATUS`` read accepted at that edge
returns in bits 0, 1, 3 and 4. The exception is a core reset, during which the
port is zero in every cycle after a ``clk`` edge that follows one that sampled
``rst_n`` low.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``UCODE_WRITE`` while ``STATUS`` shows running, stopping or core in reset (bits 0 to 2)
     - SLVERR, the SRAM is not written and ``UCODE_ADDR`` keeps its value. The write is judged on ``STATUS`` as a read accepted in the same cycle returns it.
   * - ``KEYn`` written while running
     - OKAY. The register changes at once, and the tiles see it at the program's next ``KEYLO`` or ``KEYHI`` broadcast. To change keys between packets, stop, write, and start.
   * - ``START`` while running or stopping, or ``STOP`` while stopping or stopped
     - no effect, OKAY. After a ``STOP`` while stopping the sequencer stops once, where it would have stopped without it.
   * - ``START`` and ``STOP`` in one write
     - ``STOP`` applies if running, else ``START``
   * - ``START`` accepted at a ``lite_clk`` edge that samples ``rst_n`` low
     - no effect, OKAY. A ``START`` accepted at the first edge that samples ``rst_n`` high again starts the sequencer, although a ``STATUS`` read accepted with it still shows bit 2.
   * - ``START`` or ``STOP`` acting in the core cycle in which the sequencer stops after a ``HALT`` word or at a load
     - ``START`` has no effect and the sequencer stays stopped. ``STOP`` adds nothing to that stop, which sets ``IRQ_STATUS.STOPPED`` once. The ``status`` port shows the state of that cycle one cycle later.
   * - Read and write accepted in the same ``lite_clk`` cycle
     - both are accepted, and the read returns the value from before the write
   * - An ``IRQ_STATUS`` bit cleared at the ``lite_clk`` edge where its event sets it
     - the bit stays set
   * - ``IRQ_STATUS`` read accepted at the ``lite_clk`` edge where a refusal bit is set
     - The read returns the bit clear, as the register stood in the ``clk`` cycle before that edge, and the next read returns it set.
   * - Write address without write data, or the reverse
     - neither is accepted until both are valid, and ``awready`` and ``wready`` rise together
   * - ``s_axil_aresetn`` during a write
     - A write is taken with both its beats or not at all, so a reset between its address and data beats leaves nothing taken. A write taken before the first edge that samples ``s_axil_aresetn`` low keeps its effect even if the reset cuts its response. A ``CTRL`` or ``UCODE_WRITE`` write therefore still acts in the core.
   * - ``TIMEOUT`` written while the sequencer holds a load
     - The new value acts from the core cycle after the write and is compared with the cycles already waited, so a value at or below them closes the batch at once.
   * - Transfer at ``s_axis`` or ``m_axis`` while ``s_axil_aresetn`` holds the counters at zero
     - The transfer is counted only if it takes place at or after the first ``lite_clk`` edge that samples ``s_axil_aresetn`` high.
   * - Read of ``BLOCKS_IN`` or ``BLOCKS_OUT`` while blocks flow
     - The value counts every transfer up to the ``clk`` edge two before the ``lite_clk`` edge that accepts the read.
   * - A stop while ``s_axil_aresetn`` is asserted
     - ``IRQ_STATUS.STOPPED`` stays clear, so the stop shows only in ``STATUS``.
   * - A stop in the ``clk`` cycle before the first edge that samples ``rst_n`` low
     - ``IRQ_STATUS.STOPPED`` may or may not be set, depending on the phase of ``lite_clk``.
   * - ``rst_n`` and ``s_axil_aresetn`` asserted together
     - Each acts as it does alone.
   * - ``UCODE_WRITE`` accepted at the ``clk`` edge before the first one that samples ``rst_n`` low, or at that edge
     - OKAY, since ``STATUS`` does not show the reset yet, and the SRAM is written at the next ``clk`` edge as after any accepted write, although that edge falls in the core reset. A write accepted at a later edge of the reset gets SLVERR (first row).
   * - ``STATUS`` read accepted at the second ``clk`` edge that samples ``rst_n`` low
     - The read returns the core's state from before the reset, with bit 2 set, while the ``status`` port is already zero.
   * - ``UCODE_WRITE`` with ``UCODE_ADDR`` at 255
     - OKAY while stopped. The word is written at 255 and ``UCODE_ADDR`` wraps to 0, so it reads 0 and the next ``UCODE_WRITE`` goes to word 0.
   * - ``START`` while the input FIFO is full
     - ``s_axis_tready`` stays low until the sequencer first takes a block and rises at that edge. For example, with a closed batch waiting and its load at ``PROG_ADDR``, the load is sent in the cycle after ``START`` acts, the first block leaves in the cycle after that, and ``s_axis_tready`` rises at the third ``clk`` edge after the accepting one.
   * - A load sent while the descriptor FIFO holds 4 descriptors, or while a refused batch is not yet queued
     - Refused, as under Refused batches. ``IRQ_STATUS.BATCH_REFUSED`` is set only once the output side reaches the refused batch, unless it already drops then (Damaged output). A load sent in the cycle in which the oldest batch's 16th result lands still sees 4 descriptors and is refused.
   * - ``STOP``, or a time-out that closes a batch, after a refused load
     - As without the refusal, since a refusal holds nothing. The sequencer stops at the next load with the input FIFO empty and the batch of the last load sent empty. Refused batches that still wait stay queued, and a later ``START`` pushes its empty descriptor only if the FIFO is empty.
   * - Core reset while the descriptor FIFO is full or refused batches wait
     - The FIFO, the refused batches and the numbering are cleared with the rest of the output side, and a drop after damage ends unless a refusal bit is still set (Damaged output). ``IRQ_STATUS`` keeps its bits.
   * - ``STORE`` whose mask names more than one column
     - Its words are dropped and numbered, as under Stores that name several columns, also while ``m_axis_tready`` is low, since nothing of the store enters the landing buffer. ``IRQ_STATUS.STORE_REFUSED`` is set once, when the output side signals the damage, unless it already drops (Damaged output).
   * - Refusal bits cleared while the output side drops and has not yet signalled
     - No effect on the drop, which signals as usual.
   * - ``s_axil_aresetn`` asserted while the output side drops
     - The output side signals once the reset has ended, also where the reset held ``IRQ_STATUS`` clear at the edge that would have set the bit (Damaged output).

The slave accepts one write and one read at a time, and every ready is a
register output, so no path runs from a valid to a ready within a cycle.
``awready`` and ``wready`` rise together for one cycle, in the cycle after one
in which ``awvalid`` and ``wvalid`` were both high, ``s_axil_aresetn`` was
released, the readies were low and no write response was waiting (or
``bready`` took it). ``arready`` rises for one cycle in the same way after a
cycle with ``arvalid`` high and no read response waiting (or ``rready`` taking
it). So a write and a read offered in the same cycle are accepted together,
one cycle later. ``bvalid`` and ``rvalid`` rise in the cycle after acceptance
and stay until ``bready`` and ``rready``.

Resets
------

Both resets are synchronous and active low, and both clocks run while either
is asserted.

``rst_n`` must be held for at least 8 ``clk`` cycles. It is registered in the band
and again in each tile, and 8 cycles cover those two stages, the four chain
rows and the S-box pipeline. It clears the sequencer (stopped, ``PC`` 0), the
FIFOs, the landing buffer, the descriptors, the counters and every chain.
The counters ``BLOCKS_IN`` and ``BLOCKS_OUT`` are cleared by either reset and
count in the cycle after each transfer. The
microcode, the control registers and the tiles' architectural state (register
files, ``K``, ``W``, ``T``, tables, mailbox and broadcast register) keep their
values. ``s_axis_tready`` is low from the first ``clk`` edge that samples
``rst_n`` low, so no block is transferred at the second edge, which empties the
input FIFO. A block transferred at the first edge goes into the FIFO and is
dropped with the rest of its contents, and ``BLOCKS_IN`` does not count it.
From the second edge until the cycle after ``rst_n`` is released,
``s_axis_tready`` and ``m_axis_tvalid`` are low. A ``STATUS`` read accepted at
any ``clk`` edge from the second that samples ``rst_n`` low to the second that
samples it high returns bit 2 set, and a ``UCODE_WRITE`` accepted there gets
SLVERR.
The ``status`` port is zero from the second edge until the sequencer is started
again. A block that the array offers with ``m_axis_tvalid`` high in the cycle
before that second edge leaves if ``m_axis_tready`` is high there. A core reset stops the sequencer without
setting ``IRQ_STATUS.STOPPED``.
The AXI4-Lite slave keeps working.

``s_axil_aresetn`` must be held for at least 2 ``lite_clk`` cycles (4 ``clk``
cycles). It returns every control register to its reset value and ends any
AXI4-Lite transfer without a response. While it is asserted ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low. The core keeps
running the program. The tiles keep the key they hold, and a key broadcast
after the reset sends the reset key (zero).

An access offered in the first ``lite_clk`` cycle after ``s_axil_aresetn`` is
released is accepted in the second. A block offered in the second ``clk`` cycle after ``rst_n`` is released
is accepted if ``s_axis_tready`` is high (the core must first be started).
