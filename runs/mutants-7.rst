mutants-7: top 102 argued unreachable, list invariants restated
===============================================================

Top 102 stays a survivor. The RTL gives no state in functional mode in which
the mutant changes ``victim_dirty`` in a cycle that uses it, so no bench case
was added. The pending-list part of its miter proof was restated without
pairwise rank comparisons, but the new groups are still undecided, and the
mutant is not proved.

Why no test reaches it
----------------------

The mutant reads ``way_valid[{victim_way[1], 1'b1}]`` instead of
``way_valid[victim_way]``. It differs only for an even victim way whose line is
dirty and whose valid bit differs from its odd neighbour's, and
``victim_dirty`` is read only through ``miss_ready`` and ``push_writeback``,
both behind a head that misses.

* Victim valid, neighbour invalid. A valid victim is taken by the pseudo-LRU
  branch, so no way of the set is both invalid and free, and the neighbour is
  then invalid and busy. No line is busy and invalid: an install sets valid and
  busy on the same edge, busy clears only on the line's last replay, and valid
  clears only on the flush walk's invalidate, which waits while the line is
  busy. The walk reads ``way_busy`` from the lookup set, which it holds at
  ``walk_set`` from ``flush_start`` to its last step, and the head cannot
  install while the walk runs.
* Victim invalid and dirty. Dirty is set only by an issue and cleared by an
  install or an invalidate. A head issue marks the way that hit, which is valid
  in the head's set, and a set never holds one tag in two valid ways, since a
  head installs only after missing every valid way and the tag copy takes the
  new tag on the same edge. A replay marks the line of the entry it replays.
  That line stays busy, and so valid, until the replay of its list's tail: no
  entry is appended while a replay runs (``head_go`` waits for
  ``replay_active``), a link in the load cycle is taken as ``run_tail``
  directly, and a link takes the free head and writes only the tail's ``next``.
* The fill stage sends a bank a fill only against that bank's credit, so the
  bank's one-fill-per-credit rule holds whatever the host returns, and a fill
  to a line that is not waiting is discarded.

The argument needs ``scan_mode`` low. With it high every clock gate is open,
and the pending entries, links and list ends load on every edge. The
Lyttelton-AMO interface (section Scan and functional mode) requires it low in
functional mode, so no bench case may use it.

As a check of the two facts the argument rests on, the bench was run once on a
scratch copy of ``amo_bank_tags.sv`` that reports an error whenever a line is
dirty or busy while invalid, in any of the eight banks. All twelve runs passed.
The copy was reverted and is not committed. No run with a deliberately broken
line state was made to show that the check fires.

Proof changes
-------------

``formal/mutants/top_102.py`` keeps its lookup, tag, fill, line state,
candidate, link and dirty groups. The ghost state of the pending table is now
a free-list member bit, a list member bit and a rank for each entry, and a
length for each line. Ranks count down along ``next`` to the tail of a list,
or to the bottom of the free list. Instead of asserting that no two members of
a list share a rank, the ghost drops members that would leave the counted range:
a replay drops the free members at or above ``free_count`` and the members of
its line at or above the replayed entry's rank. A count group asserts that the
lengths, ``free_count`` and a link in flight add up to 64, which keeps lengths
from wrapping. The run group now also asserts the replayed entry's line,
which was a group of its own.

Runs
----

All runs used ``--jobs 2`` or one job beside another, within 51 minutes of
wall time.

1. ``python3 formal/mutants/top_102.py --work build/m102_proof --task lists
   --task free --task count --task run --jobs 2 --timeout 600``, with the list
   groups assuming one another and most other groups. It was stopped after 8 minutes, with free and
   count still in their induction, and the assumptions were cut to what each
   group uses.
2. The same four tasks with the cut assumptions, before 760dca3::

       top_102 count: sby UNKNOWN (depth 1; 73 s; ...)
       top_102 free: sby TIMEOUT (depth 1; 602 s; ...)
       top_102 lists: sby TIMEOUT (depth 1; 601 s; ...)
       top_102 run: sby TIMEOUT (depth 1; 602 s; ...)

   count's induction failed on a start with every length at 127, where the
   13-bit sum wraps to 64. The sum is 14 bits wide in 760dca3. free, lists and
   run assumed the 13-bit sum in this run.
3. ``--work build/m102_count --task count --jobs 1 --timeout 600`` at 760dca3,
   beside run 2::

       top_102 count: sby TIMEOUT (depth 1; 601 s; ...)

4. ``--work build/m102_proof3 --task free --task lists --jobs 2 --timeout 1200``
   at c5cad62, where the free group no longer needs the count::

       top_102 free: sby TIMEOUT (depth 1; 1202 s; ...)
       top_102 lists: sby TIMEOUT (depth 1; 1202 s; ...)

Every base case passed. No induction step of free, lists, run
or count ended.

The bench was run on the unchanged RTL and on the checking copy:

* ``signoff run signoff/lyttelton_amo.toml -j 2 --only design,bench --out
  build/signoff_bench``: ``PASS  design  14 of 14 items passed``, ``PASS  bench
  15 of 15 items passed, 1224 s``.
* ``signoff run signoff/lyttelton_amo.toml -j 2 --only bench --out
  build/signoff_bench_invariants``, with the checking copy: ``PASS  bench
  15 of 15 items passed, 1195 s``.

Not done
--------

* Top 102 is not proved. The four pending-table groups are undecided with
  Yices. Z3 and PDR were not tried on them, and no task had more than 20
  minutes.
* lookup, tags, candidate, link, line_state, fill, link_line, dirty and the
  equality were not run with the new script. Their assumptions changed, so
  their earlier passes do not carry over.
* No bounded run from reset was made, and there was no ``--bad`` run.
* The mutants check was not run again, since no RTL or bench file changed.
