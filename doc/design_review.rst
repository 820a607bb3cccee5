Design review
=============

Before any design work the plan was reviewed with the requirements and the
plan as its only inputs. Concrete cases were worked through the plan step by
step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards) and its budgets were recomputed. Only faults shown with a failing case
are reported. R1 to R10 come from that review, and R11 to R14 from a second
review of the fixed plan. After the first full pass the plan was revised, and
the revision was reviewed in the same way from the requirements, the revised
plan and the built design's documents. That review reworked R12 and found R15
to R19. R20 and R21 come from reading the interface against the RTL, and
their fixes, made as the functional ECO of release 1.1, were reviewed in the
same way from the requirements, the interface and the proposed change, which
found R22 to R26. R27 came from running the documented host recovery under
continuous traffic against the patch, and its fix was reviewed in the same way
from the requirements, the interface and the proposed text, which found R28 to
R33. R34 comes from reading that text against the patched RTL. Every fix below is in :doc:`specification`, :doc:`isa` and
:doc:`interface`. A ``test=`` run is one of the top testbench
(``sce_array_tb``) and a ``case=`` run one of the tile testbench
(``sce_tile_tb``). Every such run, and ``model/test_asm.py``, runs in CI's
bench step (``signoff run ... --only lock,design,bench,coverage,mutants``)
and the model tests on every commit, and a commit lands only when they
pass. A check marked as due has not run yet.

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
     - ``flow/scripts/check_floorplan.tcl``, and routing of the top. Changed later from the plan, on routing results: the column is 14 um (run record array-fourth-pass) and the band's rows are sized at 46% (run record array-sixth-pass), where the top routes with no violation. The revision after the first full pass returns the rows to 52%, and its review gave R16 and R17.
   * - R8. The band's chain launch and landing registers face row 0, clocked near 530 ps at SS, while a band tree built alone lands near 250 to 300 ps. About 1,050 bits needed hold buffers.
     - medium
     - The band tree is balanced to the mean arrival at the tiles' flops.
     - Flat timing of the top at SS, TT and FF (``make flat-timing``): every tile-boundary group within 2.5 ps of the top's timing on the tile's views, on the final database (run records array-sixth-pass, clean-build, array-eighth-pass and release-1.0)
   * - R9. With mix, add and rotate in series and RVT flops, the ALU loop was about 1,350 ps with uncertainty and derate.
     - medium
     - Mix feeds only the XOR form, LVT comes first, and the specification budgets the loop by stage.
     - Placed timing of the tile at SS: the ALU loop of one cluster is the tile's worst path at +204.8 ps (run trial-rf6), and the routed tile meets setup by +145.1 ps at SS (run record tile-first-pass)
   * - R10. About 4,000 scan flops take 1,458 um2, which left the other 22,000 cells smaller than a NAND2x1 on average. The tile was about 8% small.
     - low
     - The tile is planned at 3,600 um2 of cells and 100 x 67 um until the first synthesis.
     - ``flow/scripts/check_floorplan.tcl``, and the cell count by unit of the synthesis at six register entries (run trial-rf6: 34,110 cells, 4,652 um2 with scan flops), which now sets the tile's size in :doc:`specification`
   * - R11. A key or literal broadcast overwrote a block waiting in the mailbox for its load.
     - high
     - Broadcasts go to a separate broadcast register.
     - ``test=preload``, ``case=chains``
   * - R12. Counted from the clock at the pin, a stream output keeps 1,250 - 812 - 38 = 400 ps at SS for its register's clock latency, clock-to-output and wire, and ``irq`` and ``status`` keep 587 ps. Registers on the band's tree, at 511 ps, miss by more than 100 ps before clock-to-output. Counted from the mean arrival, the miss is hidden, but the chip sees the array's insertion inside every arc of its Liberty view.
     - high
     - Functional port budgets count from the clock at the pin (``against = "pin"`` in the limits). The stream, ``irq`` and ``status`` registers are clocked from an early branch of the clock and are listed in the sign-off configuration as clocked apart for pin timing.
     - Sign-off's port and clock checks on the routed top, run records array-eighth-pass and release-1.0: every stream, AXI4-Lite, ``irq`` and ``status`` port meets its budget from the pin in both modes, the 1,051 early registers are listed, and the whole run gives SIGNOFF PASS. The eighth pass's Liberty views give a stream input setup of 378.8 ps (400 allowed) and a stream output clock-to-output of 341.3 ps (380.9 allowed) at SS, and every port arc meets its limit at SS, TT and FF (``make port-arcs``)
   * - R13. When input went idle or the program was stopped, the last batch stayed in the tiles, because only the next iteration stores it.
     - high
     - The time-out starts an empty batch while results are unstored, and a stop closes the input and drains.
     - ``test=batches``, ``test=stop``
   * - R14. A map or pattern write in the word after a pass changed what the pass read in its cycle 2 only when no bubble fell between them.
     - medium
     - The assembler enforces rule 3 of the program rules in :doc:`isa`.
     - ``model/test_asm.py``, ``case=tables``, ``case=aes128_bubbles``
   * - R15. In ``shift`` the early registers still drive 136 output pins. Counted from the mean arrival (546 ps with derate at SS) with a minimum delay of 0, an early output arriving at about 314 ps misses hold by about 240 ps, while the functional budget needs the same path under 381 ps. No delay on that path meets both.
     - high
     - Shift budgets count from the pin too. Each ``scan_in`` carries hold delay equal to the latency of its first register, and the early registers form one segment inside a band chain, away from the chain ends that drive ``scan_out``.
     - Sign-off's hold in ``shift`` at SS, TT and FF, met (+10.2 ps at SS, +4.7 ps at FF, run record array-eighth-pass), and the scan shift simulation through all 37 chains on the placed netlist, 0 mismatches (run records array-seventh-pass and array-eighth-pass)
   * - R16. The sequencer builds each chain word from the input FIFO's head, the key and the SRAM word. With the FIFO moved under columns 1 and 2, the cut between columns 0 and 1 carries the instruction (121), block (135), merge (129) and FIFO head (132) nets, 517 in all, against about 494 tracks in the 9.72 um channel.
     - high
     - The input FIFO stays at the west end beside the sequencer, and the crowding there is spread by fences and placement.
     - The band's densest 10 um stretch on the placed database, 72.5% in the sixth pass (rows at 46%) and 77.8% in the seventh (rows at 52%, the sequencer's end of the band, the FIFO now along column 0), and global routing of the top with no overflow and detailed routing to 0 violations (run records array-seventh-pass and array-eighth-pass)
   * - R17. With the band's rows at 52% the outline is 520.56 x 360.72 um, or 187,776 um2. A die-area goal of 187,800 um2 fails as soon as the band needs one more row (187,917 um2).
     - high
     - The goal allows one row of rounding, 187,950 um2.
     - The die, 520.56 x 360.72 um = 187,776 um2 (``make check-floorplan-array``), and sign-off's ``die_area_um2`` goal, met (run records array-seventh-pass and array-eighth-pass)
   * - R18. An early branch capped at 200 ps does not close the stream outputs on its own. The built output path, from a register far from its pin and behind a clock gate, takes 164 to 255 ps from the register's clock pin to the output pin, and with L = 200 ps the path is 1.05 x (200 + 209) = 429 ps against 400 ps.
     - medium
     - The branch latency L and the path D are budgeted together, 1.05 x (L + D) <= 400 ps at SS. Output registers sit within 20 um of their pins and drive each through one buffer (D about 130 ps), which leaves L at most about 250 ps, clock gates on the branch included.
     - The placed early branch reached its flops at 237.3 ps at the latest at SS (FLW-0063, before detailed routing), sign-off's output budgets at SS are met, and the Liberty view's latest stream output arc is 341.3 ps at SS, within 380.9 ps (run record array-eighth-pass)
   * - R19. ``s_axis_tready`` is loaded at the edge where the registered core reset first goes low, so it stays high for one more cycle. A block offered with ``s_axis_tvalid`` high completes its handshake at the next edge, when the input FIFO clears, and is neither kept nor counted.
     - medium
     - ``s_axis_tready`` falls in the first cycle of a core reset, and :doc:`interface` states the outcome.
     - ``test=resets`` with a block offered at each of the first two ``clk`` edges of ``rst_n``, which passes and failed on the RTL before the fix (commit d7476b5)
   * - R20. A load sent while 4 descriptors wait in the output side's descriptor FIFO overwrites the oldest, which is lost, and the new one is then used twice, so every later batch leaves with another batch's count and ``tlast`` until a core reset. The sequencer cannot hold the load instead: the FIFO drains only when results land, and the stores that land them come after the load.
     - high
     - Release 1.1, by a functional ECO on the released layout. A load sent while the FIFO is full, or while an earlier refused batch is not yet queued, is refused. The refused batch keeps its turn as a refused descriptor of count 0, so its results are dropped as they land and later batches keep their own count and ``tlast``. ``IRQ_STATUS.BATCH_REFUSED`` is set once the output side reaches the batch (R27, :doc:`interface`, Refused batches).
     - ECO bench ``test=batches`` (``descriptors_past_depth`` asserts the new outcome) and ``test=refusals`` cases 9 to 11 (five descriptors under back-pressure, around a core reset, and 16 refusals in a row), each failing on the release 1.0 RTL (run record release-1.1-bench)
   * - R21. A ``STORE`` whose mask names several columns lands them in the same cycles. The merge keeps the highest column, so the other columns' words are lost, the numbering advances 4 words where the program meant 4 a column, and every later result is numbered early until a core reset. Landing every column cannot be built, since a ``STORE 1111`` under back-pressure lands 16 words into 8 words of room.
     - high
     - Release 1.1, by the same ECO. Every word of a cycle in which several columns land is dropped, the numbering advances by the number of columns, and the cycle returns one word of room, so the store's 4 reserved words come back. ``IRQ_STATUS.STORE_REFUSED`` is set once the output side reaches the landing (R27, :doc:`interface`, Stores that name several columns).
     - ECO bench ``test=refusals`` cases 0 to 8 (masks 0011, 0111 and 1111, alone, under back-pressure and around a core reset), each failing on the release 1.0 RTL (run record release-1.1-bench)
   * - R22. A correct program started after a refusal, with no core reset between, finds the refused and unstored batches of the faulty program still queued, since ``START`` pushes its empty descriptor only into an empty FIFO. Its loads are then refused in turn and its results dropped.
     - high
     - The interface states the outcome: batches that a program loads and never stores stay queued through a stop, so the next program must follow a core reset. A flush at ``START`` was rejected, because ``START`` can act while the last store's words still land (up to 11 cycles). A program that stores every batch it loads, the refused one included, recovers with no reset.
     - ECO bench ``test=refusals`` cases 9 and 10, which run a correct program after the refusals and check its packets exact
   * - R23. A refusal that drops result ``count-1`` of a packet's last batch drops its ``tlast`` too, so at ``m_axis`` the damaged packet's remaining blocks run into the next packet.
     - medium
     - The output side drops the rest of the damaged packet itself (R27), and the host discards only the blocks taken since the last ``tlast``.
     - ECO bench ``test=recovery_batch`` and ``test=recovery_store``, which follow the recovery under continuous traffic and check every kept packet exact
   * - R24. The proposed text refused a load while any refused batch still waited for its results, and the implementation refuses only while the FIFO is full or a refused batch is not yet queued. A bench written from the text fails against the RTL.
     - medium
     - The interface takes the implementation's rule, which keeps more data and keeps order, and counts the 15 refused batches as those not yet queued.
     - ECO bench ``test=refusals`` case 11 (the 16th refusal in a row is lost) and the model's refusal tests
   * - R25. Each descriptor entry's clock-gate enable takes the push from the microcode word, on one of the band's worst paths, and the refusal adds a gate to it.
     - medium
     - The RTL builds each enable as the push through one AND-OR gate with terms from registers. The ECO's timing at these enables is read on the routed ECO database.
     - Read on the ECO's routed database with its sign-off run's extraction (``make entry-gates-eco``, run record release-1.1-eco, twelfth run): the five clock gates of the descriptor entries have at least 333.1 ps of setup slack at SS and 33.1 ps of hold slack at FF at their enables
   * - R26. A refused store lands in four cycles, two apart, and each sets ``STORE_REFUSED``, so a clear accepted at one of up to four ``lite_clk`` edges leaves the bit set.
     - low
     - Superseded by R27: the bit is set once, when the output side signals the damage.
     - ECO bench ``test=refusal_irq``, which sweeps a read and a clear around the setting edge

   * - R27. The refusal bits are set at the refusal, ahead of the damage in the output stream. Up to four batches ahead of a refused load, and up to 8 kept words ahead of a refused store, still have to leave, and any ``tlast`` among them ends the host's discard before the damage. A refused batch that held its packet's ``tlast`` also sends the packet's earlier blocks with no end. With two batches loaded a loop, a refused one-block batch that ended a 17-block packet left the packet's other 16 blocks joined to the next 8-block packet.
     - high
     - The output side treats a refused batch's first landing, a refused store's landing and a lost refusal as damage. From there it drops every word, sets the bit once the words ahead have left, drops on until the host has cleared both bits, and keeps words again from the next packet start. A refused descriptor is marked by count 0 with the last flag set, which no real batch has. The host discards only its partial packet, however long it takes to react (:doc:`interface`, Damaged output).
     - ECO bench ``test=recovery_batch`` and ``test=recovery_store``, seeds 1 and 2, each failing on the patch before the fix (14 and 5, 33 and 41 errors)
   * - R28. A lost refusal sets the same bit as a recoverable one, or none if the output side already drops, and no block leaves again, so a host that follows the recovery is never told to reset the core.
     - high
     - The output side signals a lost refusal again after each clear, so the bit returns at once with no block between, and the interface tells the host that this may need a core reset.
     - ECO bench ``test=refusals`` case 11, and case 15 (a refusal lost while the output side drops on after ``R``: the bit comes back after each of four clears, and nothing leaves until a core reset)
   * - R29. Packets that land while the output side drops are lost, and their number depends on the host's reaction time. Neither the host nor the array can count them, so a host that matches packets to its input by order loses step.
     - medium
     - None in release 1.1, which adds no register. The interface states the loss. A correct program never meets a refusal.
     - Not applicable
   * - R30. A core reset or ``s_axil_aresetn`` around the signal could end the drop, or keep the bit from being set, before the host had discarded its partial packet, which then ran into the next one.
     - medium
     - After a core reset the output side drops while either refusal bit is set, as if the reset ended a packet. If ``s_axil_aresetn`` held ``IRQ_STATUS`` clear at or after the signal, the output side signals again once that reset has ended.
     - ECO bench ``test=refusals`` cases 6 to 8 and 11 (a core reset with a bit set) and ``test=refusal_irq`` (``s_axil_aresetn`` during the drop)
   * - R31. With input that never uses ``tlast``, no real result ends a packet, so the drop never ends.
     - low
     - The interface makes ``tlast`` on every packet a condition of the recovery.
     - Not applicable
   * - R32. The proposed text let the drop end in the cycles between the signal and the ``lite_clk`` edge that sets the bit, gave the resume cycle twice with different outcomes, let dropped words of a store naming several columns return a word each, and set both bits where the refused batch was reached in a later landing cycle.
     - medium
     - The text defines cycle ``R`` from the third cycle after the signal, states the resume rule once, returns room as under Output room, and sets both bits only in a refused store's first landing cycle.
     - ECO bench ``test=refusals`` case 13 (a packet's first result landing from 2 cycles before ``R`` to 2 after), case 14 (both bits from a refused store's first landing cycle on a refused batch's first results, with ``m_axis_tready`` high and held low) and ``test=refusal_irq`` (the setting edge)
   * - R33. A store naming several columns that drops only results above its batch's count is still treated as damage, so the next packet is dropped too.
     - low
     - Kept and stated, since a correct program never sends such a store and the recovery still keeps only whole packets.
     - ECO bench ``test=refusals`` cases 0 to 2
   * - R34. Two cases that the interface (Damaged output) did not settle. A refusal lost after a store's damage and before the output side signals: the text did not say whether ``BATCH_REFUSED`` joins that first signal. A refusal lost after ``R`` while ``s_axil_aresetn`` is asserted: the rule "in the cycle after the refusal" and the outcome row for ``s_axil_aresetn`` during the drop ("signals once the reset has ended") differed.
     - low
     - Damaged output now states both outcomes as the RTL gives them: "A refusal lost before the signal adds no bit to it" (``BATCH_REFUSED`` is set by the signal after the host's clear), and "Every signal waits for a cycle in which the latest ``lite_clk`` edge sampled ``s_axil_aresetn`` high". Either way the host is told, a lost refusal keeps the drop until a core reset, and no damaged word leaves.
     - Not checked by a bench run; the RTL's outcome in both cases is read, not simulated