bank-eco-1: the last repair on port budgets from the routed tree
===============================================================

bank-route-14's routed database was repaired again by the bank's last repair
(``make bank-views bank-gds`` at commit 2b5d619, the stages before it unchanged),
and judged by bank-signoff-9. The layout is bank-route-14's, with cells swapped
to a faster Vt of the same footprint (``runs/bank-route-14.png``).

Cause
-----

bank-signoff-8 read setup -6.8 ps on ``elem_set[0]`` into
``u_tags.g_way[2].copy[3]`` where the last repair had read +10.7 ps on the same
database and parasitics. The input budgets count from the register nearest the
clock's mean arrival (``at_mean_arrival`` in ``flow/amo_bank/func.sdc``). The
repair read the SDC that global route had written, which names the register
chosen on the global-route tree, ``u_pending.entry[761]``. On the routed tree
that register's clock arrives 15 ps before the one that sign-off chooses. A probe
on the final database gave both readings::

    == frozen SDC (6_final.sdc)
    u_tags.g_way[2].copy[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1254.76 1244.07   10.68 (MET)
    == fresh func.sdc, chosen: {core_clk,u_writeback.upper_odd[9]$_DFF_P_/CLK}
    u_tags.g_way[2].copy[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1254.76 1261.17   -6.42 (VIOLATED)
    u_pending.entry[761]$_DFF_P_/CLK arrival slow: 321.6 ps, u_fill.word[18]$_DFF_P_/CLK 336.8 ps

Fix
---

``flow/eco/base.tcl`` now reads the database without an SDC, extracts it, and
reads ``flow/amo_bank/func.sdc`` again once the parasitics are in, in the
functional mode, so that the budgets count from the routed tree as sign-off's
do. The repair then starts lower and swaps more cells::

    eco start slow: setup WNS -35.5 ps TNS -274.4 ps, hold WNS 0.0 ps
    eco setup round 1: 303 cells swapped
    eco setup round 2: 304 cells swapped
    eco: 304 cells swapped (0.80% of 37925 cells)
    figures eco: cells 37925 ... wns_ns 0.010 tns_ns 0.00 hold_wns_ns 0.006

A first try left scan_en and scan_mode free, as the flow's own stages do, and
read the same start (-35.5 ps, TNS -281.2 ps), so the start is lower because of
the reference register, not the mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank-route-14 (bank-signoff-8)
     - bank-eco-1 (bank-signoff-9)
   * - setup, slow corner, sign-off
     - -6.8 ps on 9 endpoints
     - +9.8 ps (elem_set[0] to u_tags.g_way[1].copy[28])
   * - setup, the repair's own reading
     - +10.7 ps
     - +10.0 ps
   * - hold, sign-off, worst
     - +6.2 ps (fast)
     - +6.2 ps (fast)
   * - cells swapped by the last repair
     - 40
     - 304
   * - SLVT share of logic cells (own script)
     - 13.4%
     - 14.1%
   * - power on the sign-off workload
     - 54.7 mW
     - 54.7 mW

Skew (61.8 ps slow, 47.8 ps fast), utilization (52.0%), hold buffers (3.98%)
and the scan shift of all eight chains through the final netlist were measured
again on this database (metrics-r15) and pass, unchanged but for the SLVT share.

bank-signoff-9 (90 min at -j 4 beside the production ECO's route) gave SIGNOFF
FAIL with 24 checks passed. slack failed only on its pending row, which is now
removed, since every setup and hold item passes. electrical stays open: the same
29, 47 and 66 pins over 200 ps on the 50-pin net of ``place6306``, which Vt swaps
cannot mend. grid and ir stay open as 'tool:' rows.

Not checked
-----------

The slew miss needs a new buffer and so a route of its nets. Routing only those
nets failed (eco-route-probe-1), and the whole bank was not routed again for the
base. Flat timing across the hierarchy was not run on this database.
