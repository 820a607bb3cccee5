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

- Both bits set by one landing cycle, and a lost refusal made while the
  output side drops on after ``R``: checked since, as ``test=refusals``
  cases 14 and 15 (see Later cases below).
- With ``alternate_0011`` under the traffic above, almost every packet is
  lost to the drops, so each recovery run ends with six 12-block packets and
  a host that answers within 8 cycles to show that later packets leave whole.

The patch is not laid out yet. Its synthesis gives 473 cells and 19
registers on the same 56 changed ends as before (``make eco-edits`` at
3da6f52), against
404 cells and 12 registers for the patch before the fix.

Later cases
-----------

Two cases were added to ``test=refusals`` after this record's runs, in the
same patch (the bench only):

- Case 14: both bits from one landing cycle. Loads of 1, 2 and 3 blocks fill
  the descriptor FIFO behind START's empty descriptor, a load of 4 is
  refused, and a STORE of columns 0011 (or 1111, with ``m_axis_tready``
  held low) on the refused batch lands its first results in the store's
  first landing cycle. Four runs, each enabling one bit's interrupt, check
  the signal's cycle (START's edge + 7 with ``m_axis_tready`` high; the
  cycle in which the last block ahead leaves when it is held low), the
  ``lite_clk`` edge that sets both bits, that no result of the refused
  batch leaves, that a clear of one bit keeps the drop, and that later
  packets leave whole.
- Case 15: a refusal lost while the output side drops on after ``R``. After
  a ``STORE_REFUSED`` whose clear is cycle ``R`` with no real result landed
  since the damage, a 16th refused load is lost. ``BATCH_REFUSED`` must come
  from a signal in the cycle after the refusal, come back in the cycle
  after each of four clears, and nothing may leave until a core reset.

On scratch copies of ``sce_stream_out.sv`` (not committed), case 14 failed
where either bit was ignored (28 errors each) or where the clear looked at
one bit (18), and case 15 failed where the signal was not given again (20),
came a cycle late (1) or the lost refusal was forgotten while dropping
(14); in five of the six the older cases passed. With both cases, ``signoff
run signoff/sce_array_eco.toml --only design,bench,coverage,mutants`` in a
scratch copy of the project gave design 14 of 14, bench 16 of 16, lines
599 of 599, branches 300 of 303, mutants 29 of 30 (control 20 of 20) and
``bench_aes_batch_cycles`` 42. The bench's runs took 41.7 s of simulation
together, on a loaded machine, and the command notes that over 40 s makes
its gate-level and mutant runs slow; this is a note, not a failed item.
Two questions that the text leaves open came out of writing the cases:
design review R34.
