Release 1.1 bench
=================

The functional ECO of release 1.1 changes the array's output side and
control registers (review rows R20 to R26). Its RTL and bench changes are
the patch ``eco/release-1.1.patch``, which ``make eco-sources`` applies to a
copy under ``build/eco/src``. This record covers the patched bench on the
patched RTL and on the release 1.0 RTL, at commit 34127f9.

New checks
----------

The bench gained two runs, ``test=refusals`` (cases 0 to 11, one a
``+case=`` plusarg when run alone) and ``test=refusal_irq``, and
``descriptors_past_depth`` in ``test=batches`` now asserts the new outcome.
The microcode past the assembler's rules is ``tests/cases/refusals.ucode.hex``,
written by ``model/gen_cases.py`` and checked on the model before it is
written.

==========  ===============================================================
Case        What it checks
==========  ===============================================================
0 to 2      ``STORE 0011``, ``0111`` and ``1111`` on the second batch of a
            28-block packet: exactly which results drop (``tlast`` too for
            0111 and 1111), later stores numbered right, room returned,
            ``STORE_REFUSED`` set and cleared
3 to 5      the same with ``m_axis_tready`` low for 100 to 200 cycles in
            every 300
6 to 8      the same with 8 cycles of ``rst_n`` in mid-traffic, then
            ``START`` and an ``IRQ_STATUS`` read in the first cycle after
            it (the bits are kept, later packets exact)
9, 10       five descriptors against the FIFO of four, under back-pressure
            and around a core reset, then a correct program with no reset
11          16 refusals in a row: 15 wait and the 16th is lost
batches     five descriptors: runs return 0, 1, a 5-block batch, 2, 3, 0 for
            the refused batch, 5 with its own ``tlast``, and 0
irq         read and W1C swept around each setting ``lite_clk`` edge of
            both refusal bits
==========  ===============================================================

Cases 0 to 5 also apply the host's recovery: the output up to and including
the first ``tlast`` after the refusal is discarded, and the next packet must
be exact.

Runs
----

On the patched RTL, ``signoff run signoff/sce_array_eco.toml --only
lock,design,bench,coverage,mutants -j 3``::

    PASS  lock, design
    PASS  bench        16 of 16 items passed
    coverage           lines 568 of 568, branches 282 of 285
    mutants            29 of 30 (control 20 of 20); the survivor is sce_exchange.sv:17
    figures: bench_aes_batch_cycles=42

The one surviving mutant is release 1.0's, which Verilator folds out of the
design, so no bench can see it.

On the release 1.0 RTL, the same bench through a scratch configuration that
names ``rtl/`` and the patched ``tb/`` failed every new check (bench 0 of
12, then 0 of 3 for the runs left over):

- ``batches``: "fourth batch refused: IRQ_STATUS reads 00000001, expected 3",
  then "stores of the empty descriptor: 4 blocks out, expected 0";
- cases 0 to 5: "m_axis_tlast 0, expected 1", "IRQ_STATUS reads 00000000,
  expected 4", and the recovery check once in each;
- cases 6 to 8: "START and IRQ_STATUS read after rst_n ... IRQ_STATUS
  00000000";
- cases 9 to 11: as ``batches``, and for case 11 "stores of batch 0: 1
  blocks out, expected 0";
- ``refusal_irq``: "irq did not rise" (114 errors);
- ``registers``: "register 10 reads 00000001, expected 00000007", the
  widened ``IRQ_ENABLE``.

Not covered: a refusal in the same cycle as a queued refused descriptor at
the count of 15 (the RTL and the model keep it; no bench case reaches that
cycle).
