mutants-1: mutant survivors and the tests added for them
========================================================

``signoff run signoff/lyttelton_amo.toml -j 3 --only lock,design,bench,mutants``
on commit eb287b7 passed the mutant bars with eight survivors. Three got a
better test in the ``resets`` run, and a second run of the same command (seed
1, with the new phases) marks them caught by ``test=resets``. The same three
also fail with seeds 2 and 3. Five survive.

======  ==========================================================  ==========================
number  change                                                      outcome
======  ==========================================================  ==========================
2       ``u_pending.g_entry[13].link[2]`` stuck at 1                 caught: a list that jumps
                                                                    from entry 13 to entry 16
4       ``u_tags.accept_hot[9]`` stuck at 0                          caught: 512 stale fills
                                                                    after a reset of both
                                                                    domains
91      replay tree ``candidate_found`` term stuck at 0              caught: ready lines that
                                                                    each win the pick alone
18      ``|fill_valid`` term of ``fill_pending`` stuck at 0          survives
23      operand register file ``ren_in`` stuck at 1                  survives
96      ``capture_low`` term of ``request_pending`` stuck at 0       survives
103     ``victim_way[0]`` stuck at 1 in ``victim_dirty``             survives
107     ``way_dirty[victim_way]`` stuck at 1                         survives
======  ==========================================================  ==========================

Reasons for the survivors, from reading the RTL (no proof was run):

* 18 matters only for a fill with no packet in flight, that is a stale
  response, and then moves STATUS busy and the flush end by one cycle, in a
  cycle where the bank's registered busy has not yet risen. A test would have
  to sample STATUS in exactly that cycle. It could in principle be seen at the
  ports, and no test was written.
* 23 adds reads of the operand register file whose data is used only in the
  cycle after a replay issue, when the read is enabled anyway.
* 96 drops a term that covers the cycle of the second writeback pull, in which
  the flush control still sees that bank busy through the two registers on its
  busy signal, so STATUS and the flush end do not change.
* 103 reads the neighbouring way's valid bit. An empty victim way is never
  dirty, and when no way is empty all four are valid, so the result is the same.
* 107 holds the dirty bit at 1. Every valid line that is not busy is dirty,
  since every line is brought in by an update (Model checking of the bank), and
  the victim is never busy.

The added phases raised the ``resets`` run from 0.41 s to 2.51 s; all eleven
runs together take about 11.2 s of the 40 s limit.

A scratch copy of the new phase that released the stale fills ahead of the
new ones failed 18 memory checks: a reset of both domains restarts the epoch
at 1, so a read outstanding across it matches a new read of the same way and
set. The interface now requires the host memory to answer or drop every read
before both resets are asserted together, and the committed phase releases the
stale fills after the new ones.
