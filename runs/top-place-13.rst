top-place-13: the divided clock timed one way in the flow
=========================================================

top-place-12 was built again from placement at commit dd981f1, in its build
folder at 4 threads, with the scan order and the tree step's constraints
changed as described below. Placement read the corrected placed-bank views of
top-place-12 (``build/amo_bank/views``). The tree and global route read the
views of the routed bank-route-14 (``views_final`` of the main build, copied
aside), which give a bank latency of 290.1 ps slow and 180.0 ps fast against
288.3 and 176.7 ps for the hand-written views of top-place-12. The copy of the
placed views under ``bank-place-views`` still holds the earlier faulty ones
(a hold constraint of 2,550.8 ps on ``fill_data[40]``), so they were not used.

Cause
-----

top-place-12's hold repair at global route stopped at its buffer cap on scan
links from ``core_clk`` registers into the register block behind the clock
divider's gate, which looked 225 ps late. Its tree database was read again one
corner at a time, with placement parasitics and the clock wires on M5 as in the
flow. There the register block is not late at all::

    gate CLK arrivals: slow 368.5 ps, fast 233.7 ps
    gate GCLK arrivals: slow 397.3 ps, fast 248.5 ps
    arrival free core_clk slow     n 8649  min 566.2  median 579.6  max 594.6  spread 28.4
    arrival divided reg_clk slow   n   69  min 579.0  median 585.5  max 587.9  spread  9.0
    arrival free core_clk fast     n 8649  min 350.1  median 363.4  max 375.1  spread 25.0
    arrival divided reg_clk fast   n   69  min 361.4  median 365.7  max 369.8  spread  8.5

The divider's gate stands at (420.7, 147.8) um on the clock gates' tap, behind
the root, the register tree's root buffer, the gates' tap buffer, three levels
of the tree builder and four delay buffers that clock.tcl added ahead of it.
Its 69 registers spread 168 um along the spine (x 383.7 to 551.7 um), so the
gate drives an H-tree of its own (``clock_gate_1``, four slices of 42 um) with
32 buffers in up to nine levels and 435 um of net half-perimeter. clock.tcl had
balanced that branch with the others, since the tree is built with the
generated clock deleted and ``core_clk`` runs through the gate. One corner at a
time the register block is clocked 5.9 ps after the free registers' median at
the slow corner and 2.3 ps after it at the fast one.

The lateness came from timing both corners in one session. OpenSTA then gives
``reg_clk`` the fast corner's latency up to the gate as its early edge and the
slow corner's as its late one, at both corners. The gate's output reads
328.4 ps at both corners, and the register block 516.6 ps at the slow corner
and 445.7 ps at the fast one. Hold checks into the block therefore see a late
capture at the fast corner, and checks out of it an early launch at the slow
one. The flow's repair at the tree and at global route runs in such a session,
while sign-off times one corner at a time. On top-place-12's tree, after the
tree step's own repair:

.. list-table:: Hold misses on top-place-12's tree (placement parasitics)
   :header-rows: 1

   * - Session
     - Endpoints
     - Scan links
     - Functional
     - Across the divided clock
   * - slow corner alone
     - 477, worst -60.5 ps
     - 58
     - 419
     - none
   * - fast corner alone
     - 1,142, worst -37.5 ps
     - 602
     - 540
     - 6 scan links core_clk to reg_clk (to -5.5 ps), 10 reg_clk to core_clk (to -6.9 ps)
   * - both corners, as the flow
     - 1,208, worst -181.2 ps
     - 615
     - 573
     - fast: 26 scan links (to -181.2 ps) and 33 functional paths (to -130.6 ps)
       from core_clk into reg_clk, slow: 20 scan links out of it (to -151.1 ps)

The worst miss that top-place-12 reports,
``u_event_counters.element_step[1]`` into ``u_regs.flush_write/SI``, is one of
these. The slow corner's core_clk input delay of 91.3 ps and its slew of
160.8 ps stand in the fast corner's capture path there.

Fix
---

The clock distribution was left as it was. ``flow/lyttelton_amo/clock.tcl`` now
times the register block on ``core_clk`` through the gate once the tree is
built. It reads the constraints, deletes the generated clock, and gives the
AXI4-Lite ports their budgets on ``core_clk`` over two cycles, as ``reg_clk``
had them. The constraints that the stage writes carry this into global route.
Only paths inside the register block lose a cycle. On top-place-12's tree the
worst path launched in the block still met setup by 276 ps. Sign-off
keeps reading ``reg_clk`` from ``flow/lyttelton_amo/func.sdc``. The ports'
delays on ``reg_clk`` are read without their reference pin, because the first
probe of this change, which deleted the clock with them, crashed OpenSTA in
``enqueueRefPinInputDelays``. Replayed on top-place-12's tree, the two-corner
session then showed 1,159 misses, worst -61.3 ps, and none across the divided
clock beyond -26.2 ps (AXI4-Lite inputs).

``flow/lib/scan_top.tcl`` puts the flops behind the divider's gate first in each
band, after the band's scan input or lockup latch, so that no scan link runs
from a ``core_clk`` flop into a divided one. The stitch counts the links that
cross and stops with FLW-0968 on any into the divided branch. A scratch copy
with the order reversed, run on top-place-12's pin placement, stopped as
intended::

    [ERROR FLW-0968] 1 scan links enter the branch of u_clock_divider.u_gate.u_icg, first u_tracker.g_slot\[12\].id\[9\]$_DFF_P_ -> u_regs.address_held$_SDFFE_PP0P_

The run itself::

    [INFO FLW-0967] 69 flops behind u_clock_divider.u_gate.u_icg, 0 scan links into them and 10 out of them

Results
-------

::

    figures place: cells 63001 flops 8718 cell_area_um2 9064.0 ... utilization_pct 69.6 wns_ns -0.012 tns_ns -0.01 hold_wns_ns -0.068
    [INFO FLW-0979] bank latency 290.1 ps slow, 180.0 ps fast in its views
    [INFO FLW-0981] rounded at the taps: 487 delay buffers, taps slow -7.0 to +15.1 ps of 592.5 ps, fast -14.8 to +7.8 ps of 378.1 ps
    [INFO FLW-0969] register block timed on core_clk in the flow, 65 AXI4-Lite inputs and 41 outputs over two cycles
    [INFO RSZ-0046] Found 4687 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5972 hold buffers.
    figures cts: cells 71460 flops 8718 cell_area_um2 10002.6 ... utilization_pct 70.2 wns_ns -0.007 tns_ns -0.01 hold_wns_ns -0.058
    Total         12352189       3180925           25.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1988433 um
    worst slack max -133.32
    worst slack min -45.00
    [INFO RSZ-0038] Inserted 2071 buffers in 1483 nets.
    [INFO RSZ-0046] Found 3368 endpoints with hold violations.
        2200 |       0 |     600 |            0 |    +0.2% | -16.917 | -185.845 | u_mem_arbiter.g_slot[6].line[14]$_DFF_P_/SI
        2720 |       0 |    1073 |            0 |    +0.3% | -16.917 | -185.845 | u_mem_arbiter.g_slot[6].line[14]$_DFF_P_/SI

Placement took 19 minutes and the tree step 14. Global route again left no
overflow. Slew repair took 2,084 s and setup repair 233 s, which ended at
+0.2 ps. The hold repair took the worst slack from -45.0 to -16.9 ps in its
first 110 rounds and the total from -18,152 to -185.8 ps by round 2,200. It
then added buffers for 520 more rounds with no gain, as it had on its way to the
cap in top-place-12, and the run was stopped there. The stage wrote no database,
and the route after repair was not reached. The repair's buffer column counts
down and up again during the run, so its total is not known. RSZ-0032 is
printed only at the end.

The endpoint it stalled on is a scan link inside ``core_clk``. Read on the tree
database at the fast corner, ``u_mem_arbiter.wb_pull[6]`` is clocked at
355.1 ps from a free tap and ``u_mem_arbiter.g_slot[6].line[14]`` at 410.4 ps
behind the gate of ``u_mem_arbiter.g_slot[6]``, whose branch passes 13 delay
buffers. The link already has a hold buffer and misses by 11.9 ps with placement
parasitics (16.9 ps at global route). ``wb_pull[6]``'s output also drives a
functional load.

The tree database read one corner at a time, as above (cells and buffers on the
path to the gate are named anew)::

    gate CLK arrivals: slow 379.9 ps, fast 239.7 ps
    arrival free core_clk slow     n 8649  min 583.8  median 596.8  max 609.2  spread 25.3
    arrival divided reg_clk slow   n   69  min 589.6  median 592.1  max 597.6  spread  8.0
    arrival free core_clk fast     n 8649  min 360.9  median 375.3  max 388.0  spread 27.1
    arrival divided reg_clk fast   n   69  min 367.0  median 368.7  max 372.7  spread  5.6
    hold, slow: 419 endpoints (393 functional, 26 scan), worst -58.2 ps, none across the divided clock
    hold, fast: 1,083 endpoints (500 functional, 583 scan), worst -42.4 ps, one scan link out of reg_clk at -4.1 ps

The two-corner session on the stage's own constraints gave 1,083 misses, worst
-58.4 ps, none on the register block.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-12
     - top-place-13
   * - cells after placement
     - 63,901
     - 63,001
   * - hold misses before the tree's repair
     - 4,909
     - 4,687
   * - hold buffers at the tree
     - 6,382
     - 5,972
   * - setup after the tree
     - -2 ps
     - -7 ps
   * - hold after the tree
     - -181 ps
     - -58 ps
   * - cells after the tree
     - 72,681
     - 71,460
   * - global-route overflow
     - none
     - none
   * - setup and hold after global route
     - -74.2 ps, -197.5 ps
     - -133.3 ps, -45.0 ps
   * - slew repair at global route
     - 1,739 buffers in 1,307 nets
     - 2,071 buffers in 1,483 nets
   * - setup after repair at global route
     - -8.7 ps
     - +0.2 ps
   * - hold repair at global route
     - stopped at the cap (3,944 buffers), -174.2 ps
     - stalled at -16.9 ps, total -185.8 ps, stopped
   * - divided registers against the free median, one corner at a time
     - +5.9 ps slow, +2.3 ps fast
     - -4.7 ps slow, -6.6 ps fast

.. figure:: top-place-13.png

   The tree step's database.

Not checked
-----------

* The global-route figures after repair (overflow, setup, hold buffers and
  arrivals with global-route parasitics) do not exist, since the stage was
  stopped before it wrote its database. Every arrival above uses placement
  parasitics.
* Why setup before repair read -133.3 ps at global route, against -74.2 ps on
  top-place-12, was not traced. It may come from the routed bank's views.
* The stall on the link into ``u_mem_arbiter.g_slot[6]`` was not mended. That
  register is clocked about 35 ps after the free registers' median at the fast
  corner. Chains ordered by clock branch, as the bank's are, would keep such
  links off the chains, which was not tried.
* Nothing was routed in detail or judged by the sign-off command, and the scan
  chains were not shifted.
