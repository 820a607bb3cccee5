Integration notes
=================

The array (``sce_array``) is a hard macro of 520.56 x 361.80 um (run record
array-sixth-pass) with its own clock tree, control registers and microcode. The chip places four
of them, and no signal runs between two arrays. Ports and registers are
specified in :doc:`interface`.

Clocks
------

``clk`` runs at 800 MHz. ``lite_clk`` runs at 400 MHz and must come from the
chip's divide-by-two of the same clock, with its rising edges on rising edges of
``clk`` at our pins. We time paths between the two as ordinary one-cycle paths,
so the chip must balance the two pins like two sinks of one tree. Both clocks
must run while either reset is asserted. Insertion from the ``clk`` pin to a
flop is at most 600 ps.

The stream budgets (812 ps in and out) and the 625 ps of ``irq`` and ``status``
count from the mean clock arrival at the array's registers, as the sign-off
command counts them, and the port registers are clocked at that mean. That
mean was 511 ps after the ``clk`` pin at SS, and 457 ps after the
``lite_clk`` pin, in sign-off's run on the sixth pass after its fifth ECO
round and the trim stage (run record array-sixth-pass). A chip that times our ports
from the clock at the pin must add it: an input is then due 812 ps after the
pin's edge plus the mean insertion, and an output is valid that long after
it. AXI4-Lite ports have 1,000 ps on ``lite_clk``, counted the same way.

Every AXI4-Lite ready is a register output, with no path from a valid
within the cycle. A ready rises in the cycle after its valid, so the slave
takes at most one write and one read every second ``lite_clk`` cycle.

Resets
------

Both resets are synchronous and active low, and their order is free. After
``rst_n`` the stream ports stay closed until software starts the array.

==================  ============  ==============  ============================================
Reset               Clock         Minimum length  Alone, it
==================  ============  ==============  ============================================
``rst_n``           ``clk``       8 cycles        empties the core and stops the sequencer,
                                                  and keeps the microcode and the registers
``s_axil_aresetn``  ``lite_clk``  2 cycles        returns the control registers to their
                                                  reset values, and the program keeps running
==================  ============  ==============  ============================================

Scan
----

``scan_en`` is 0 in functional mode. In shift mode it is 1, every clock gate
passes its clock, and both clocks run at 100 MHz. There are 37 chains on
``scan_in[36:0]`` and ``scan_out[36:0]``:

========  =================================================  =================
Bits      Chain                                              Length (estimate)
========  =================================================  =================
0 to 31   tile chain ``k`` of column ``c``, at bit ``8c+k``  about 2,000 flops
32 to 35  the control band's ``clk`` flops                   set by the flow
36        the ``lite_clk`` flops                             set by the flow
========  =================================================  =================

The ASAP7 scan flop has only an inverted output, so test patterns must allow
for a chain that inverts once per flop.

In shift mode every scan port has 5 ns outside the array. In functional mode
the scan inputs and ``scan_en`` keep 625 ps, but the scan outputs keep only
400 ps. Each of the tile chains ends in the top row of tiles, 300 um from its
pin, and the chip's test controller reads the outputs in shift mode only.

Streams
-------

Byte ``i`` of a block is on ``tdata[8i+7:8i]``, and byte 0 is the first byte of
the block in FIPS-197 and RFC 5794. For example, the FIPS-197 Appendix C.1
plaintext ``00112233...eeff`` is sent as
``128'hffeeddcc_bbaa9988_77665544_33221100`` and its ciphertext leaves as
``128'h5ac5b470_80b7cdd8_30047b6a_d8e0c469``.

Blocks leave in the order they came, and ``m_axis_tlast`` is set on the block
that had ``s_axis_tlast``. A packet end or an idle input (``TIMEOUT`` core
cycles, 64 after reset) closes a batch of fewer than 16 blocks. Packets need no
padding.

Loading and starting
--------------------

The microcode is an image of 256 words of 128 bits, which our assembler writes
for each program. A program loads its own S-box maps and crossbar patterns from
literals, so a cipher needs only its image and key. With the sequencer stopped:

1. Write the first word address to ``UCODE_ADDR``.
2. For each word, write ``UCODE_DATA0`` to ``UCODE_DATA3`` (bits [31:0] first),
   then write any value to ``UCODE_WRITE``. The address steps by one.
3. Write the key to ``KEY0`` to ``KEY7``, byte ``4n`` in bits [7:0] of ``KEYn``.
   The FIPS-197 key ``000102...0f`` gives ``KEY0`` = 0x03020100.
4. Write ``PROG_ADDR``, ``TIMEOUT`` if 64 cycles does not suit, and
   ``IRQ_ENABLE`` bit 0 to get ``irq`` when the sequencer stops.
5. Write 1 to ``CTRL``.

To change the key or the program, write 2 to ``CTRL``, wait for
``IRQ_STATUS.STOPPED``, then load and start again. Blocks already accepted are
finished first. A microcode write while the sequencer runs gets SLVERR.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The tile's views come
from its signed-off layout (run record tile-first-pass), and the array's
from the signed-off layout of its sixth pass (run record array-sixth-pass,
section "Hand-off views of the array").

=================  ======================================  ==========================================
View               Levels                                  Status
=================  ======================================  ==========================================
GDS, netlist, DEF  tile and array                          built (``make gds-tile gds-array``)
LEF                tile and array                          built (``make abstract-tile
                                                           abstract-array``)
Liberty            tile and array, at SS, TT and FF        built, one corner a session, with the
                                                           level's derates on its setup and hold
                                                           arcs and an early arc on each output
SPEF               tile and array                          built (``build/LEVEL/final.spef``)
SDC                tile and array, ``func`` and ``shift``  in ``constraints/``
=================  ======================================  ==========================================

The Liberty views are timing models of the routed level with its own clock
tree and extracted parasitics, in functional mode. The level above derates
their delay arcs again, and not their check arcs, which is why the check
arcs carry the derates inside the level. Every arc counts from the clock
pin, so the array's insertion is inside each value. At SS, 20 ps slews and
11.5 fF, the array's view gives ``clk`` to ``m_axis_tdata`` 720 ps late and
692 ps early, a setup check of -216 ps and a hold check of 363 ps on
``s_axis_tdata``, and clock tree paths of 214 to 571 ps. ``scan_en`` is
left free in the views, so the scan arcs stand beside the functional ones.
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are tied low and have no arcs.

The SRAM has one typical timing view, and timing through it is an estimate.

Placing four arrays
-------------------

Stream, clock, reset, scan, ``irq`` and ``status`` pins are on the south edge,
and AXI4-Lite is on the west edge. An array may be mirrored about its vertical
axis (MY), which moves the AXI4-Lite pins east. The array routes signals on M1
to M7 and its power mesh on M8 and M9, so chip signals route around it.

Power pins
----------

``VDD`` and ``VSS`` are the array's M9 mesh. The chip connects them at its bump
sites, a 50 um grid for each rail with 16 um pads, and the mesh must sit on that
grid. We plan for about 170 mW an array at 0.7 V (estimate). Static IR drop in
the array is limited to 3% from the bumps, 1% in the tiles and 2% at the top.
