bank-route-18: the bank's detailed route in full
================================================

``make bank-route`` at commit 6e2f3af, on the stamps of bank-route-17 (the
same synthesis, placement, tree and global route: setup +17 ps, hold +6 ps
and no congested edge at global route), at the route's pinned 12 threads. The
route repeats bank-route-17's exactly, as a run at a fixed thread count
should, and this time it ran to its round cap.

Detailed route
--------------

=====  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ========
round  0       1      2      3    4    5   6   7   8   9   10  11  12  13 to 20
left   22,182  5,337  4,446  551  144  35  23  22  22  3   3   2   2   1
=====  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ========

::

    [INFO DRT-0267] cpu time = 48:25:34, elapsed time = 05:08:19, memory = 16024.11 (MB), peak = 19457.38 (MB)
    violation type: Short
        srcs: net:u_tags.g_tag\[55\].u_gate.gated_clock net:VSS
        bbox = (109.4760, 29.6830) - (109.4790, 29.7170) on Layer M3

The route took 5 h 8 min, against 2 h 3 min for bank-route-16 on the
earlier machine. Its first four rounds took 47, 55, 35 and 50 minutes, the
later ones 3 to 16 minutes each. Eight rounds from round 13 on left the same
short of a clock-gate output to VSS on M3, 3 nm by 34 nm.

Second route
------------

The stage's second route (``flow/amo_bank/route_fix.tcl``), which starts the
router anew round its markers, stopped 6.5 minutes into its first round on a
pin that the first route had reached::

    [INFO FLW-0990] the detailed route left 1 markers
    [ERROR DRT-1231] Pin u_pending.g_list\[57\].first\[3\]$_DFF_P_/SE does not have access point
    Error: route_fix.tcl, 23 DRT-1231

The pin's net (``net8091``, a scan enable of 41 loads) has its global-route
guides in the database (39,875 of 39,879 nets do), and the ``pin_access``
command alone, run on the same database, gave every pin an access point, so
the fault lies in the router's start on routed wires. The second route now
catches DRT-1231, removes the wires of the named pins' nets and starts again
over their guides, up to four times. On this database the catch took the
same stop 7 minutes in, removed the one net's wires and started the router
again::

    [INFO FLW-0993] removing the wires of net8091 for u_pending.g_list\[57\].first\[3\]$_DFF_P_/SE

That second start had not ended when this record was written.

Not measured here
-----------------

The end of the second route, the routed repair, the Vt swaps, the views, the GDS and the
bank's sign-off ran after this record was written and are not part of it.
