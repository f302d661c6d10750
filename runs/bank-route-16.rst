bank-route-16: the bank with a tighter slew aim and critical fan-outs split at global route
===========================================================================================

The bank built from its tree database with the global-route stage of commit
e17de1f: ``make bank-views bank-gds BANK_THREADS=8``, the detailed route at its
pinned 12 threads. It started from bank-route-15's tree database, whose
stage's stamp held. A CI rehearsal at nice 19 and trials of the
top at 4 threads ran beside the route.

Cause and fix
-------------

bank-route-15 met setup by 1.9 ps at sign-off, under the 4 to 6 ps that flat
timing loses inside a block, on a path whose largest stage was a buffer of 39
loads with every cell already SLVT; and its routed database held 874 pins over
the production stepping's 140 ps, which the prod's Vt swaps could not mend
without buffers and a second route (eco-prod-2). Global route now repairs slew
to 110 ps on its estimate (45% inside the limit), splits slow nets of more
than 12 loads at 110 ps, and splits each data net of more than 16 loads on a
setup path under the repair's 30 ps margin into groups of at most 12, then
repairs setup again (runs/grt-trial-1.rst).

Build
-----

Global route repeated grt-trial-1's t3 exactly::

    [INFO RSZ-0038] Inserted 1150 buffers in 601 nets.
    [INFO FLW-0944] split: 19 nets of more than 12 loads over 110 ps split into load groups
        final | ... |    3.685 | ... | u_tags.g_way\[3\].copy\[49\]$_DFF
    [INFO FLW-0945] 54 nets of more than 16 loads on setup paths under 30 ps split into load groups
        final | ... |   18.708 | ... | u_pending.g_entry\[12\].u_next_ga
    [INFO FLW-0944] resplit: 0 nets of more than 12 loads over 110 ps split into load groups
    [INFO RSZ-0032] Inserted 209 hold buffers.
    figures grt: cells 39260 flops 8286 cell_area_um2 6147.7 ... wns_ns 0.016 tns_ns 0.00 hold_wns_ns 0.012
    [INFO FLW-0943] congestion_post_repair.rpt: 0 congested edges

The detailed route left no violation after fourteen rounds, in 2 h 3 min at 12
threads (19.4 GB at its peak); rounds 11 to 13 took about 20 minutes each::

    round  0       1      2      3    4   5   6   7   8   9   10  11  12  13
    left   16,726  4,596  3,829  411  96  51  32  30  28  28  26  16  16  0

No pin was over a transition or capacitance limit on the routed database, so
nothing was routed again, and the last repair swapped 14 cells to a faster Vt::

    [INFO FLW-0990] the detailed route left 0 markers
    eco electrical start: 0 pins over a transition or capacitance limit
    [INFO FLW-0989] no pin over an electrical limit: the routed database passes unchanged
    eco start slow: setup WNS -1.6 ps TNS -1.6 ps, hold WNS 0.0 ps
    eco setup round 1: 14 cells swapped
    figures eco: cells 39260 flops 8286 cell_area_um2 6147.7 ... wns_ns 0.012 tns_ns 0.00 hold_wns_ns 0.004

The build from the tree's stamp to the views took about 2 h 20 min.
``runs/bank-route-16.png`` shows the routed bank's M4 wires.

Own figures (metrics-r18)
-------------------------

``make metrics-bank-area metrics-bank-clock-slow metrics-bank-clock-fast
scan-shift-bank`` on the final database::

    pass: utilization 53.7% (target 52% within 5 points)
    pass: SLVT 15.5% of logic cells (at most 25%)
    pass: hold buffers 3.84% of standard-cell area (under 8%)
    pass: block: skew 63.2 ps (at most 80) over 8296 sinks (slow)
    pass: block: skew 49.7 ps (at most 80) over 8296 sinks (fast)
    SCAN-SHIFT PASS: 8 chains shift 1100 cycles of a pseudo-random pattern

Utilization rose from 52.1% to 53.7% with the 1,221 cells that the slew aim
and the splits added.
