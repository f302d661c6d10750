bank-route-10: the bank with its tree, scan and repair changes, and its last repair
===================================================================================

Built with ``make bank-gds bank-views`` (8 threads) from synthesis at commit
9c3077a's flow (the last repair's second session included), on bank-route-9's
floorplan, with four changes made from bank-signoff-4's and
metrics-r9's findings:

- each scan chain's output buffer stands at its port (``flow/lib/scan.tcl``),
  since repair_design left the port nets unbuffered (an own session on
  bank-route-9 found nine slew misses and buffered none of the port nets);
- the register files' clock pins are delayed to the free registers' median
  after the tree is built (``flow/lib/clock_balance.tcl``);
- global route repairs slew 20% inside the limit and setup 30 ps past zero;
- global route judges overflow on the route after its repair (below).

Stage figures, slow corner::

    figures place: cells 32258 flops 8286 cell_area_um2 5259.5 utilization_pct 50.9 wns_ns 0.010 hold_wns_ns -0.003
    [INFO FLW-0923] added 118 buffers ahead of 116 clock gates
    [INFO FLW-0924] added 9 buffers ahead of 4 macros' clock pins
    figures cts: cells 37975 flops 8286 cell_area_um2 5940.0 utilization_pct 56.1 wns_ns 0.020 hold_wns_ns 0.010
    worst slack max -132.10            (global-route parasitics, before repair)
    [INFO RSZ-0038] Inserted 157 buffers in 81 nets.
    [INFO RSZ-0051] Resized 2617 instances: 123 up, 0 up match, 0 down, 2494 VT
    [INFO RSZ-0032] Inserted 47 hold buffers.
    figures grt: cells 38299 flops 8286 cell_area_um2 5982.2 utilization_pct 56.4 wns_ns -0.021 tns_ns -0.26 hold_wns_ns 0.010

Global route's layer table read no overflow on any layer, but its
congestion report named two 2D edges over by one track (at x = 30.8 to
34.2 um, y = 38.8 um, among the tag gates' clock nets), and the stage failed
on it (``FLW-0942``). The guides that the router uses come from the route
after the repair, whose report was empty, so the stage now fails on that
report and counts the first one for the record (``FLW-0943``).

Detailed route, nine rounds, 2 h 2 min at 8 threads, 18.1 GB::

    round     0      1      2     3    4    5    6    7    8
    left  21,136  4,536  3,959   426   88   17   10    9    9

The nine markers (sign-off's routing check read the same): two shorts of
signal nets to VSS on M3 at the via stacks under the M5 straps (63.6, 3.2 and
71.7, 14.0 um), three M3 spacings to VSS, and four M2 end-of-line and spacing
markers at a tag gate's clock net (109.5, 28.8 um). bank-route-9 ended at
none on the same floorplan.

Sign-off, bank-signoff-6 (whole run, -j 8, 32 min, without ``--record``, on
the final database after the last repair; verdict SIGNOFF FAIL: 22 passed,
failed routing, lvs and record, open grid, ir, slack and electrical; record
failed only because the run did not record its new setup figure)::

    OPEN  electrical   slew: 73, 91 and 99 pins over at the slow, typical and fast corners,
                       worst clone11960/A at 220, 224 and 237 ps
    OPEN  slack        setup -2.0 ps at the slow corner on 2 of 17,308 endpoints (elem_set[0]
                       to u_tags.g_way[0].copy[4]); hold passes
    FAIL  lvs          1 short: VSS to _21567_ to net11281
    FAIL  routing      the nine markers above
    OPEN  grid, ir     the tool rows
    PASS  placement, size, structure, design, parasitics, corners, macros, crossings,
          exceptions, clocks, constrained, sdc, equiv, power, rtl, bench

The slew misses are now on the nets of ``elem_set``'s fan-out to the tag
copies (driver ``place6403``, a ``BUFx16f`` SLVT) and no longer on the scan
outputs.

The last repair
---------------

``make bank-eco`` reads the router's database, extracts parasitics, and swaps
cells on failing setup paths to a faster Vt of the same footprint. Its first
form also buffered and resized and routed the changed nets again; trials on
bank-route-9's database found that the detailed router, given a routed
database, routes every net over its wires again (642,765 violations at 30%
of the first round from a database written and read again, 629,559 in the
repair's own session), so the stage keeps to swaps that change no wire.

On bank-route-10's database the extracted setup read -36.4 ps (TNS
-787 ps) at the slow corner, against -28.3 ps on bank-route-9::

    eco start slow: setup WNS -36.4 ps TNS -787.1 ps, hold WNS 0.0 ps
    eco setup round 1: 706 cells swapped
    figures eco: cells 38299 ... wns_ns 0.003 tns_ns 0.00 hold_wns_ns 0.002

In its first form the session made the swaps itself, and the global router,
whose incremental mode the swaps need, took the wires of every net that a
swap touched: sign-off found 1,444 nets open. The stage's own check
(``FLW-0983``, nets that had wires and lost them) then stopped the next run
on the same 1,444 nets, as it must. The swaps are now chosen in one session
and made in a second without the global router (``flow/eco/swap.tcl``)::

    [INFO FLW-0988] 706 cells swapped, every wire kept

A slew part was added to the stage after this build (commit 98554f2): it
swaps the drivers of nets over the limit to SLVT. Run by hand on this
database (``make bank-run`` with the stage's settings) it swapped none: all 99
pins are loads of three nets of ``elem_set``'s fan-out, whose drivers
(``place6403``, a ``BUFx16f``, and its clones) already are SLVT. Those nets
need another buffer, and so new wires.

The second route
----------------

``make bank-route-fix`` (commit 98554f2) starts the router anew on the routed
database where markers are left. Its first round ended at 2,245 markers (the
wider rip-up round the nine), and its second round was still running after
45 minutes when it was stopped so that the session's work could be recorded;
it has not run to its end, and the figures above are of the database without
it.

Own measurements on this database, metrics-r10:
utilization 52.3% (target 52% within 5 points), SLVT 15.8% of logic cells,
hold buffers 4.38% of cell area; skew at the slow corner 84.1 ps against 80
(FAIL): the register files now span 340.4 to 399.8 ps and the registers 315.7
to 374.2 ps, so the balancing overshot by one step at ``g_data[1]``, because
its rule rounds the number of buffers up. At the fast corner the skew is 45.4
ps (pass). Scan shift through the eight chains of the final netlist passes
(scan-shift-9, 1 min 29 s).

The production ECO's size on this database (runs/eco-size-2.rst, with
bank-signoff-6's parasitics): 4 hold endpoints at 10 ps of uncertainty and
119 data nets over 140 ps, about 123 changes against the 1,149 that 3%
allows (eco-size-1 counted about 583 on the first pass).
