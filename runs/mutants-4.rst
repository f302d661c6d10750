mutants-4: top 102 split into groups of invariants
==================================================

Top 102 is still not proved. Its miter proof is now split into sixteen groups
of invariants and the equality, one sby task each, and twelve of the seventeen
tasks pass, the equality among them. The five groups on the pending table's
lists are undecided when their time runs out, so the mutant stays a miss.

Changes
-------

``formal/mutants/miter.py`` takes an ``engine`` for a mutant and a list of
``Group`` objects, each with its own asserts, engine and the groups it
assumes. A split proof runs one task per group and one for the equality. A
task takes the groups before it as assumptions in the same cycle and those
after it one cycle late, so together the tasks make the one induction of an
unsplit proof, and the mutant counts as proved only if every task passes.
Mutants without groups run one yices task as before. ``--bmc`` searches from
reset, ``--task`` runs part of a split proof (which then proves nothing),
``--jobs`` runs tasks at once and ``--timeout`` caps each task.

``formal/mutants/top_102.py`` keeps the draft's invariants and assumptions
(``scan_mode`` low, and one fill per fill credit) and adds two for the replay.
The tag groups run on z3, since yices' induction stalls on them.

Runs
----

The unsplit draft, for reference, timed out after an hour in both its proof
and its ``--bad`` run. ``top_23.py`` still proves after the change to
``miter.py``, in 80 s after the first change and in 98 s on the final one
(``python3 formal/mutants/top_23.py``, sby PASS).

The split proof ran with ``python3 formal/mutants/top_102.py --jobs 2
--timeout 900``, with the groups' assumptions as they stood before the fixes
below. It ended NOT PROVED after 2,474 s.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - lookup
     - yices
     - PASS
     - 72 s
   * - tags
     - z3
     - PASS
     - 85 s
   * - fill
     - yices
     - PASS
     - 138 s
   * - line_state
     - yices
     - PASS
     - 176 s
   * - candidate
     - yices
     - PASS
     - 77 s
   * - run
     - yices
     - PASS
     - 334 s
   * - replay_line
     - yices
     - PASS
     - 94 s
   * - dirty
     - z3
     - PASS
     - 179 s
   * - link
     - yices
     - PASS
     - 164 s
   * - link_line
     - z3
     - PASS
     - 76 s
   * - free
     - yices
     - induction failed, fixed and run again
     - 81 s
   * - list_busy
     - yices
     - PASS
     - 409 s
   * - list_ends
     - yices
     - induction failed, fixed and run again
     - 156 s
   * - free_entries
     - yices
     - TIMEOUT
     - 902 s
   * - live_entries
     - yices
     - induction failed, fixed and run again
     - 434 s
   * - ranks
     - yices
     - TIMEOUT
     - 902 s
   * - equal
     - yices
     - PASS
     - 366 s

The three failed inductions came from groups left out of the tasks'
assumptions. In list_ends the start state had a busy line without a list, and
in live_entries an entry both free and on a list, each excluded by a group the
task did not assume. Those groups were added, free was given the lists' groups
as well, and the three tasks were run again on their own with ``--task`` and a
600 s limit.

.. list-table:: Tasks run again, ``--task NAME --timeout 600``
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - free
     - TIMEOUT
     - 602 s
   * - list_ends
     - induction failed
     - 331 s
   * - live_entries
     - TIMEOUT
     - 602 s

list_ends failed again, now with a link taking an entry that was already the
first of its list, which the free group excludes. The free group was added to
its assumptions and list_ends was run once more with a 420 s limit.
It timed out (TIMEOUT, 422 s), so it is undecided as well.

The visible mutant
------------------

``--bad`` reads the dirty bit of the odd way beside an even victim. Its
invariant tasks are the same as the real mutant's, since they read only the
original, so only the equality was run (``--bad --task equal``). It ended NOT
PROVED, with induction failing after 407 s at the request queue's
``push_read`` and a counterexample trace written.

Not done
--------

* Top 102 is not proved. free, list_ends, free_entries, live_entries and
  ranks are undecided with yices, after 7 to 15 minutes each. These are the
  sum of the list lengths, the ends and links of the free list and of each
  line's list, and the rule that no two entries of one list share a distance
  to its end. z3 ran on an earlier form of free for ten minutes without an
  answer and was not tried on the others.
* No task was given the full hour, and no complete run of the final script
  was made. The task files of the last complete run match the final script's
  except for the three tasks run again on their own, and its ``miter.v``
  differs only in the order of the ports.
* No bounded run from reset was made. The pending-list invariants are
  therefore neither proved nor checked on a trace from reset.
* The ``--bad`` run covered only the equality task, and its counterexample
  comes from the induction step, not from reset.
* ``tests/mutants.mk`` does not list top 102.
