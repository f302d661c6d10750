top-place-14: scan bands grouped by clock net
=============================================

top-place-13 was built again from placement at commit 374edf5, in its build
folder at 4 threads, with the same views and the same command. Only the order
of the top's scan chains changed.

Cause
-----

top-place-13's hold repair at global route stalled at -16.9 ps on a scan link
from ``u_mem_arbiter.wb_pull[6]``, on the free clock, into
``u_mem_arbiter.g_slot[6].line[14]``, behind a clock gate whose branch comes
about 35 ps after the free registers' median at the fast corner. The top's
chains were ordered by x inside each band, so they crossed between clock gates'
branches at nearly every other link. Read on top-place-13's stitched placement,
3,588 of its 8,574 links between flops ran between two clock nets, and 612 of
them ran from the free clock into a gated branch.

Fix
---

``flow/lib/scan_top.tcl`` now groups each band's flops by the clock net of
their CLK pin, as the bank's chains are grouped. The flops behind the
divider's gate still lead each band. The other groups follow by their mean x,
and each group's flops by x. Bands, chain lengths, synchronizer pairs, the last
flop east of the last bank, the lockup latches and FLW-0968 are unchanged. The
stitch prints the crossings of both orders on the same placement. Applied to
top-place-13's placement in a scratch session, it gives 367 crossings against
3,588, with 33 links from the free clock into a gated branch against 612, and
the chain lengths of top-place-13. A copy with the divided flops put last
stopped with FLW-0968. The flop-to-flop scan wire there grows from 23,739 um
to 40,333 um, since a chain now runs across its band once a group.

Results
-------

::

    [INFO FLW-0970] 362 scan links between clock nets in bands grouped by clock net, 3529 in bands ordered by location alone
    [INFO FLW-0967] 69 flops behind u_clock_divider.u_gate.u_icg, 0 scan links into them and 7 out of them
    figures place: cells 63458 flops 8718 cell_area_um2 9095.8 ... utilization_pct 69.6 wns_ns 0.001 tns_ns 0.00 hold_wns_ns -0.067
    [INFO FLW-0981] rounded at the taps: 442 delay buffers, taps slow -6.9 to +15.4 ps of 578.4 ps, fast -12.8 to +4.4 ps of 368.6 ps
    [INFO RSZ-0046] Found 1464 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2459 hold buffers.
    figures cts: cells 68369 flops 8718 cell_area_um2 9770.3 ... utilization_pct 70.0 wns_ns 0.000 tns_ns 0.00 hold_wns_ns -0.053
    Total         12352283       3204537           25.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2004100 um
    worst slack max -138.56
    worst slack min -47.67
    tns max -4816.95
    [INFO RSZ-0038] Inserted 2337 buffers in 1622 nets.
        final |      19 |     255 |       30 |      0 |     5 |    +0.0% |  -14.066 |   -69494.3 |      -88.1 |     11 | u_mem_arbiter.wb_pull\[6\]$_SDFFE_PP0P_/D
    [INFO RSZ-0046] Found 1867 endpoints with hold violations.
          220 |       0 |     856 |            0 |    +0.1% | -34.846 | -15453.730 | u_fill_stage.fill_data[246]$_DFF_P_/D

The tree step's hold repair started on 1,464 endpoints at -77.5 ps, against
4,687 at -84.4 ps, and used 2,459 buffers in place of 5,972. It ended at
-53.1 ps on ``u_ingress.alloc_id[12]/SI``, the first flop of a chain behind
``scan_in[12]``. Read on the tree database at the fast corner alone, 612
endpoints miss hold, 23 of them scan inputs (583 on top-place-13's tree). Twelve
are chains' first flops behind their ports, to -44.5 ps, whose input delay
counts from a register clocked 51 ps before the capturing one. Eleven are links
between clock nets, to -17.4 ps. None comes from a lockup latch or lies on a
single clock net.

Global route again left no overflow. Slew repair took 2,170 s. Setup repair
took 278 s and ended at -14.1 ps on ``u_mem_arbiter.wb_pull[6]``, where
top-place-13 reached +0.2 ps. The hold repair then started on 1,867 endpoints
at -47.7 ps, led by scan links, and reached -34.8 ps (total -15,454 ps) after
220 rounds and 856 buffers. Its worst endpoints were functional
(``u_fill_stage.fill_data``) and it was still gaining. The run was stopped
there at the end of the time allowed, so no database was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-13
     - top-place-14
   * - scan links between clock nets
     - 3,529 (order by location, measured on this placement; top-place-13's own chains had 3,588)
     - 362
   * - cells after placement
     - 63,001
     - 63,458
   * - hold misses before the tree's repair
     - 4,687, worst -84.4 ps
     - 1,464, worst -77.5 ps
   * - hold buffers at the tree
     - 5,972
     - 2,459
   * - setup and hold after the tree
     - -7 ps, -58 ps
     - 0 ps, -53 ps
   * - cells after the tree
     - 71,460
     - 68,369
   * - global-route overflow and wirelength
     - none, 1,988,433 um
     - none, 2,004,100 um
   * - setup and hold after global route
     - -133.3 ps (TNS -2.84 ns), -45.0 ps
     - -138.6 ps (TNS -4.82 ns), -47.7 ps
   * - slew repair at global route
     - 2,071 buffers in 1,483 nets
     - 2,337 buffers in 1,622 nets
   * - setup after repair at global route
     - +0.2 ps
     - -14.1 ps
   * - hold repair at global route
     - 3,368 endpoints, stalled at -16.9 ps, stopped
     - 1,867 endpoints, -34.8 ps after 220 rounds, stopped

Not checked
-----------

* The hold repair at global route was not run to its end, so its final
  slack, its buffer count, the route after repair and the stage's database
  do not exist. Whether it stalls again was not seen.
* Why setup after repair ended at -14.1 ps, and why the total before repair
  grew from -2.84 to -4.82 ns, was not traced. The longer scan wiring is one
  possible cause.
* The hold misses from the scan inputs at the tree come from the flow's port
  budgets, which sign-off replaces with the shift mode. They were not mended.
* Nothing was routed in detail or judged by the sign-off command, and the
  chains were not shifted.
