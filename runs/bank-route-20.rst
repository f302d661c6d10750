bank-route-20: the bank on its new pin plan, synthesis to GDS
=============================================================

``make bank-views bank-gds`` at commit f844a16 (pins between the macro
columns, bank-pins-1), with ``flow/amo_bank/views.tcl`` as at c42e20a (the
placed bank's views only differ), at the pinned thread counts: 8 for the
stages, 12 for the detailed route, the routed repair and the mends. The
stages from the floorplan on ran again; synthesis was unchanged.

Results
-------

Each stage up to global route repeated the bank-pins-1 probe exactly::

    figures cts: cells 37363 ... wns_ns 0.032 tns_ns 0.00 hold_wns_ns 0.010
    figures grt: cells 38862 ... utilization_pct 57.4 wns_ns 0.024 tns_ns 0.00 hold_wns_ns 0.010
    [INFO FLW-0943] congestion_post_repair.rpt: 0 congested edges

The detailed route ended with no violation after ten rounds, in 1 h 37 min
54 s at 12 threads (bank-route-19: one short left after 21 rounds, 2 h
2 min)::

    round  0       1      2      3    4   5   6   7   8   9
    left   20,655  4,653  3,995  326  70  19  15  15  11  0

so the mend stage found no marker (``FLW-0990 the detailed route left 0
markers``). The routed repair (``flow/eco/base_route.tcl``) found 28 pins
over its aim of 10% under the limits on the extracted wires, split one net
(``head_tag[11]``, 18 loads in 2 groups) and inserted 3 buffers in 6 nets,
5 changes in all, and left 9 pins over on its own estimate; the block was
routed again, clean after eight rounds in 1 h 25 min 58 s::

    round  0       1      2      3    4   5   6   7
    left   20,535  4,686  3,830  345  21  12  12  0

The last repair swapped 6 cells (5 for setup, 1 to a slower flavor for
hold), every wire kept::

    figures eco: cells 38867 flops 8286 cell_area_um2 6111.1 macro_area_um2 1357.7 utilization_pct 57.4 wns_ns 0.012 tns_ns 0.00 hold_wns_ns 0.008

The final step, the three corners' views and the GDS followed.
``runs/bank-route-20.png`` shows the first route's M4 wires.

Sign-off, in part
-----------------

``signoff run signoff/amo_bank.toml --only parasitics,slack,electrical -j 8``
(signoff 1.6d, not recorded; called bank-signoff-16 here)::

    OPEN  electrical   7 of 13 items passed, 88 s
            fail slew/func/SS: 4 pins over; worst retire_valid 0.2709 ns (at most 0.2), place6913/A 0.2388 ns (at most 0.2)
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  slack        36 of 36 items passed, 89 s
    figures: period_ns=1 setup_slack_ns=0.01184 hold_slack_ns=0.007503

The same four pins are over 200 ps at every corner in both modes (slow
corner: ``retire_valid`` 270.9 ps, ``place6913/A`` 238.8, ``wire11921/A``
237.4, ``grt_split_0_012277/A`` 231.0 ps); bank-signoff-15's miss on the
input net of fill_index[2] is not among them. The check reads OPEN, not FAIL, because the
pending row of the electrical check still stood.

The four pins, read on the final database with its slow SPEF:

* ``retire_valid``, an output port, is driven by its port buffer
  ``output1055`` (BUFx3), which stands at (57.3, 49.7) um, about 50 um above
  the port on the south edge;
* ``place6913/A`` and ``wire11921/A`` load ``head_tag[21]``, an INVx4 at
  (101.6, 38.9) um with loads 47 um away: 23.9 fF of wire;
* ``grt_split_0_012277/A`` loads ``head_tag[8]``, an INVx4 at (92.8, 35.4) um
  driving four split buffers from x 57.1 to 105.5 um: 28.3 fF of wire.

The routed repair's ``repair_design`` ran without any parasitics estimate
(``EST-0027 no estimated parasitics. Using wire load models``), so that it
saw 6 violations where the timer, on the extracted wires, counted 11 pins
over after the split; it did not buffer these long wires of few loads, and
the split applies only to nets of more than 12 loads.

Project measurements
--------------------

``make metrics-bank`` and ``make scan-shift-bank`` on the final database and
netlist (called metrics-r20 here)::

    pass: utilization 53.4% (target 52% within 5 points)
    pass: SLVT 11.5% of logic cells (at most 25%)
    pass: hold buffers 3.83% of standard-cell area (under 8%)
    pass: block: skew 65.4 ps (at most 80) over 8296 sinks, insertion 309.8 ps at g_data[2].u_data.u_macro/wclk to 375.2 ps at u_pending.entry[327]$_DFF_P_/CLK
    pass: block: skew 37.9 ps (at most 80) over 8296 sinks, insertion 175.1 ps at g_data[2].u_data.u_macro/wclk to 213.1 ps at u_pending.g_list[43].last[5]$_DFF_P_/CLK
    SCAN-SHIFT PASS: 8 chains shift 1100 cycles of a pseudo-random pattern

(slow corner first, then fast; every chain of 1,035 or 1,036 flops compared
65 bits with no mismatch).

Trials of the routed repair
---------------------------

Two copies of ``flow/eco/base_route.tcl``, stopped before the second route,
on a copy of this build's routed database (``5_3_fix.odb``) in a scratch
build folder:

* with ``estimate_parasitics -placement`` before ``repair_design``, the
  timer read 0 pins over on the estimates where it read 11 on the extracted
  wires: placement estimates are shorter than these routed wires, so the
  repair would see nothing;
* with ``repair_design ... -max_wire_length 40`` (no estimate), the repair
  inserted 1,188 buffers in 945 nets (1,190 changes, about 3% of the cells)
  and still left 5 pins over on its own nets.

Neither is a mend; the trial scripts were not kept.

Not done
--------

* The whole sign-off of this build has not been run.
* The four slew misses are not mended; a mend needs the routed repair to
  see the extracted wires, or the port buffer held at its port, and a
  second route of the block (about 1.5 h).
