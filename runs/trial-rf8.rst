Trial netlist at eight register entries
=======================================

The first synthesis of the whole RTL, with ``RF_ENTRIES`` at its planned 8, and
both levels through detailed placement (``make place-tile report-tile`` and
``make place-array report-array`` on the commit that added the flow stages).

The figures that decided something were the cell counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Area
     - WNS at SS
   * - tile
     - 36,675
     - 36,085
     - 4,984 um2 at 54%
     - +139.8 ps
   * - array (own logic)
     - 
     - 12,987
     - die 531.792 x 360.180 um
     - +18.0 ps

The tile came out 41% over the planned 26,000 cells, while the array's own
logic sat near its planned 13,000. The register file is the one part whose size
the specification leaves to us (6 to 12 entries), and every program uses only
R0 to R5, so the next run took 6 entries.

The tile's worst paths were the ALU loops, from the one-hot read-select
registers in the decode through the read mux, the three-input adder and the
rotator back into the register file. Each select register drives a whole read
mux (an INVx1 with fanout 11 and three buffers before the mux). The array's
worst path ran from the microcode SRAM's output through the load and store
hold decision into the program counter and back to the SRAM address. The
SRAM has only a typical timing view, so its figures are estimates.

Not checked in this run: clock tree, routing, hold, IR drop.
