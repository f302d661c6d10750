mutants-8: top 102 proved equivalent in functional mode
=======================================================

Top mutant 102 is now proved equivalent to the original RTL in functional
mode. Its bank-level miter proof passes in all 216 of its sby tasks, the
equality among them, by induction at depth 1 with Yices and, for the three
groups that compare tags, Z3. The proof assumes ``scan_mode`` low and at most
one fill for each fill credit at the bank's fill port, as before.

Why the list groups stalled
---------------------------

Each list group asserted its invariant for all 64 entries or lines at once,
so the solver could look for a start state that broke any one of them. A copy
of the free group that asserted entry 5 alone and assumed the other 63 entries
one cycle late passed its induction in 4 s, while 16 entries together had run
for 8 minutes without an answer. Entries 4, 6 and 7 alone still timed out at
240 s. Their steps need facts about an entry or a line that a register
selects, such as the tail that a link writes, and the solver finds those only
by trying the register's values.

The count group summed the 64 list lengths in one 14-bit sum. A step that
moved one entry had to be shown to keep that sum, and every bound on a single
length had to be read back through it.

Changes
-------

``formal/mutants/split.py`` runs a split proof in which a group may be a
family of parts, one task each. It builds the miter as ``miter.py`` does,
flattens and optimizes it once with every assert in place, and lets each task
only turn asserts into assumptions or remove them on the flat design, with
one selection for a whole family. A task takes the groups before it as
assumptions in the same cycle and the groups after it one cycle late, as in
``miter.py``, and drops the other parts of its own family unless the family
names itself. sby runs with ``-j 1``, so each task is one solver process and
``--jobs 2`` uses two. With ``miter.py`` and a group for every entry, the
yosys step of each task took 72 s, about half of it in selecting and editing
the asserts group by group. On the flat design it takes 2 s, after one
flattening of about 40 s.

``formal/mutants/top_102.py`` now uses it.

* The free, member and list invariants are families with one part for each
  entry or line, so each task asserts one entry's or one line's invariant.
* The lengths are summed in a tree of 63 ghost nodes, so a link or a replay
  changes the six nodes above its line and a length is bounded through six
  additions. The root plus ``free_count`` and a link in flight is 64.
* Four new groups state where they are used the facts that the parts would
  otherwise have to find line by line or entry by entry. No entry is both
  free and on a list. The tail that a link writes (``link_tail``, now exposed
  from the pending table) is the rank 0 member of its line. The entry that
  the pointer moves to (``current_next``, exposed as well) is the next member
  of the running line. A link leaves its line's length below 64.
* The run group is a family of eight asserts that assume one another one
  cycle late. It now also states that the run's tail is the rank 0 member of
  the running line and that a pointer at rank 0 is the tail, which the old
  group left to be found through the members.
* The list parts also assert that a busy line outside a start or a run has a
  nonzero length, and one entry as both ends when its length is 1. The member
  parts assert that the rank 1 member links to its line's last entry.

The lookup, tag, candidate, link, line state, fill, link line, free list
ends, start and dirty groups and the equality keep their asserts.

Runs
----

All runs were made on 6d514e6 with the changes above as they stood at the
time, beside a place-and-route job on the same machine, with at most two
solver processes at a time.

The first complete run, ``python3 formal/mutants/top_102.py --work
build/m102_final --jobs 2 --timeout 900``, ended NOT PROVED after 2,569 s with
152 tasks passing and the 64 list parts failing their induction in 10 to 14 s
each. A start state had a line of length 127 take a link, which wraps its
length to 0 under the new nonzero-length assert. The list group did not
assume the group that keeps a link's length below 64, and now does. That
changes only the list parts' sby files. The 64 list parts then passed on
their own (``--task list_0`` to ``--task list_63``, ``--jobs 1``, 823 s).

The complete proof was then run again from a clean folder::

    python3 formal/mutants/top_102.py --work build/m102_proof --jobs 2 --timeout 900

::

    top_102: PROVED (sby 216 PASS; 462 ports and registers asserted equal, 0 left to the checks; depth 1; 2699 s; .../m102_proof/top_102)

The times below are each task's wall time, its yosys step included.

.. list-table:: Task times in the complete proof
   :header-rows: 1

   * - Tasks
     - Engine
     - Result
     - Time each
   * - ``lookup``, ``candidate``, ``link``, ``line_state``, ``fill``, ``apart``, ``room``
     - Yices
     - PASS
     - 8 to 12 s
   * - ``tags``, ``link_line``, ``dirty``
     - Z3
     - PASS
     - 13 to 93 s
   * - ``free_ends``, ``tail``, ``start``
     - Yices
     - PASS
     - 24 to 55 s
   * - ``successor``
     - Yices
     - PASS
     - 298 s
   * - ``tree``
     - Yices
     - PASS
     - 95 s
   * - ``run``, 8 parts
     - Yices
     - PASS
     - 37 to 507 s
   * - ``free_entry``, 64 parts
     - Yices
     - PASS
     - 10 to 14 s
   * - ``member``, 64 parts
     - Yices
     - PASS
     - 19 to 34 s
   * - ``list``, 64 parts
     - Yices
     - PASS
     - 11 to 13 s
   * - ``equal``
     - Yices
     - PASS
     - 232 s

.. list-table:: Before and after, all with Yices
   :header-rows: 1

   * - Group
     - mutants-7
     - mutants-8
   * - free
     - TIMEOUT, 1,202 s
     - 64 parts and the free list's ends PASS
   * - lists
     - TIMEOUT, 1,202 s
     - 64 member and 64 list parts PASS
   * - run
     - TIMEOUT, 602 s
     - 8 parts PASS
   * - count
     - TIMEOUT, 601 s
     - tree PASS
   * - top 102
     - NOT PROVED
     - PROVED

The runs that led to the final set used ``miter.py`` until the harness was
written, and ``split.py`` after.

* The first induction of the run group failed in 13 s, on a link in the
  load cycle that took the running line's last entry. The run group did not
  assume the free list's ends, which keep the entry being linked on the free
  list, and now does.
* Entries 4 to 7 of the free group together timed out at 900 s before the
  four new groups. With them, the free and member groups in chunks of 16
  entries still timed out at 600 s each, while single entries passed in 2 to
  9 s of induction.
* With every other group passing, the run group as one task timed out at
  901 s. Split into its asserts, its length assert timed out at 902 s. With
  the pointer rank 0 assert and the new list and member asserts it was
  stopped after 6 minutes, and it passed in 27 s once the run parts also
  assumed the length bound. The pointer's membership passed in 375 s, then in
  211 s with the pointer rank 0 assert and the new list and member asserts,
  and in 42 s with the successor group. The pointer rank assert was stopped
  after 9 minutes without the successor group and passed in 442 s with it.

Seen to fail
------------

``--bad`` reads the dirty bit of the odd way beside an even victim, a mutant
that the bench sees. Its invariant tasks are the real mutant's, since they
read only the original, so only the equality was run::

    python3 formal/mutants/top_102.py --work build/m102_bad --bad --task equal --timeout 900

::

    top_102 equal: sby UNKNOWN (127 s)
    top_102: NOT PROVED (sby 1 UNKNOWN, 1 of 216 tasks run; not passed: equal; ...)

Its induction failed at ``push_read`` of the request queue, as in mutants-4.

A copy of the script with one list assert turned round, so that it claims a
busy line has length 0, was run from reset for line 5 only::

    python3 build/m102_wrong/top_102_wrong.py --work build/m102_wrong --bmc 12 --task list_5 --timeout 900

::

    top_102 list_5: sby FAIL (19 s)
    top_102: an assert fails or the run did not end (sby 1 FAIL, 1 of 216 tasks run; not passed: list_5; from reset; 82 s; ...)

The trace sends an element to set 5 in step 3, its miss installs way 0 of the
set in step 4, and the link in step 5 gives line 5 a list of one entry, where
the turned assert fails in step 6. A single part's task therefore checks its
own assert after the other parts of its family are removed.

What the proof assumes
----------------------

The proof is on ``amo_bank``, whose ``u_issue`` holds the mutated line in
every bank of the top. It assumes ``scan_mode`` low, which the Lyttelton-AMO
interface (section Scan and functional mode) requires in functional mode, and
at most one fill for each fill credit at the bank's fill port. In the top the
fill stage sends a bank a fill only against that bank's credit, as mutants-7
argues from the RTL, but that is not proved here. The writeback, the request
queue, the pipeline and the macros are ports that both copies share, and the
equality compares their inputs every cycle.

Harness after the runs
----------------------

After the runs above, the preparation of the two copies moved from both
harnesses into one function of ``miter.py`` (``prepare``), and ``split.py``
takes its command line from ``miter.py``. ``tests/mutants.mk`` now lists
``top_102`` and runs every proof with two solver processes. Two short runs
checked the harnesses after the move::

    top_102 lookup: sby PASS (9 s)
    top_23: PROVED (sby PASS; 1013 ports and registers asserted equal, 1 left to the checks; depth 4; 75 s; ...)

The complete top 102 proof was not run again after the move.

Not done
--------

* The fill stage's credit rule at the top was not proved. The bank proof holds
  for the top's instances only as far as that rule holds.
* The mutants check was not run again, since no RTL or bench file changed.
* No bench case reaches the mutant, and none was added.
* ``split.py`` was run only for top 102. The other four proofs still use
  ``miter.py``. Of those, only top 23 was run again (below).
* No bounded run from reset was made on the real mutant.
