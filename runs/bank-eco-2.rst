bank-eco-2: the electrical repair on the routed bank
====================================================

bank-route-14's routed database (the stages up to ``bank-route-fix``
unchanged) was repaired by the new stage ``make bank-eco-route`` (commit
297608c, 12 threads), then by the last repair's Vt swaps, the final step, the
GDS and the views (``make bank-gds bank-views BANK_THREADS=8``), and judged by
bank-signoff-10 (``signoff run signoff/amo_bank.toml --record -j 12``).

Cause
-----

bank-signoff-9 failed electrical on 29, 47 and 66 pins at the slow, typical and
fast corners, all loads of ``net6305``, which ``place6306`` (a ``BUFx10``
SLVT from placement's repair) drives to 50 pins. Its routed net reached 228 ps
at the slow corner, where the global route's estimate had stayed under 200 ps.
The last repair only swaps Vt, and the driver was already SLVT.

A first form of the stage called ``repair_design`` on the extracted
parasitics. It moved 15 of the 50 loads behind 5 buffers, and counted 35 pins
still over the limit: a probe on its placed database showed them to be the 35
loads left on ``net6305``, for which the timer still reads the routed wire of
all 50 (the SPEF warns that the moved loads are no longer on the net). That run
was stopped before its route.

Fix
---

``flow/eco/base_route.tcl`` (``make bank-eco-route``) reads the routed
database with parasitics extracted from it and the functional SDC read on the
routed tree. A data net with a pin over the transition limit and more than 12
loads is split: its loads are bisected across the wider spread of their places
into groups of at most 12, and each group gets a ``BUFx4f`` SLVT at its centre.
The rest is repaired by ``repair_design`` 10% inside the limits. Only the
changed cells are placed, every wire is destroyed with the guides kept, and
the block is routed again (as the production ECO's route). The stage passes
the database through unchanged when no pin is over a limit. The fanout count
was left out of the stage's test, since ``sta::max_fanout_violation_count``
crashed (signal 11 in ``CheckFanouts::check``) on this database and the SDC
sets no fanout limit.

Results
-------

::

    eco electrical start: 66 pins over a transition or capacitance limit
    eco split: net6305, 50 loads in 6 groups
    eco split: net6313, 80 loads in 8 groups
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    eco: 18 changes (0.05% of 37925 cells), 24 nets to route again
    detailed route, violations by round: 20849 4597 3772 410 67 26 19 14 14 0
    Took 12033 seconds: detailed_route -droute_end_iter 20 ...   (12 threads, peak 31.5 GB in the last round)

The last repair then read setup -35.2 ps at the slow corner, no pin over the
slew limit, and swapped 300 cells to +10.0 ps (``5_4_eco.log``), every wire
kept (FLW-0988).

.. list-table::
   :header-rows: 1

   * - figure
     - bank-eco-1 (bank-signoff-9, metrics-r15)
     - bank-eco-2 (bank-signoff-10, metrics-r16)
   * - electrical, pins over 200 ps (slow, typical, fast)
     - 29, 47, 66
     - none
   * - setup, slow corner, sign-off
     - +9.8 ps
     - +10.6 ps
   * - hold, fast corner, sign-off
     - +6.2 ps
     - +5.5 ps
   * - cells
     - 37,925
     - 37,943
   * - bank skew, slow and fast (own script)
     - 61.8 and 47.8 ps
     - 61.1 and 47.4 ps
   * - utilization, SLVT share, hold-buffer area (own script)
     - 52.0%, 14.1%, 3.98%
     - 52.0%, 14.1%, 3.98%
   * - scan shift, 8 chains of the final netlist
     - passes
     - passes

``runs/bank-eco-2.png`` shows the rerouted bank's M4 wires.

Not done
--------

* The stage's split and the rest of its repair are judged on the estimate
  before the route; only the route and sign-off show the result.
* The production ECO started from bank-eco-1's database and has not been run
  on this one.
* The stage and the last repair share the lines that read the database and its
  parasitics (``flow/eco/base_route.tcl`` and ``flow/eco/base.tcl``); they were
  not merged into one procedure, since that would change the stage's inputs
  and route the block again.
