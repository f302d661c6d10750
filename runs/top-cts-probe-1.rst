top-cts-probe-1: where the top's hold misses come from at the tree step
=======================================================================

The top's global-route stage spent 2 h 8 min of top-grt-15 on hold repair
(1,242 buffers on 1,867 endpoints). This probe read the misses at the tree
step, before that repair, to find their cause.

What was run
------------

At commit e17de1f: ``make top-place TOP_THREADS=4`` (synthesis, floorplan
and placement of the top on the placed bank's views of the bank build then in
progress; placement ended at +1 ps of setup, 63,410 cells), then the tree step
of the top's flow (``do-cts`` with the stage's own settings at 4 threads) on
copies of bank-route-15's final views. The tree step ran its hold repair as
usual; a probe session then read the tree database with placement parasitics,
the clock wires estimated on M5 as the tree step does.

::

    [INFO FLW-0979] bank latency 288.7 ps slow, 178.8 ps fast in its views
    [INFO FLW-0981] rounded at the taps: 464 delay buffers, taps slow -9.6 to +14.2 ps of 591.1 ps, fast -14.4 to +6.0 ps of 376.9 ps
    [INFO RSZ-0046] Found 1542 endpoints with hold violations.
        final |       0 |    2499 |            0 |    +0.2% | -65.340 | -12977.842 | u_ingress.window_tag[19]$_DFF_P_/SI
    figures cts: cells 68367 flops 8718 cell_area_um2 9749.3 ... wns_ns 0.000 tns_ns 0.00 hold_wns_ns -0.065

The probe's hold misses after that repair, grouped by module and pin (555 in
all, worst -65.3 ps):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
     - worst start
   * - ``u_ingress`` D pins
     - 500
     - -30.0
     - ``in_data[29]``
   * - ``u_fill_stage`` D pins
     - 16
     - -5.5
     - ``u_fill_stage.g_entry[0].data[0]``
   * - ``u_ingress`` SI pins
     - 13
     - -65.3
     - ``scan_in[12]``
   * - ``u_tracker.g_slot[*]`` SI pins
     - 12
     - -12.1
     - ``u_tracker.finish_pick[9]``
   * - ``u_mem_arbiter.g_slot[*]`` SI pins
     - 10
     - -12.4
     - ``u_fill_stage.g_entry[0].data[455]``
   * - other SI pins
     - 4
     - -10.4
     - ``u_dispatch.entry_request[122]``

Cause
-----

The ingress registers are not clocked late: a second probe read every
register's clock arrival (midway between early and late, as sign-off's
``at_mean_arrival`` measures it) and found the top's registers at a mean of
372.2 ps at the fast corner and 594.4 ps at the slow one, the ingress
registers at 372.4 to 381.4 ps fast and 588.6 to 596.7 ps slow, and the
registers of every module within 372.2 +/- 16 ps fast (the bank chains'
lockup latches up to 399 ps). The input delay's reference
register (``u_mem_arbiter.data_high[111]``) lies at the mean.

The misses come from the timing derates on the clock paths that the
reference register and the port registers do not share. For hold, the
reference register's clock (the launch) is read early and the port
register's (the capture) late, 5% each way: at the fast corner the launch
reads 346.6 ps and ``u_ingress.window_tag[1]`` and ``u_ingress.window_tag[19]``
401 ps, 54 ps apart where their midway arrivals lie within about 10 ps. The
two paths part near the root (the tree's root and register-tree buffers),
so most of each is derated. With the budgets' minimum input delay of 0, a path from
``in_data`` or ``scan_in`` must take that difference plus the register's hold
time and the 5 ps uncertainty, and 500 of the ingress flit's registers miss
by up to 30 ps. The hold buffers that global-route repair spent its time on
are thus needed by the constraints as they stand; a tree whose port registers
part from the reference register's branch later, or an earlier reference,
would need fewer.

A hold repair of its own
------------------------

The tree step's repair runs setup and hold in one command with 1,000 rounds,
and its hold part ended with 555 endpoints under zero. A probe session on the
same tree database, with the same parasitics, ran ``repair_timing -hold
-hold_margin 10 -setup_margin 0 -max_iterations 5000 -max_buffer_percent 5``:

::

    worst slack min -65.33
    hold endpoints: 555
    [INFO RSZ-0046] Found 1112 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2923 hold buffers.
    took 20 s
    worst slack min 10.01
    worst slack max 0.12
    hold endpoints: 0

The tree step (``flow/lyttelton_amo/clock.tcl``) now runs that hold repair
after the combined one, so that global route's repair (2 h 8 min for 1,242
buffers on top-grt-15) starts from hold met on placement parasitics. Its effect on global route has not been
run.

Not done
--------

* No change was made to the top's tree or constraints.
* Why the tree step's own hold repair stopped at -65.3 ps on a scan input
  (one buffer inserted on ``scan_in[12]``'s path) was not read.
* Global route of this tree database was not run.
