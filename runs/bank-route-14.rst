bank-route-14: the register files' own clock buffers, routed
===========================================================

A clean build of the bank started at commit 64eafa0, whose bank flow is
1e46ee6's (``make bank-views bank-gds BANK_THREADS=8``). Nothing else ran at
normal priority beside it. Its views were written with 9ada827's
``views.tcl``, which differs only for the placed bank.
It repeats bank-route-13 exactly through global route and routes to the end.
Each register file's clock pins have a buffer of their own, and hold is
repaired 12 ps past zero at global route.

Build
-----

Tree and global route gave the same figures as bank-route-13::

    [INFO FLW-0912] hung 10 macro clock pins on the register tree, 5 buffers of their own
    figures cts: cells 37499 flops 8286 cell_area_um2 5904.3 ... wns_ns 0.017 tns_ns 0.00 hold_wns_ns 0.010
    [INFO RSZ-0032] Inserted 222 hold buffers.
    figures grt: cells 37925 flops 8286 cell_area_um2 5954.0 ... wns_ns -0.018 tns_ns -0.03 hold_wns_ns 0.012

The detailed router reached no violation in its ninth round, after 3 h 59 min
at 8 threads::

    round     0      1      2     3    4   5   6   7  8
    left  21,383  4,641  4,019   432   63  18  16  16  0
    time   33 m   56 m   60 m  33 m 13 m 8 m 5 m 4 m 26 m

bank-route-11 ended its first round at 443 markers and routed in 2 h 0 min.
This run's first round left 50 times as many. bank-route-11 added 6 hold
buffers at global route and this one added 222, so those buffers, legalized
after the guides were made, are the likely cause. The router's early reports
were not kept, so where its markers lay was not checked.

The last repair on the extracted routed database swapped 40 cells to a faster
Vt and took setup from -18.4 ps to zero::

    eco start slow: setup WNS -18.4 ps TNS -23.0 ps, hold WNS 0.0 ps
    eco: 40 cells swapped (0.11% of 37925 cells)
    eco slew: 0 hold endpoints and 66 slew pins fail

.. image:: bank-route-14.png

The routed bank, its M4 wires shown.

The project's own figures
-------------------------

These come from ``make metrics-bank-area metrics-bank-clock-slow
metrics-bank-clock-fast`` and ``make scan-shift-bank`` on this run's
``6_final.odb`` and ``6_final.spef`` (run metrics-r14). Each printed PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-route-11
     - bank-route-14
   * - bank skew, slow and fast
     - 70.3, 56.2 ps
     - 61.8, 47.8 ps
   * - utilization
     - 52.4%
     - 52.0%
   * - SLVT share of logic cells
     - 10.6%
     - 13.4%
   * - hold buffers, share of cell area
     - 4.90%
     - 3.98%
   * - logic cells
     - 38,299
     - 37,925

::

    pass: block: skew 61.8 ps (at most 80) over 8296 sinks, insertion 313.7 ps at u_pending.entry[475]$_DFF_P_/CLK to 375.5 ps at ctrl_hit$_SDFF_PN0_/CLK
    macro clock pins: 10, insertion 326.2 ps at g_data[1].u_data.u_macro/wclk to 359.2 ps at u_operand.u_macro/wclk
    SCAN-SHIFT PASS: 8 chains shift 1100 cycles of a pseudo-random pattern

Sign-off
--------

``signoff run signoff/amo_bank.toml --record -j 10`` on this run (bank-signoff-8)::

    PASS  placement, size, structure, design, macros, crossings, parasitics, corners, equiv, lvs, rtl
    OPEN  grid         fail connected/VDD: 2000 pins and shapes are cut off (the 'tool:' row)
    OPEN  electrical   fail slew/func/SS: 29 pins over; worst _34044_/A2 0.2282 ns (at most 0.2)
                       fail slew/func/TT: 47 pins over; worst _34044_/A2 0.2322 ns
                       fail slew/func/FF: 66 pins over; worst _34044_/A2 0.2461 ns
    FAIL  slack        fail setup/func/SS: -0.00683 ns (at least 0), elem_set[0] to
                       u_tags.g_way[2].copy[3]$_DFF_P_/D; 9 of 17308 endpoints miss, by 0.03115 ns in all

The slew misses are loads of ``net6305``, which ``place6306`` (a ``BUFx10``
SLVT that placement's repair added) drives to 50 pins. The last repair counted
66 pins over on its own extraction and found no driver to swap, since the
driver already is SLVT. The net needs splitting, which changes wires. The
port-net misses of bank-route-11 (``hold11804/A`` at 311 ps behind
``fill_data[33]``) are gone. That port's hold buffer now sits 3.5 um from its
pin, where bank-route-11's sat about 10 um away.

The setup miss is on the tag copies' set path, which the last repair had
closed to +11 ps on the flow's own extraction. The two extractions differ by
about 18 ps on it, more than the repair's 10 ps margin.

The clocks check passed every item, the clock slew at the typical corner
included, and failed only on the pending row for bank-route-11's clock-slew
pin, which has nothing left to cover and is removed::

    FAIL  clocks       10 of 11 items passed, 2414 s
            fail pending/*: nothing fails under the pending row amo_bank:clocks: remove the row
    PASS  constrained, sdc, bench, drc, mutants, coverage, power, gatesim, goals
    OPEN  ir           error drop/VDD: VDD is not in one piece; see the check grid (the 'tool:' row)
    SIGNOFF FAIL amo_bank (not signed off): 23 passed; failed: slack, clocks; open: grid, ir, electrical

So the register files' own clock buffers close the clock-slew miss. The run took 51 minutes at 10 jobs. Its
power check reads 54.7 mW on the sign-off workload.
