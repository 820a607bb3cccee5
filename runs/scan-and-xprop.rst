Scan shift and four-state simulations
=====================================

Two checks that ``signoff`` does not make. ``make scan-sim`` shifts every scan
chain of both levels in their placed netlists, and ``make xprop-sim`` runs the
array's RTL from an unknown start and looks for unknown outputs after reset.
Both ran on the six-entry netlists of :doc:`trial-rf6`, from
``build/sce_tile/placed.odb`` and ``build/sce_array/placed.odb``, before any
clock tree.

Scan shift
----------

``flow/scripts/scan_netlist.tcl`` writes each placed database as Verilog
without taps and end caps. ``tb/scan/scan_shift.py`` then traces every chain in
that netlist from ``scan_in[k]`` to ``scan_out[k]`` through buffers and
inverters, counts its flops and inversions, and requires every scan flop to
sit on exactly one chain. Each SDFH flop inverts, so a chain inverts when its
flops and inverters add up to an odd number. At the array, a chain that enters
a tile continues through that tile's own chain in the tile netlist, so chains
0 to 31 are checked through all four tiles of their column.

Verilator then builds the netlist with cell models that Yosys writes from the
kit's Liberty files (the clock gate's model is our own, in
``tb/scan/clock_gate_cells.v``), and the bench shifts a PRBS31 sequence into
every chain with ``scan_en`` at 1 and both clocks at 10 ns. The sequence runs
256 bits past the longest chain, and each output must equal the input delayed
by exactly the traced number of flops, inverted where the trace says so. The
flops start from random values.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Inverters on the path
     - Polarity
     - Bits compared per chain
     - Mismatches
   * - tile
     - 0
     - 522
     - 0
     - non-inverting
     - 257
     - 0
   * - tile
     - 1 to 7
     - 523
     - 0
     - inverting
     - 256
     - 0
   * - array
     - 0, 8, 16, 24
     - 2,088 (4 tiles)
     - 0
     - non-inverting
     - 260
     - 0
   * - array
     - the other 28 of 0 to 31
     - 2,092 (4 tiles)
     - 0
     - non-inverting
     - 256
     - 0
   * - array
     - 32 to 35
     - 815
     - 0
     - inverting
     - 1,533
     - 0
   * - array
     - 36 (``lite_clk``)
     - 469
     - 0
     - inverting
     - 1,879
     - 0

Every one of the tile's 4,183 scan flops and the band's 3,729 is on a chain,
with 59 and 43 clock gates passing the shift clock. The whole target took 2 min
14 s on 4 threads, most of it the two Verilator builds (53 s for the tile, 77 s
for the array). A flat build of the array took ten minutes, so the tile is
built once as a hierarchical block (``tb/scan/tile_block.vlt``) and used in all
sixteen places.

Three things went wrong on the way. An unpacked array of queues in the first
bench lost bits in Verilator 5.046 once it had 37 entries, and every array
chain failed while the waveform showed each flop shifting correctly. The bench
now keeps the applied and observed bits in fixed arrays.

The second run of the array's hierarchical build, in the folder of the first
and after a source had changed, never ended. Verilator's generated makefile
started Verilator again, which started make again, and so on::

    make[4]: Entering directory '/work/main'
    /opt/sim/bin/verilator -f .../obj/Vsce_array_scan_tb__hierMkArgs.f
    make[5]: Entering directory '/var/cache/sce-build/sce_array/scan/sim/obj'
    make[6]: Entering directory '/work/main'

In 30 minutes it reached about 23,000 processes and used up the machine's
memory before we stopped its process group. A two-module design repeats it
(1,175 nested makes in 60 s). The driver now deletes the build folder before
every build and stops the build's process group after 10 minutes.

Also, ``make scan-sim`` depends on the placed databases, and their content sums
would have rebuilt the tile from synthesis at the time of this run, so we ran
it as ``make -o build/sce_tile/placed.odb -o build/sce_array/placed.odb
scan-sim``.

Failing inputs
~~~~~~~~~~~~~~

We made two bad copies of the tile netlist in ``/tmp`` and ran the driver on
each (``python3 tb/scan/scan_shift.py sce_tile /tmp/scan-bad/swap/placed.v``).
Both exit with status 1.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``SI`` of flops 100 and 200 of chain 3 swapped
     - trace fault ``100 of 4183 scan flops are on no chain``, chain 3 traced at 423 flops
   * - ``SE`` of flop 100 of chain 3 tied to 0
     - ``chain 3: 523 flops, inverting, 256 bits compared, 129 mismatches``, and its output matches no chain length

With the swap, flops 100 to 199 close into a loop, and the rest of chain 3
still shifts correctly at its new length. The trace therefore catches it, and
the simulation alone would not. The tied scan enable is caught by the
simulation only.

Four-state simulation
---------------------

``tb/xprop/sce_array_xprop_tb.sv`` runs the array's RTL with its sixteen tiles
in Icarus for 400 ``clk`` cycles from the unknown state that Icarus starts
with. ``lite_clk`` is ``clk`` divided by two with aligned rising edges.
``rst_n`` is held for 8 ``clk`` cycles and ``s_axil_aresetn`` for 2
``lite_clk`` cycles, both from time zero. Input payloads are unknown whenever
their valid is low. From the end of the core reset, the bench checks in every
cycle that no output is unknown, and that ``m_axis_tdata``, ``m_axis_tlast``,
``s_axil_bresp``, ``s_axil_rdata`` and ``s_axil_rresp`` are zero while their
valid is low.

The stimulus reads ``STATUS`` and ``TIMEOUT``, enables the interrupt, writes a
one-word program (a ``HALT`` with no operation) to the microcode, starts it,
reads and clears ``IRQ_STATUS``, reads ``BLOCKS_IN``, reads and writes one
unmapped address each (both answered with SLVERR), and offers a block for 10
cycles while the core is stopped. The kit's SRAM model does not parse in
Icarus, so ``tb/xprop/fakeram_256x128.v`` stands in for it. Like the kit's, it
drives unknown data after a disabled cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles checked
     - Cycles with an unknown output
     - Cycles with data while valid was low
     - Result
   * - RTL as it stands
     - 393
     - 0
     - 0
     - XPROP PASS, 1 s
   * - ``/tmp`` copy without the reset of ``s_axil_bvalid``
     - 393
     - 11 (cycles 8 to 18, until the first write response)
     - 0
     - XPROP FAIL, exit status 1

In the passing run ``irq`` was high for 24 cycles after the ``HALT``, so the
start, stop and interrupt paths were exercised. The failing copy was run with
``make xprop-sim XPROP_RTL="..."``.

We also released ``rst_n`` early with ``+reset_cycles`` (7, 4, 2 and 1 cycles).
All of these passed, so this check does not show that the 8-cycle minimum is
needed. Part of the reason is that Icarus takes the ``else`` branch of an
``if`` on an unknown condition, which can hide an unknown behind a qualified
valid. We also found that Icarus 13 returned ``$isunknown`` of a concatenation
of the outputs as 1 with every part known, so each port is tested on its own.

Not checked
-----------

* Capture and at-speed modes, and any pattern other than a flush.
* Timing of the shift paths. Verilator runs without delays and in two states,
  so an unknown on a chain shows as a wrong bit, not as an X.
* The clock tree, hold buffers and routing ECOs. Both netlists come from
  placement and should be simulated again from the final databases.
* Four-state behaviour of the netlists. The four-state run uses the RTL only,
  with one reset at start-up and no stream traffic through the tiles.
