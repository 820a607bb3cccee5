Integration notes
=================

The array (``sce_array``) is a hard macro with its own clock tree, control
registers and microcode. The chip places four of them, and no signal runs
between two arrays. Ports and registers are specified in :doc:`interface`.
Every figure on this page names the run that made it. The views described
here are those of the eighth pass (run record array-eighth-pass), which is
routed, passes the array's whole sign-off run and has its LEF and Liberty
views at SS, TT and FF. Release 1.0 (commit e1db3ef, run record
release-1.0) rebuilt them from a clean checkout by ``make signoff``, byte
for byte the same, and passed sign-off at both levels with ``--release``.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO on the array's routed
database, for review rows R20 and R21. Only the control band's output side
and control registers change. The array refuses a fifth waiting batch and a
store that names several columns, with defined outcomes, instead of
corrupting the numbering of later packets. It drops the damaged packet and
reports it in ``IRQ_STATUS`` bits 1 and 2 once the blocks ahead of it have
left (:doc:`interface`). The tile is untouched: its
GDS, LEF, Liberty and sign-off are release 1.0's.

What the ECO must keep, and the ECO's sign-off configuration holds it to
with its ``[frozen]`` table against release 1.0's final database: the
ports, the pin shapes, their edge and order, the die and core outline, and
every placed cell of release 1.0 that the change does not remove. The power
grid, the bumps and the clock tree's buffers and gates are not edited. The
new registers hang on existing leaves of the band's tree and join the
nearest band scan chain of their clock, which changes chains 32 to 36's
lengths.

Outline
-------

The control band's rows stand at 52% of their cell area, which gives an
outline of 520.56 x 360.72 um, or 187,776 um2 (the ``SIZE`` of the eighth
pass's LEF; the floorplan is the seventh pass's, run record
array-seventh-pass). Four arrays take 751,104 um2 before the chip's channels
between them.

Inside the outline the 16 tiles stand in four columns of four over the
control band along the south edge, and the microcode SRAM stands in the
south-west corner. The floorplan is described in :doc:`specification`,
section Top floorplan.

Pins
----

Every signal pin is on the south edge on M5 or on the west edge on M4, and the
north and east edges have none. The flow places them by query
(``flow/scripts/array_pins.tcl``): the clocks in the middle of the south edge,
each stream over the width of the tile column whose band logic serves it, the
scan pins under the middle of each column's bottom tile, and AXI4-Lite above
the SRAM. Each pin is 0.024 um wide and 0.2 um deep. The positions below are
the pin centres in the eighth pass's LEF, in um from the array's south-west
corner.

======================================================  ============  =========================================
Pins                                                    Edge, layer   Position
======================================================  ============  =========================================
``clk``, ``lite_clk``, ``rst_n``, ``scan_en``           south, M5     x 258.7 to 261.8
``irq``, ``status[3:0]``                                south, M5     x 263.6 to 266.9
``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``  south, M5     x 36.3 to 37.7
``s_axis_tdata[127:0]``                                 south, M5     x 38.4 to 143.2, under column 0, with
                                                                      the column's scan pins in the middle
``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``  south, M5     x 408.3 to 409.6
``m_axis_tdata[127:0]``                                 south, M5     x 410.3 to 515.1, under column 3, with
                                                                      the column's scan pins in the middle
``scan_in``, ``scan_out`` bits ``8c`` to ``8c+7``       south, M5     x 85.0 to 94.5 (c = 0), 209.0 to 218.5,
and ``32+c`` of column ``c``                                          333.0 to 342.4, 457.0 to 466.4 (c = 3)
``scan_in[36]``, ``scan_out[36]``                       south, M5     x 20.3 and 21.3, beside the SRAM
``s_axil_*``, ``s_axil_aresetn`` included               west, M4      y 89.4 to 148.8, above the SRAM
``VDD``, ``VSS``                                        M9            21 straps each, the whole height
======================================================  ============  =========================================

Only the array in R0 has been built and checked.

Blockages and supply pins
-------------------------

The array routes signals on M1 to M7 and its power mesh on M8 and M9, so chip
signals route around it. Its LEF (``write_abstract_lef
-bloat_occupied_layers``) blocks M1 to M9 over the array (eighth pass).

The power grid (``flow/scripts/array_pdn.tcl``) has M1 and M2 rails, M5 and
M6 straps in the band and the west strip, M7 straps onto the tiles' M6 pins,
M8 straps 1.6 um wide at a 6.4 um pitch, and M9 straps 1.6 um wide with each
rail every 25 um. ``VDD`` and ``VSS`` are the M9 straps, 21 of each, with
``VDD`` centred at x = 9.28 + 25k um and ``VSS`` at x = 6.08 + 25k um, k = 0
to 20, as the script places them (the eighth pass's LEF shows the last pair
at 509.28 and 506.08 um).

The chip feeds the array at its bump sites, a 50 um grid for each rail with
``VSS`` 25 um east and north of ``VDD``, and a 16 um pad on each bump over one
M9 strap of its rail. ``flow/scripts/array_bumps.tcl`` finds the straps under
the pads and writes the feed points that the IR-drop check uses, which stand
in the ``[power]`` table of the sign-off configuration. Each pad is modelled
as five points 4 um apart across its height on the strap. The list is the
same for the sixth, seventh and eighth passes (``build/sce_array/bumps.toml``,
which the script writes from the grid).

====  ====  ==================================  ==========================
Rail  Pads  Bump centres, x (um)                Bump centres, y (um)
====  ====  ==================================  ==========================
VDD   70    34.28 + 50i, i = 0 to 9             25 + 50j, j = 0 to 6
VSS   70    59.28 + 50i (strap at 56.08 + 50i)  50 + 50j, j = 0 to 6
====  ====  ==================================  ==========================

The chip must place each array so that its bumps land at these positions,
which fixes the array's origin on the chip's bump grid. The IR-drop figures
below hold for this landing only.

Clocks
------

===============  =========  ====================================================  ====================
Clock            Frequency  Source                                                Pin load (SS)
===============  =========  ====================================================  ====================
``clk``          800 MHz    the chip's core clock                                 6.27 fF
``lite_clk``     400 MHz    the chip's divide-by-two of ``clk``                   2.65 fF
===============  =========  ====================================================  ====================

The pin loads are those of the eighth pass's SS view; ``clk`` drives the
trunk's port buffer and the early branch's tap. ``lite_clk`` must have
its rising edges on rising edges of ``clk`` at our pins. We time paths between
the two as ordinary one-cycle paths, so the chip must balance the two pins
like two sinks of one tree. Both clocks must run while either reset is
asserted. Insertion from the ``clk`` pin to any flop is held to 600 ps, the
specification's limit. The eighth pass read 570.9 ps at SS, 434.9 ps at TT
and 360.1 ps at FF (run record array-eighth-pass, ``make insertion-array``).

Every port budget counts from the clock edge at the array's pin, since the
chip times the array through its Liberty view, whose arcs hold the array's
own insertion. Every minimum delay is 0. The budgets are the specification's
(section Port budgets):

===================================  ============  ==============  ==============================
Ports                                Clock         External delay  Counted from
===================================  ============  ==============  ==============================
``s_axis_*``, ``m_axis_*``           ``clk``       812 ps (65%)    the clock at the pin
``irq``, ``status``                  ``clk``       625 ps          the clock at the pin
``s_axil_*``                         ``lite_clk``  1,000 ps        the clock at the pin
``rst_n``, ``scan_en``, ``scan_in``  ``clk``       625 ps          the clock at the pin
``scan_out``                         ``clk``       400 ps          the registers' mean arrival
All ports in ``shift``               both          5,000 ps        the clock at the pin
===================================  ============  ==============  ==============================

``scan_in[36]`` and ``scan_out[36]`` belong to the ``lite_clk`` chain and are
timed on ``lite_clk``. At SS a stream output keeps 1,250 - 812 - 38 = 400 ps
from the pin's edge for its register's clock latency, its clock-to-output and
the wire to the pin, which is less than the band tree's latency. The
registers that drive the stream outputs, ``irq`` and ``status``, and those
that first sample the stream inputs, are therefore clocked from an early
branch that leaves the clock port ahead of the trunk. The branch latency L
and the path D from the register's clock pin to the output pin are budgeted
together, 1.05 x (L + D) <= 400 ps at SS (:doc:`specification`, section
Early branch). On the eighth pass's placement the branch reached its flops
at 212.6 ps on average and 237.3 ps at the latest at SS. AXI4-Lite keeps its
registers on the ``lite_clk`` tree, since its outputs keep 1,462 ps. The
stream and AXI4-Lite inputs carry hold delay, since their minimum delay of 0
counts from the pin's edge.

``scan_out`` counts its functional budget from the mean clock arrival of
``clk``'s registers, which the early branch pulls about 100 ps ahead of the
band: 421.4 ps at SS and 262.1 ps at FF on the eighth pass's routes. The
registers behind ``rst_n``, ``scan_in`` and ``scan_out`` are clocked at that
mean, 414.7 to 431.0 ps at SS (run record array-eighth-pass), so the Liberty
arcs of these ports count from there too.

What the Liberty view shows
---------------------------

The Liberty views are timing models of the routed array with its own clock
tree and extracted parasitics, in functional mode, at SS, TT and FF. Every
arc counts from the clock pin, so the array's insertion is inside each value.
Each output has two delay arcs from its clock, the late one and an early
twin. Their conditions (``scan_en | !scan_en`` and ``!scan_en | scan_en``)
always hold and only keep the two apart in OpenSTA. The chip's timer then
finds the late arc in setup and the early one in hold, as the larger and the
smaller of the two. The level above derates
the delay arcs again and not the check arcs, which is why the check arcs
carry the array's own derates. ``scan_en`` is left free in the views, so the
scan arcs stand beside the functional ones. ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are tied low and have no arcs. The views carry no power
data and no slew or load limits at the pins.

``make port-arcs`` runs ``flow/scripts/port_arcs.py`` on the three views and
writes ``build/sce_array/reports/port_arcs.txt``. It gives, for each group of
ports and each clock, the largest setup and hold requirement of the inputs,
and the latest and earliest clock-to-output of the outputs, taking the larger
of rise and fall for the late figures and the smaller for the early ones. It
reads each table at 20 ps data slew, 20 ps clock slew and 11.52 fF, which are
index points of the views' tables, and a scalar value as it stands.

The limit column follows from the budgets above with 38 ps of setup and 10 ps
of hold uncertainty and the chip's 5% derate on delay arcs, as our sign-off
times them. For the streams, a setup requirement S is met when 812 + S <=
1,250 - 38, a hold requirement H when H + 10 <= 0, a latest arc when 1.05
times it is at most 400 ps, and an earliest arc when 0.95 times it is at
least 10 ps. The ``scan_en`` arcs matter in ``shift`` only, since the chip
must hold ``scan_en`` at 0 in functional mode as our constraints do, and
``scan_out`` is read in ``shift`` only.

.. list-table:: Worst port arcs of the eighth pass (ps, ``make port-arcs``)
   :header-rows: 1

   * - Ports
     - Clock
     - Figure
     - Limit
     - SS
     - TT
     - FF
   * - ``s_axis_*``, ``m_axis_tready``
     - ``clk``
     - setup
     - at most 400
     - 378.8
     - 275.1
     - 216.9
   * - ``s_axis_*``, ``m_axis_tready``
     - ``clk``
     - hold
     - at most -10
     - -98.7
     - -56.9
     - -32.0
   * - ``s_axil_*`` inputs
     - ``lite_clk``
     - setup
     - at most 1,462
     - 1304.6
     - 887.4
     - 670.9
   * - ``s_axil_*`` inputs
     - ``lite_clk``
     - hold
     - at most -10
     - -262.9
     - -168.6
     - -122.1
   * - ``rst_n``
     - ``clk``
     - setup
     - at most 587
     - 554.0
     - 394.4
     - 315.7
   * - ``rst_n``
     - ``clk``
     - hold
     - at most -10
     - -79.1
     - -45.2
     - -27.1
   * - ``scan_in[35:0]``
     - ``clk``
     - setup
     - at most 587
     - 566.8
     - 353.1
     - 263.9
   * - ``scan_in[35:0]``
     - ``clk``
     - hold
     - at most -10
     - -185.2
     - -103.3
     - -54.2
   * - ``scan_in[36]``
     - ``lite_clk``
     - setup
     - at most 1,837
     - 744.6
     - 497.9
     - 373.6
   * - ``scan_in[36]``
     - ``lite_clk``
     - hold
     - at most -10
     - -346.1
     - -240.2
     - -182.3
   * - ``scan_en``
     - ``clk`` / ``lite_clk``
     - setup
     - see below
     - 2976.5 / 2419.7
     - 2462.1 / 1903.7
     - 2144.8 / 1603.8
   * - ``scan_en``
     - ``clk`` / ``lite_clk``
     - hold
     - see below
     - 450.4 / -555.6
     - 352.5 / -471.5
     - 294.7 / -420.4
   * - ``m_axis_*``, ``s_axis_tready``
     - ``clk``
     - latest
     - at most 380.9
     - 341.3
     - 251.2
     - 204.0
   * - ``m_axis_*``, ``s_axis_tready``
     - ``clk``
     - earliest
     - at least 10.6
     - 288.0
     - 217.7
     - 172.3
   * - ``s_axil_*`` outputs
     - ``lite_clk``
     - latest
     - at most 1,392.3
     - 663.5
     - 495.4
     - 400.0
   * - ``s_axil_*`` outputs
     - ``lite_clk``
     - earliest
     - at least 10.6
     - 573.7
     - 434.7
     - 355.7
   * - ``irq``
     - ``clk``
     - latest
     - at most 559.0
     - 209.6
     - 148.4
     - 114.0
   * - ``irq``
     - ``clk``
     - earliest
     - at least 10.6
     - 195.4
     - 140.3
     - 108.8
   * - ``status``
     - ``clk``
     - latest
     - at most 559.0
     - 232.1
     - 163.1
     - 124.4
   * - ``status``
     - ``clk``
     - earliest
     - at least 10.6
     - 189.6
     - 136.4
     - 105.6
   * - ``scan_out[35:0]``
     - ``clk``
     - latest
     - at most 4,725.7 in ``shift``
     - 1140.2
     - 898.7
     - 769.0
   * - ``scan_out[35:0]``
     - ``clk``
     - earliest
     - at least 10.6 in ``shift``
     - 628.5
     - 462.3
     - 365.1
   * - ``scan_out[36]``
     - ``lite_clk``
     - latest
     - at most 4,725.7 in ``shift``
     - 685.6
     - 513.5
     - 416.0
   * - ``scan_out[36]``
     - ``lite_clk``
     - earliest
     - at least 10.6 in ``shift``
     - 662.4
     - 497.5
     - 404.1

Every arc meets its limit at every corner. ``scan_en`` is a mode pin, held
at 0 in functional mode and 1 in shift by both modes' constraints, so
neither mode times it as data. Its arcs give the window in which the chip
may change it: at least 450.4 ps after a rising ``clk`` edge and 2,976.5 ps
before the next one at SS (the ``clk`` setup and hold above), which a tester
clock of 100 MHz leaves.

Resets
------

Both resets are synchronous and active low, and their order is free. Both
clocks must run while either reset is asserted. After ``rst_n`` the stream
ports stay closed until software starts the array.

==================  ============  ==============  ============================================
Reset               Clock         Minimum length  Alone, it
==================  ============  ==============  ============================================
``rst_n``           ``clk``       8 cycles        empties the core and stops the sequencer,
                                                  and keeps the microcode and the registers
``s_axil_aresetn``  ``lite_clk``  2 cycles        returns the control registers to their
                    (4 ``clk``)                   reset values, and the program keeps running
==================  ============  ==============  ============================================

``s_axis_tready`` is low from the first ``clk`` edge that samples ``rst_n``
low, so no block is taken at the edge that empties the input FIFO. While
``s_axil_aresetn`` is asserted the AXI4-Lite readies and valids are low. An
AXI4-Lite access offered in the first ``lite_clk`` cycle after
``s_axil_aresetn`` is released is accepted in the second, and a block
offered in the second ``clk`` cycle after ``rst_n`` is released is accepted
if ``s_axis_tready`` is high. The full behaviour is in :doc:`interface`,
section Resets.

Scan
----

``scan_en`` is 0 in functional mode. There are 37 chains on
``scan_in[36:0]`` and ``scan_out[36:0]``. A tile has 8 chains, chain 0 of
522 flops and chains 1 to 7 of 523 (run record scan-and-xprop), and at the
top each chain runs through the four tiles of its column.

========  =====================================  ===========  ===============
Bits      Chain                                  Flops        Polarity
========  =====================================  ===========  ===============
0 to 31   tile chain ``k`` of column ``c``, at   2,088 for    non-inverting
          bit ``8c+k``                           ``k`` = 0,
                                                 2,092 for
                                                 the others
32 to 35  the control band's ``clk`` flops       815 each     inverting
36        the ``lite_clk`` flops                 469          inverting
========  =====================================  ===========  ===============

The band's lengths are those of the seventh pass's stitch stage, which the
eighth pass keeps (``make check-final-array``, run records array-seventh-pass
and array-eighth-pass). The ASAP7 scan flop has only an inverted output, so
test patterns must allow for a chain that inverts once per flop. With no
inverter on the path, a chain of an odd number of flops inverts as a whole
(run record scan-and-xprop). Each tile chain ends in the top row of tiles, 300
um from its pin (run record array-third-pass).

Shift clocking
~~~~~~~~~~~~~~

In shift mode ``scan_en`` is 1, every clock gate passes its clock, and both
clocks run at 100 MHz from the tester with their rising edges together.
Every port then has 5,000 ps outside the array, counted from the clock at
the pin, because the early port registers drive the same pins in both modes.
The early registers of each band chain form one segment in the middle of the
chain, at the far end of its path from the pins. In functional mode the scan
inputs and ``scan_en`` keep 625 ps from the pin, but the scan outputs keep
only 400 ps from the registers' mean arrival. The chip's test controller reads the scan outputs
in shift mode only.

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

Control registers
-----------------

Every AXI4-Lite ready is a register output, with no path from a valid
within the cycle. A ready rises in the cycle after its valid, so the slave
takes at most one write and one read every second ``lite_clk`` cycle.

The microcode is an image of 256 words of 128 bits, which our assembler writes
for each program. A program loads its own S-box maps and crossbar patterns from
literals, so a cipher needs only its image and key. With the sequencer stopped:

1. Write the first word address to ``UCODE_ADDR``.
2. For each word, write ``UCODE_DATA0`` to ``UCODE_DATA3`` (bits [31:0] first),
   then write any value to ``UCODE_WRITE``. The address steps by one.
3. Write the key to ``KEY0`` to ``KEY7``, byte ``4n`` in bits [7:0] of ``KEYn``.
   The FIPS-197 key ``000102...0f`` gives ``KEY0`` = 0x03020100.
4. Write ``PROG_ADDR``, ``TIMEOUT`` if 64 cycles does not suit, and
   ``IRQ_ENABLE`` bit 0 to get ``irq`` when the sequencer stops. From
   release 1.1, bits 1 and 2 also raise ``irq`` when the output reaches a
   refused batch or store.
5. Write 1 to ``CTRL``.

When ``IRQ_STATUS.BATCH_REFUSED`` or ``STORE_REFUSED`` is set (release 1.1),
every block ahead of the damaged packet has left ``m_axis``, and no block
leaves until both bits are clear. The host discards the blocks that it has
taken since the last ``tlast``, then writes 6 to ``IRQ_STATUS``. Every packet
after that is whole, however long the host took to react. A program that left
batches unstored must be followed by a core reset before the next ``START``
(:doc:`interface`, Damaged output).

To change the key or the program, write 2 to ``CTRL``, wait for
``IRQ_STATUS.STOPPED``, then load and start again. Blocks already accepted are
finished first. A microcode write while the sequencer runs gets SLVERR.

Power and IR drop
-----------------

Power is sign-off's, at 0.7 V at TT on the sustained AES-128 workload of the
top testbench, with the SRAM counted at 4 mW as the requirements set. Every
figure below that includes the SRAM is an estimate in that part (see
Estimates from the SRAM's view).

=============================  =================================  ========================
Figure                         Value                              Run
=============================  =================================  ========================
One array                      115.5 mW (estimate)                array-eighth-pass
Of which the microcode SRAM    4 mW (estimate)                    the requirements' figure
Four arrays                    462 mW (estimate)                  array-eighth-pass
One tile on its own bench      6.49 mW                            tile-first-pass
=============================  =================================  ========================

The plan allowed about 170 mW an array (specification, section Power).

Static IR drop is limited to 3% from the bumps, shared as 1% in the tiles and
2% at the top, since the drops of the two levels add. The top's figure is
taken from the bump feed points above.

=====  ==============  ===============================  ================
Level  Limit           Static drop                      Run
=====  ==============  ===============================  ================
Tile   1% (7 mV)       0.22%                            tile-first-pass
Top    2% (14 mV)      VSS 1.40%, VDD 1.00% (estimate)  array-eighth-pass
Sum    3% (21 mV)      VSS 1.62%, VDD 1.22% (estimate)  both
=====  ==============  ===============================  ================

The sum adds the tile's figure to each rail of the top's. The largest drops
stand at the west strip's clock buffers beside the SRAM (9.78 mV on VSS at
x 20.4, y 59.4 um). In the seventh pass the top read VSS 1.34% and VDD 0.85%
(run record array-seventh-pass).

Estimates from the SRAM's view
------------------------------

The microcode SRAM (``fakeram_256x128``) has one typical timing view, which
the constraints derate by 10% each way at every corner. Timing inside the
array through the SRAM is therefore an estimate, and so is every setup and
hold figure of the array's sign-off that ends at or starts from it. The
SRAM's 4 mW is the requirements' figure, so the array's power and its IR drop
are estimates in that part. The SRAM sits behind the sequencer and the
control registers, and no port arc of the Liberty views passes through it.

Hand-off views
--------------

``make abstract-array`` writes the array's LEF and its Liberty views at SS,
TT and FF from the routed database and its extracted parasitics, one corner
a session, and ``make handoff`` collects every view of both levels with a
manifest (see the README). The tile's views come from its signed-off layout
(run record tile-first-pass). The array's views of the eighth pass hold 900
check arcs and 212 delay arcs within 1.8 ps of the session's own timing at
each corner. Each output's delay table takes the session's arrival at each
of its loads: the timing model that OpenROAD writes reads up to 12.3 ps
early at SS at the lightest load (1.44 fF) on ``scan_out[36]`` and
``s_axis_tready``, and it is held to the session only at each table's
heaviest load (run record array-eighth-pass).

=================  ======================================  ==========================================
View               Levels                                  Status
=================  ======================================  ==========================================
GDS, netlist, DEF  tile and array                          built (``make gds-tile gds-array``)
LEF                tile and array                          built (``make abstract-tile
                                                           abstract-array``), the array at
                                                           520.56 x 360.72 um (eighth pass)
Liberty            tile and array, at SS, TT and FF        built, one corner a session, with the
                                                           level's derates on its setup and hold
                                                           arcs and an early arc on each output
SPEF               tile and array                          built (``build/LEVEL/final.spef``)
SDC                tile and array, ``func`` and ``shift``  in ``constraints/``
=================  ======================================  ==========================================

Not checked
-----------

* Chip-level timing with the array's views. Each view was held only to the
  array's own timing in the session that wrote it, and the tile's views to
  flat timing of the array (within 2.5 ps at SS, TT and FF).
* A mirrored (MY) array, and any bump landing other than the one above. The
  drop in the bumps, the package and the chip's grid is not in our figures.
* Dynamic IR drop and electromigration. Only static drop was run.
* The DRC deck beyond the windows that the sign-off command samples. The kit
  has no antenna rules.
* Scan capture, at-speed test and test patterns. Only shift was simulated,
  on the placed netlists (run record scan-and-xprop).
* Power on any workload but the sustained AES-128 one, and in shift.
* Timing inside the array through the SRAM, which rests on its typical-only
  view (see above).
