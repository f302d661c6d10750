bank-route-19: the bank rebuilt on a new machine
================================================

``make bank-views-place`` and ``make bank-route-fix`` from an empty build
folder at commit 6d514e6, at the pinned thread counts (8 for the stages, 12
for the detailed route and its mend). The machine was new, with 15 cores.

Result
------

Every figure repeats bank-route-17's and bank-route-18's. The detailed route
left the same counts after each of its 21 rounds and the same M3 short, and
the recorded mend of route-fix-1 applied unchanged::

    figures cts: cells 37495 flops 8286 cell_area_um2 5904.4 ... wns_ns 0.017 tns_ns 0.00 hold_wns_ns 0.010
    figures grt: cells 39413 flops 8286 cell_area_um2 6158.2 ... wns_ns 0.017 tns_ns 0.00 hold_wns_ns 0.006
    [INFO FLW-0943] congestion_post_repair.rpt: 0 congested edges
    [INFO DRT-0267] cpu time = 18:53:56, elapsed time = 02:02:13, memory = 14575.53 (MB), peak = 18712.1 (MB)
    [INFO FLW-0990] the detailed route left 1 markers
    [INFO FLW-0996] mended u_tags.g_tag\[55\].u_gate.gated_clock: 6 points moved
    [INFO FLW-0991] no marker in the window 107976 28183 110979 31217 after the mends

Time
----

This machine ran the same work in about 40% of the time that
bank-route-18 took:

==========================================  ================  ==============
step                                        bank-route-18     bank-route-19
==========================================  ================  ==============
synthesis to the tree                       not recorded      11 min
global route                                not recorded      12 min
detailed route, round 0                     47 min            14 min 34 s
detailed route, rounds 1 to 3               2 h 20 min        58 min
detailed route, 21 rounds                   5 h 8 min         2 h 2 min
==========================================  ================  ==============

Violations after each round: 22,182, 5,337, 4,446, 551, 144, 35, 23, 22,
22, 3, 3, 2, 2 and then 1 for rounds 13 to 20. Rounds 13 to 20 took about
15 minutes and left the short that the mend removes.

Not measured here
-----------------

The routed repair, its second route and every later stage have their own
records.
