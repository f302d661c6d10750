mutants-5: top 102's undecided tasks with 50 minutes each
=========================================================

The five tasks of top 102's split proof that mutants-4 left undecided were run
again on their own with a longer limit, at commit 297608c:
``python3 formal/mutants/top_102.py --task ranks --task free_entries
--task live_entries --task free --task list_ends --jobs 2 --timeout 3000``.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - free
     - yices
     - TIMEOUT (3,002 s)
   * - list_ends
     - yices
     - TIMEOUT (3,002 s)
   * - free_entries
     - yices
     - TIMEOUT (3,002 s)
   * - live_entries
     - yices
     - TIMEOUT (3,002 s)
   * - ranks
     - yices
     - TIMEOUT (3,002 s)

::

    top_102: NOT PROVED (sby TIMEOUT, 5 of 17 tasks run; ... depth 1; 9011 s)

free_entries' base case passed (its log at 18:27); the other tasks' logs were
not read for their base cases. No induction step ended within the limit. Top 102 stays a miss. z3 was not
tried on these five, and no bounded run from reset was made.
