grt-trial-1: the bank's global-route stage with a tighter slew aim and a split of critical fan-outs
===================================================================================================

Two misses of bank-route-15 come from its global-route stage:

* sign-off's worst setup path (bank-signoff-12, +1.9 ps, under the 4 to 6 ps
  that flat timing loses inside a block) runs from ``elem_set[0]`` to
  ``u_tags.g_way[0].copy[16]``, every cell already of the fastest Vt, and takes
  its largest stage (101 ps) from ``clone11599``, a BUFx8 of 39 loads whose slew
  (52 ps) was far inside every limit, so that neither the slew repair nor the
  split of slow nets touched it;
* its routed database held 874 pins over the production stepping's 140 ps at
  the slow corner, which the prod ECO's Vt swaps cut only to 480 (eco-prod-2),
  so that the prod needed buffers and a second route of the whole block.

Calibration
-----------

The 874 pins over 140 ps on bank-route-15's ``6_final.odb`` with its
``6_final.spef`` were read again on its ``5_1_grt.odb`` with a new global
route and ``estimate_parasitics -global_routing`` (873 found by name):

::

    extracted slew / global-route estimate: median 1.16, 10th percentile 1.02, 90th 1.43
    estimate over 100 ps: 828   over 110: 765   over 120: 585   over 130: 414   over 140: 119   over 160: 18

So a repair to 160 ps on the estimate leaves most of them, and one to 110 ps
would have reached all but 109.

Trials
------

Each trial ran a copy of ``flow/amo_bank/global_route.tcl`` on bank-route-15's
tree database (``4_cts.odb`` at commit a8a966f) with ``make bank-run
BANK_THREADS=4``, writing to a folder of its own. All four add the split of
critical fan-outs: after the first setup repair, each data net of more than 16
loads on a setup path with less than the repair's 30 ps margin is split into
load groups of at most 12 behind BUFx4f buffers (``critical_fanout_nets`` in
``flow/lib/split.tcl``), and setup is repaired again. They differ in the slew
repair's aim (``SLEW_MARGIN``) and the threshold of the split of slow nets.
Figures are the stage's own (``figures grt``) at its end, and the pins over
140 ps on its estimate.

.. list-table::
   :header-rows: 1

   * - run
     - slew aim / split threshold
     - critical nets split
     - setup WNS
     - hold WNS
     - cells
     - cell area (um2)
     - pins over 140 ps (estimate)
   * - bank-route-15 (as built)
     - 160 / 140 ps, no critical split
     - —
     - -12 ps
     - +12 ps
     - 38,039
     - 5,968.4
     - not read
   * - t1
     - 160 / 140 ps
     - 45
     - +13 ps
     - +12 ps
     - 38,220
     - 5,990.1
     - 133
   * - t2
     - 120 / 120 ps
     - 60
     - +13 ps
     - +12 ps
     - 38,740
     - 6,071.1
     - 5
   * - t3
     - 110 / 110 ps
     - 54
     - +16 ps
     - +12 ps
     - 39,260
     - 6,147.7
     - 5
   * - t4
     - 100 / 100 ps
     - 88
     - +4 ps
     - +11 ps
     - 39,949
     - 6,249.8
     - 5

In t1, the split took setup from +11.7 ps after the first repair to -8.0 ps,
and the second repair to +13.2 ps; the stage then ended at +13 ps where
bank-route-15 had lost 24 ps after its first repair (to -12 ps). None of the
trials left overflow after the repair.

Outcome
-------

t3's settings went into ``flow/amo_bank/global_route.tcl``: a slew aim of 110
ps (``SLEW_MARGIN`` 45), the split of slow nets at 110 ps, and the split of
critical fan-outs. t4's aim of 100 ps cost setup and 700 more cells. The
routed result of the new stage is recorded with the build that follows it;
these figures are from global-route estimates only.

Not done
--------

* The trial databases were not routed.
* Fan-out thresholds other than 16 loads and groups other than 12 were not
  tried.
