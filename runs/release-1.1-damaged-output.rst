Release 1.1, damaged output
===========================

The release 1.1 patch as first written set ``IRQ_STATUS.BATCH_REFUSED`` and
``STORE_REFUSED`` two cycles after the refusal itself. A refused load is
decided when it is sent, while up to four batches ahead of it still have to
leave ``m_axis``, and a refused store lands while up to 8 kept words wait in
the landing buffer and the output FIFO. The documented recovery ("discard the
output up to and including the next ``tlast``") then stopped at an earlier,
whole packet's ``tlast``, and a refused batch that held its packet's ``tlast``
left the packet's earlier blocks to run into the next packet. We ran the
recovery under continuous traffic with two programs from the model's refusal
image (``two_batches``, which loads two batches a loop and stores both in the
next, and ``alternate_0011``, which stores every second batch with a ``STORE
0011`` first), with 40 random packets of 1 to 24 blocks and a host that
reacts to ``irq`` after 0 to 600 cycles. On the patch before the fix both
runs kept packets that were no input packet.

Fix
---

The output side now treats a refused batch's first landing, a refused store's
landing and a lost refusal as damage (the interface, Damaged output). From
there it drops every word, signals once the landing buffer and the output FIFO
are empty, drops on until the host has cleared both bits, and keeps words
again from the next packet start. A refused descriptor is marked by count 0
with the last flag set, which no real batch has, so the descriptor entries
keep their width. The control registers give their two refusal bits and
``lite_in_reset`` to the output side, which reads them from the third cycle
after the signal. The output side gains 7 registers.

The proposed text was reviewed from the requirements, the interface and the
proposal, and the review found R28 to R33 (the design review). The
text and the RTL took these fixes before any bench was run on them: a lost
refusal is signalled again after each clear, a core reset keeps the drop while
a bit is set, ``s_axil_aresetn`` that kept the bit clear sends the signal
again, and the resume cycle ``R`` is defined once.

Runs
----

The patched bench on the patched RTL, and the same bench on the patch before
the fix (``eco/superseded/release-1.1-bits-at-refusal.patch``, commit
97b8afe), at commit 3da6f52::

    patch before the fix   recovery_batch seeds 1, 2   BENCH FAIL, 14 and 5 errors
                           recovery_store seeds 1, 2   BENCH FAIL, 33 and 41 errors
                           refusals,refusal_irq        BENCH FAIL, 246 errors
                           batches                     BENCH FAIL, 11 errors
    patch with the fix     every run                   BENCH PASS

``signoff run signoff/sce_array_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on the patched copy:

==========================  ==========================  ==========================
Check                       Before the fix (34127f9,    With the fix (3da6f52)
                            run record
                            release-1.1-bench)
==========================  ==========================  ==========================
bench                       16 of 16                    16 of 16
coverage, lines             568 of 568                  599 of 599
coverage, branches          282 of 285                  300 of 303
mutants                     29 of 30, control 20 of 20  29 of 30, control 20 of 20
bench_aes_batch_cycles      42                          42
==========================  ==========================  ==========================

The survivor is release 1.0's (``sce_exchange.sv:17``). The three branches
not covered are the sequencer's, at lines 184, 186 and 282, as before. The
sign-off command allows 12 bench entries, so ``test=`` and ``seed=`` now take
comma lists: the two backpressure seeds are one entry, and ``refusal_irq``
runs in the ``refusals`` entry. All runs take 28.8 s of CPU together.

The model follows the new text (61 model tests pass), and the two programs
run there on three seeds with the same host.

Not checked
-----------

- Both bits set by one landing cycle (a refused store whose first landing
  cycle lands a refused batch's first result).
- A lost refusal made while the output side drops on after ``R``.
- With ``alternate_0011`` under the traffic above, almost every packet is
  lost to the drops, so each recovery run ends with six 12-block packets and
  a host that answers within 8 cycles to show that later packets leave whole.

The patch is not laid out yet. Its synthesis gives 473 cells and 19
registers on the same 56 changed ends as before (``make eco-edits`` at
3da6f52), against
404 cells and 12 registers for the patch before the fix.
