Design review
=============

Before any design work the plan was reviewed by engineers who had no part in
it. They worked concrete cases through it and reported only faults they could
show with a failing case. R1 to R10 come from that review, and R11 to R14 from a
second review of the fixed plan. Every fix below is in :doc:`specification`,
:doc:`isa` and :doc:`interface`. A ``test=`` run is one of the top testbench
(``sce_array_tb``) and a ``case=`` run one of the tile testbench
(``sce_tile_tb``). A check marked as due has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Blocks went to column ``i mod 4``, so the first store returned blocks 0, 4, 8 and 12. Input order then needed 9 results held in a 4-deep FIFO, and a 5-block packet put ``tlast`` on the second beat.
     - high
     - Block ``i`` goes to column ``i / 4`` with row tag ``i mod 4``. A store then returns four consecutive blocks.
     - ``test=batches``, ``test=workload``
   * - R2. A store released on an empty output FIFO, followed by ``m_axis_tready`` falling, put 6 words into 4 entries. Counting chain words with only 4 entries cost 52 cycles a batch.
     - high
     - Credits count words on the chains, a 4-word landing buffer sits ahead of the output FIFO, and stores are at least 8 cycles apart.
     - ``test=backpressure`` seeds 1 and 2 with an overflow assertion, ``test=workload`` for cycles a batch
   * - R3. ``lite_clk`` was made inside by gating ``clk``, with its phase set by the release of ``rst_n``. A short ``rst_n`` pulse moved its edges against the outside master and stopped it, so AXI4-Lite beats were taken twice.
     - high
     - ``lite_clk`` is an input from the chip's divide-by-two, synchronous to ``clk``, and both clocks run through either reset.
     - ``test=resets``, ``test=registers``
   * - R4. Only the ALUs read ``K``, so RotWord needed a copy into a register file and Rcon an ALU operation. The AES key loop took 5 to 6 cycles a round.
     - high
     - The last word of ``K`` feeds cluster 3's S-boxes directly, the crossbar writes ``T``, and the step carries Rcon as an immediate.
     - ``test=workload``, ``case=aes128``
   * - R5. A store held for output room in cycle 2 of a round pushed the add-key past the next key step. The block was encrypted with the wrong round key and no error.
     - medium
     - State changes only through operations at a fixed latency, and the assembler rejects a read of state with a write in flight.
     - ``test=backpressure``, ``case=aes128_bubbles``, ``model/test_asm.py``
   * - R6. A block sent one cycle after a load word reached a mailbox before the load issued there, because the instruction passes one more register in a tile. One block was lost and another encrypted twice.
     - medium
     - The next batch's blocks leave only after the load has been sent.
     - ``test=workload`` with the input always full, ``case=chains``
   * - R7. The SRAM laid flat put its M4 pins on an edge M4 cannot reach, ran its M4 stripes along the M5 straps, and left 1.3 um for halo and hold buffers in a band near 30% utilization.
     - high
     - The SRAM stands upright and mirrored (MY) in the south-west corner beside an 8 um cell column, and the band is sized from its cells at 52%.
     - ``flow/scripts/check_floorplan.tcl``, and routing of the top. Changed later from the plan, on routing results: the column is 14 um (run record array-fourth-pass) and the band's rows are sized at 46% (run record array-sixth-pass), where the top routes with no violation. These changes had no review of their own.
   * - R8. The band's chain launch and landing registers face row 0, clocked near 530 ps at SS, while a band tree built alone lands near 250 to 300 ps. About 1,050 bits needed hold buffers.
     - medium
     - The band tree is balanced to the mean arrival at the tiles' flops.
     - Flat timing of the top at SS, TT and FF (``make flat-timing``): every tile-boundary group within 2.5 ps of the top's timing on the tile's views, on the final database (run records array-sixth-pass and clean-build)
   * - R9. With mix, add and rotate in series and RVT flops, the ALU loop was about 1,350 ps with uncertainty and derate.
     - medium
     - Mix feeds only the XOR form, LVT comes first, and the specification budgets the loop by stage.
     - Placed timing of the tile at SS
   * - R10. About 4,000 scan flops take 1,458 um2, which left the other 22,000 cells smaller than a NAND2x1 on average. The tile was about 8% small.
     - low
     - The tile is planned at 3,600 um2 of cells and 100 x 67 um until the first synthesis.
     - ``flow/scripts/check_floorplan.tcl``
   * - R11. A key or literal broadcast overwrote a block waiting in the mailbox for its load.
     - high
     - Broadcasts go to a separate broadcast register.
     - ``test=preload``, ``case=chains``
   * - R12. Counted from the clock at the pin, a stream output keeps 400 ps after its 812 ps budget and the uncertainty, less than the band tree's 530 ps of insertion. The ``irq`` and ``status`` outputs miss the same way.
     - high
     - Changed from the plan. The port flops stay on the band tree, and the port budgets count from the mean clock arrival at the registers, as the sign-off command counts them. An early branch would break the command's rule that registers on port paths stand within 30 ps of the mean.
     - Sign-off's port budget and clock checks on the routed top. The integration notes tell a chip that times the ports from the clock at the pin to add the array's mean insertion.
   * - R13. When input went idle or the program was stopped, the last batch stayed in the tiles, because only the next iteration stores it.
     - high
     - The time-out starts an empty batch while results are unstored, and a stop closes the input and drains.
     - ``test=batches``, ``test=stop``
   * - R14. A map or pattern write in the word after a pass changed what the pass read in its cycle 2 only when no bubble fell between them.
     - medium
     - The assembler enforces rule 3 of the program rules in :doc:`isa`.
     - ``model/test_asm.py``, ``case=tables``, ``case=aes128_bubbles``
