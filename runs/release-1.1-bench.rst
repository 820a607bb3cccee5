Release 1.1 bench
=================

The functional ECO of release 1.1 changes the array's output side and
control registers (review rows R20 to R26). Its RTL and bench changes are
the patch ``eco/release-1.1.patch``, which ``make eco-sources`` applies to a
copy under ``build/eco/src``. This record covers the patched bench on the
patched RTL and on the release 1.0 RTL, at commit 34127f9.

New checks
----------

The bench gained two runs, ``test=refusals`` (cases 0 to 12, one a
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
12          15 wait, and a load is refused in the cycle in which one of
            them is queued: kept, so 15 still wait, every later batch
            numbered right, then a correct program with no reset. The
            same run with the load one cycle earlier loses it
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

Refusal as a batch is queued
----------------------------

Case 12 came in the commit after 6f1a85c. It reaches the cycle that
the first runs above left out: 15 refused batches wait, the oldest batch's
16th result has just landed, and one waiting batch is queued as a count of 0
while a new load is refused. Two programs in ``refusals.ucode.hex`` store the
oldest batch, then load and halt. They differ only in one NOP word ahead of
the load (10 at ``0xb0``, 11 at ``0xc0``). Each runs after a core reset and
the same 18 loads, in which the empty descriptor and three batches of 1 fill
the FIFO and 15 are refused. The first load is sent in the cycle in which the
16th result lands, while the FIFO still holds 4, so it is lost. The second is
sent one cycle later and is kept. The bench asserts both through the
returns of every later batch, and asserts that the two stops are one cycle
apart (38 and 39 cycles after START). A load one cycle earlier is lost and
this one is kept, so the case fails if the timing drifts either way. After
the kept refusal, the batches of 1, 16 refused batches and a batch of 2 come
back in order with their own counts and ``tlast``, and the echo program then
returns packets of 7, 16 and 3 blocks whole, with no core reset.

The first NOP counts taken from the model (8 and 9) both lost the load on
the RTL. The model had no launch and landing registers in the columns, so
its stores landed two cycles early. ``model/array.py`` now has both, and
``gen_cases.py`` checks the two programs on it before it writes the image,
with the same runs as the bench (``test_array.py`` repeats that check). The
44 model tests pass, the model's ``aes_batch_cycles`` stays 42, and no other
case file changes. The new words fill space that was zero, so no word of
cases 0 to 11 moved.

Case 12 ran alone (``+test=refusals +case=12``) on two bad inputs. Each
was built with the sign-off's own Verilator command line from the patched
bench, at ``-O0``, and run directly rather than through ``signoff``.

- Release 1.0 RTL (``rtl/``): 20 errors, for example "refusal as the 16th
  result lands, load refused: IRQ_STATUS reads 00000001, expected 3", "stores
  of batch 3: 1 blocks out, expected 0", and for the second load "stores of
  refused batch 1 before the batch of 2: 2 blocks out, expected 0".
- The patched RTL with the count's increment dropped at 15 even while a
  batch is queued (``refused_count_up = batch_refusal & (refused_waiting !=
  4'd15)``, in a scratch copy): 4 errors, "refusal as a batch is queued:
  stores of refused batch 2 before the batch of 2: 2 blocks out, expected 0"
  and "stores of the batch of 2: 0 blocks out, expected 2", after two
  "output ... with no block outstanding". Case 11 passes on this mutant.

The full run after the change, ``signoff run signoff/sce_array_eco.toml
--only lock,design,bench,coverage,mutants -j 3``::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 346 s
    PASS  coverage     lines 568 of 568, branches 282 of 285
    PASS  mutants      29 of 30 (control 20 of 20); the survivor is sce_exchange.sv:17
    figures: bench_aes_batch_cycles=42

Case 12 runs inside the design file's one ``+test=refusals`` run, which
takes every case, so the list of runs is unchanged.

