top-grt-16: the top to global route with hold repaired at the tree step
=======================================================================

The top's flow at commit 97e70a7, whose tree step repairs hold in a command of
its own after the combined repair (top-cts-probe-1), run from its placement
(top-cts-probe-1's, at commit e17de1f: 63,410 cells, +1 ps) through the tree
step and the global-route stage at 4 threads. The tree and everything after it
read copies of bank-route-15's final views, not the views of the bank build
that was in progress, so this is a trial: its database does not stand for the
flow's stamps and was not routed in detail.

Results
-------

::

    figures cts: cells 71307 flops 8718 cell_area_um2 9963.7 ... wns_ns 0.000 tns_ns 0.00 hold_wns_ns 0.010
    (tree step: the combined repair 2,499 hold buffers, then the hold repair 2,940 in 15 s)
    [INFO GRT-0018] Total wirelength: 1998972 um
    worst slack max -122.23
    worst slack min -15.98
    [INFO RSZ-0038] Inserted 2118 buffers in 1491 nets.                (1,499 s)
        final | ... |   -4.943 | ... | u_mem_arbiter.wb_pull\[3\]$_SDFFE_PP0P_/D   (280 s)
    [INFO RSZ-0046] Found 1625 endpoints with hold violations.
        final |       0 |    1794 |            0 |    +0.1% |   2.786 |   0.000 | u_ingress.window_operand[141]$_DFF_P_/D
    Took 1412 seconds: repair_timing ... -hold -max_buffer_percent 5
    figures grt: cells 75243 flops 8718 cell_area_um2 10390.2 ... utilization_pct 70.4 wns_ns -0.007 tns_ns -0.07 hold_wns_ns 0.003
    [INFO FLW-0963] congestion.rpt: 0 congested edges
    [INFO FLW-0963] congestion_post_repair.rpt: 0 congested edges

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-15
     - top-grt-16
   * - hold at the start of global route
     - -47.7 ps
     - -16.0 ps
   * - hold repair at global route
     - 1,242 buffers, 7,698 s, to +2.4 ps
     - 1,794 buffers, 1,412 s, to +2.8 ps
   * - setup at the end of the stage
     - -47 ps (TNS -0.18 ns)
     - -7 ps (TNS -0.07 ns)
   * - cells at the end of the stage
     - 75,527
     - 75,243
   * - overflow
     - none
     - none

With hold met at the tree step on placement parasitics, global route still
found 1,625 endpoints under its 10 ps margin, most of them the fill stage's
``fill_data`` and entry registers, starting at -16 ps where top-grt-15 started
at -47.7 ps, and its hold repair took a fifth of the time. The stage took
about 65 minutes in all at 4 threads, against about 3.5 hours for top-grt-15.
The slew repair (1,499 s) is now the longest part.

``runs/top-grt-16.png`` shows the spine's cell density at the end of the stage.

Not done
--------

* No detailed route, sign-off, flat timing or scan shift of this database.
* The hold repair stopped at +2.8 ps, short of its 10 ps margin
  (RSZ-0064), and setup at -7 ps was not traced.
* The tree and global route must be run again on the final views of the
  bank build that follows bank-route-15.
