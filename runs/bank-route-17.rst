bank-route-17: the bank rebuilt from a clean build folder
=========================================================

``make bank-views bank-gds`` from an empty build folder at the default 8
threads (route at its pinned 12), on commit 8c0c500: the register files'
clock chains in BUFx8, the hold swaps under 8 ps in the last repair, and a
fresh global route after the hold repair.

Tree
----

The tree step balanced the register files' clock pins with one BUFx8 each
(g_data[1] two), a step measured at 62.9 ps against about 33 ps for a BUFx4::

    [INFO FLW-0925] g_data\[1\].u_data.u_macro: -46.0 ps from the median, 1 delay buffers of 62.9 ps, one added
    figures cts: cells 37495 flops 8286 cell_area_um2 5904.4 ... wns_ns 0.017 tns_ns 0.00 hold_wns_ns 0.010

Global route
------------

The first global route of the stage as it stood at e17de1f ended with setup
at -176 ps, although setup repair had reached +14.9 ps before the hold
repair. The stage's own guides gave the hold buffers on ``fill_data[52]``
detours: every cell of that path lies within 7 um of its port, yet its port
net read 25.2 fF and 210 ps::

    figures grt: cells 39400 ... wns_ns -0.176 tns_ns -0.34 hold_wns_ns 0.012
         1   25.2  210.1  118.8 1132.9 ^ fill_data[52] (in)
         1   24.3  200.2   90.1 1298.2 ^ hold8739/Y (BUFx2_ASAP7_75t_R)
                             -175.5   slack (VIOLATED)

A fresh route of the same database read 0.0 ps for the whole block. The
detailed route that had started on those guides was stopped. The stage now
routes the block afresh after the hold repair. That route alone left one 2D
edge over by a track and setup at 0.0 ps, so setup is repaired once more and
the incremental route that follows is judged for overflow:

==============================  ==========  ==========  ==========
global route                    setup       hold        congested
==============================  ==========  ==========  ==========
incremental after hold repair   -176 ps     +12 ps      0 edges
fresh route                     0.0 ps      +6 ps       1 edge
fresh route, setup repair       +17 ps      +6 ps       0 edges
bank-route-16 (for comparison)  +16 ps      +12 ps      0 edges
==============================  ==========  ==========  ==========

::

    [INFO RSZ-0032] Inserted 344 hold buffers.
    figures grt: cells 39413 flops 8286 cell_area_um2 6158.2 ... wns_ns 0.017 tns_ns 0.00 hold_wns_ns 0.006
    [INFO FLW-0943] congestion_post_repair.rpt: 0 congested edges

The picture (``bank-route-17-grt.png``) shows the placement density at
global route.

Detailed route
--------------

The detailed route is slower than bank-route-16's. Its first round left 22,182
violations (16,726 there) and took about 35 minutes beside a CI rehearsal,
and its rounds 1 and 2 about 40 minutes each. It stood at 22 violations in
rounds 7 and 8 and at 2 after round 12, and round 13 was running, 3 h 52 min
into the route, when the session ended, so the run was stopped unfinished:

=====  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==
round  0       1      2      3    4    5   6   7   8   9   10  11  12
left   22,182  5,337  4,446  551  144  35  23  22  22  3   3   2   2
=====  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==

Not run
-------

Nothing after the detailed route ran: no routed database, no views, no
sign-off and no production ECO of this bank. The effects of BUFx8 on the
register files' clock pins and of the hold swaps are therefore not measured.
The top was synthesized on the changed RTL and placed on the views of this
placed bank, and waits for its routed views.
