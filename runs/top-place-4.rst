top-place-4: the top placed on views of the placed bank
=======================================================

The top RTL with the late-input fixes (commit aaa3a5b onwards) was placed on
the views written from bank-place-6, with global placement timing driven and
the routability loop off (commit 4282343), 8 threads. The die follows the bank's LEF::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 692.928 238.140 ) um
    Design area 114279 um^2 70% utilization.

Global placement took 9 minutes, against more than 30 for the stopped
top-place-3. Setup repair after detailed placement, both corners loaded::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -129.724 |   -50697.0 |    -3497.2 |    105 | in_ready
    final |       5 |     104 |        4 |      0 |     0 |    +0.0% |  -33.833 |   -49033.8 |      -33.8 |      1 | in_ready

At the slow corner alone, ``func`` mode, ideal clocks, after legalization::

    figures place: cells 55004 flops 8641 cell_area_um2 8047.2 macro_area_um2 108177.4 utilization_pct 71.4 wns_ns -0.038 tns_ns -0.05 hold_wns_ns -0.085

===============================  ================  ================
figure                           top-place-2       top-place-4
===============================  ================  ================
bank views                       planned abstract  bank-place-6
top RTL                          before aaa3a5b    aaa3a5b onwards
die (um)                         680.40 x 232.47   692.928 x 238.140
top's own cells (placed)         53,919            55,004
flip-flops                       8,586             8,641
top's own cell area (um2)        8,039.8           8,047.2
WNS, slow corner (ps)            -316.9            -38
TNS, slow corner (ns)            -10.50            -0.05
===============================  ================  ================

The cpl_ready and credit paths no longer appear among the failing endpoints.
The one endpoint left is the ``in_ready`` output, whose register sits at the
ingress and must reach the west pin within its 650 ps output budget. Placed
timing is within the -50 ps goal. The clock is ideal, so the -85 ps of hold
is before any tree or hold repair, and the banks are timed by views of an
unrouted placement with estimated parasitics, so these figures are estimates.
Not run: global routing, the fast corner on its own, the shift mode.
