top-place-12: the spread dispatch window on corrected bank views
================================================================

top-place-11 was built again at commit 9ada827, in a build folder of its own at
4 threads, with the bank's views corrected. Two faults in the views it had read
explain its -1.45 ns of setup and -2.29 ns of hold.

Cause and fix
-------------

The placed bank's views were written with the clock propagated through a net
that has no tree yet: 1,202 loads and 1.77 pF on ``core_clk``. The port budgets
follow the tree, so ``fill_data[40]`` got a hold constraint of 2,550.8 ps and a
setup constraint of -2,141.0 ps (``amo_bank_fast.lib``). Read on bank-route-14's
placed database with the clock ideal, as ``flow/amo_bank/views.tcl`` now writes
them, the same path holds by 1.6 ps and sets up with 345.2 ps to spare.

The same views also gave a ``max_clock_tree_path`` of 3,951 ps, because
``write_timing_model`` reports the clock network's own delay even when the clock
is ideal. The top's tree step balances its taps to that figure (``FLW-0979``,
"bank latency 2032.1 ps slow"), so the placed views cannot serve the tree. The
tree and global route of this trial read views written by hand from
bank-route-14's global-route database: propagated clock, placement parasitics,
and the clock wires estimated on M5. They give a bank latency of 262 to 315 ps
at the slow corner, and 158 to 195 ps at the fast one. Those views are not part
of the flow.

Results
-------

::

    figures place: cells 63901 flops 8718 cell_area_um2 9183.9 ... utilization_pct 69.7 wns_ns -0.013 hold_wns_ns -0.067
    [INFO FLW-0981] rounded at the taps: 403 delay buffers, taps slow -9.0 to +14.9 ps of 578.2 ps, fast -13.1 to +7.1 ps of 366.2 ps
    figures cts: cells 72681 flops 8718 cell_area_um2 10128.5 ... utilization_pct 70.2 wns_ns -0.002 tns_ns -0.00 hold_wns_ns -0.181
    Total         12352369       3168494           25.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1979782 um
    worst slack max -74.23
    worst slack min -197.46

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-11 (faulty views)
     - top-place-12
   * - setup after the tree
     - -1,460 ps
     - -2 ps
   * - hold after the tree
     - -2,238 ps
     - -181 ps
   * - global-route overflow
     - none
     - none
   * - setup after repair at global route
     - -1,442 ps
     - -8.7 ps (4 endpoints)

.. figure:: top-place-12.png

   The tree step's database: the window and selection logic spread over the
   spine's west half, between the two rows of banks.

Global route again left no overflow, in 14 minutes 41 seconds. Slew repair
took 2,022 s (1,739 buffers in 1,307 nets). Setup repair took 466 s and ended
at -8.7 ps on ``u_mem_arbiter.wb_pull[2]``. The hold repair started on 3,417
endpoints and stopped at its cap of 5% after 3,944 buffers, still at -174.2 ps
on the same endpoint, ``u_regs.flush_write/SI``, which fails the stage::

    [INFO RSZ-0032] Inserted 3944 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold path was read on the tree's database with placement
parasitics (fast corner). It is a scan link from a ``core_clk`` register,
``u_event_counters.element_step[1]``, clocked at 387.3 ps, into a ``reg_clk``
register, ``u_regs.flush_write``, clocked at 611.7 ps behind the clock
divider's gate. The divided clock's branch arrives about 225 ps after the free
branch. Hold buffers on each such link cannot close that gap within the
buffer cap. The fix belongs to the top's clock distribution: balance the
divider's gated branch with the free branch, or keep scan links from crossing
between the two clocks. It was not tried.

Not checked
-----------

* The bank views behind the tree and global route are estimates from the
  bank's global-route database, not from its routed one.
* Detailed route was not run.
