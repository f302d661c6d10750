top-grt-15: top-place-14's global-route stage run to its end
=============================================================

top-place-14's global-route stage was run again from its tree database, in its
build folder at commit d318cb8 (the top's flow is unchanged at 297608c), at 4
threads with the same views and command. Nothing was changed: top-place-14's
hold repair had been stopped by time at -34.8 ps while still gaining, and had
written no database.

Results
-------

::

    [INFO GRT-0018] Total wirelength: 2004100 um
    worst slack max -138.56
    worst slack min -47.67
    [INFO RSZ-0038] Inserted 2337 buffers in 1622 nets.          (2,718 s)
        final |      19 |     255 |       30 | ... |  -14.066 | ... | u_mem_arbiter.wb_pull\[6\]$_SDFFE_PP0P_/D   (1,009 s)
    [INFO RSZ-0046] Found 1867 endpoints with hold violations.
        final |       0 |    1242 |            0 |    +0.3% |   2.419 |   0.000 | u_ingress.window_last$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 7698 seconds: repair_timing ... -hold -max_buffer_percent 5
    figures grt: cells 75527 flops 8718 cell_area_um2 10453.6 ... utilization_pct 70.4 wns_ns -0.047 tns_ns -0.18 hold_wns_ns 0.002
    [INFO FLW-0963] congestion_post_repair.rpt: 0 congested edges

This is the first database of the top's spread floorplan past global route:
no overflow before or after the repair, hold met on the global route's
parasitics (+2.4 ps against the repair's 10 ps margin, total 0), and setup at
-47 ps (total -0.18 ns). The hold repair took 2 h 8 min and 1,242 buffers on
1,867 endpoints that started at -47.7 ps. Its slowest stretch was the
``u_fill_stage.fill_data`` endpoints, 512 registers that take the host
memory's response from input ports whose budgets count from the mean clock
arrival, and whose clock comes about 28 ps after it, then the scan inputs of
``u_dispatch``. The hold buffers took setup from -14.1 ps to -47 ps.

``runs/top-grt-15.png`` shows the spine's cell density at the end of the stage.

Not done
--------

* No detailed route, sign-off, flat timing or scan shift of this database.
* Setup at -47 ps was not traced past the repair's worst endpoint.
* The hold misses on port registers clocked after the mean arrival are mended
  here with buffers. Sign-off's clocks check holds port registers within 30 ps
  of the mean; bringing those registers' clock to the mean (the top's tree)
  would remove the cause, and was not tried.
