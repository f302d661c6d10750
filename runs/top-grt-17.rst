top-grt-17: the top to global route on bank-route-16's views
============================================================

``make top-grt`` at commit 400e25d (the tree step's own hold repair) on the bank
of bank-route-16, with ``TOP_THREADS=4`` for placement and the
late stages at their pinned 8 threads. Placement is top-cts-probe-1's (its
stamp held: the placed bank's views did not change); the tree and global route
read bank-route-16's final views, so this database stands for the flow's
stamps.

Results
-------

::

    figures cts: cells 70619 flops 8718 cell_area_um2 9906.4 ... wns_ns 0.001 tns_ns 0.00 hold_wns_ns 0.010
    (tree step: the combined repair 2,477 hold buffers, then the hold repair 2,314)
    [INFO GRT-0018] Total wirelength: 1997978 um
    worst slack max -88.98
    worst slack min -15.95
    [INFO RSZ-0038] Inserted 2072 buffers in 1479 nets.               (1,691 s)
        final | ... |    0.054 | ... | u_dispatch.dispatch_tag\[403\]$_DFF_P_/D   (167 s)
    [INFO RSZ-0046] Found 1284 endpoints with hold violations.
        final |       0 |    1187 |            0 |    +0.1% |  10.002 |   0.000 | u_fill_stage.fill_data[502]$_DFF_P_/D
    Took 1120 seconds: repair_timing ... -hold -max_buffer_percent 5
    figures grt: cells 74025 flops 8718 cell_area_um2 10294.1 ... utilization_pct 70.3 wns_ns -0.011 tns_ns -0.06 hold_wns_ns 0.006
    [INFO FLW-0963] congestion.rpt: 0 congested edges
    [INFO FLW-0963] congestion_post_repair.rpt: 0 congested edges

Global route left no overflow; the hold repair reached its full 10 ps margin
in 19 minutes (top-grt-16: +2.8 ps), and the hold buffers took setup from
+0.05 ps to -11 ps (TNS -0.06 ns). The tree step and global route took about
55 minutes in all beside the bank's and the prod's sign-off runs.
``runs/top-grt-17.png`` shows the spine's cell density at the end of the
stage.

Not done
--------

* The detailed route was started (``make top-route``, now up to 21 rounds)
  and its progress is recorded with the session's figures; no routed
  database, sign-off, flat timing or scan shift of the top exists yet.
* Setup at -11 ps was not traced.
