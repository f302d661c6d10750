bank-signoff-15: the bank after its routed repair and second route
==================================================================

``make bank-views bank-gds`` on bank-route-19's mended database, at commit
6d514e6, then ``signoff run signoff/amo_bank.toml --record -j 8``, which read
SIGNOFF FAIL on the electrical check alone. This is
the first build in which the routed repair inserts buffers and routes the
whole block again (``BANK_ECO_REROUTE`` at 1).

Routed repair and second route
------------------------------

Extraction of the routed wires found the same 9 pins over a limit as in
bank-signoff-14. The repair inserted 9 buffers in 11 nets, and its own
estimate still read 5 pins over. The second route ended clean after nine
rounds in 2 h 8 min at 12 threads, beside other runs, and its mend stage had
nothing to do::

    eco electrical start: 9 pins over a transition or capacitance limit
    [INFO RSZ-0038] Inserted 9 buffers in 11 nets.
    eco design: 0 hold endpoints and 5 slew pins fail
    violations after each round: 22194 5056 4470 549 159 44 15 15 0
    [INFO FLW-0967] the routed repair's route left 0 markers

The last repair then read setup -6.3 ps at the slow corner and 3 pins over
the slew limit. Five Vt swaps met setup, and one driver swap took the slew
misses to one::

    eco start slow: setup WNS -6.3 ps TNS -6.3 ps, hold WNS 0.0 ps
    eco setup round 1: 5 cells swapped
    eco slew round 1: 1 drivers swapped, 1 slew pins fail
    figures eco: cells 39422 flops 8286 cell_area_um2 6158.9 ... wns_ns 0.011 tns_ns 0.00 hold_wns_ns 0.009
    [INFO FLW-0988] 6 cells swapped, every wire kept

Sign-off
--------

===========  ===============  ===============================================
check        bank-signoff-14  bank-signoff-15
===========  ===============  ===============================================
setup, SS    +10.2 ps         +14.3 ps
hold, FF     +8.8 ps          +8.7 ps
electrical   FAIL, 2 pins     FAIL, 1 pin (hold9875/A, 219.9 ps against 200)
grid         OPEN (tool)      OPEN (tool), the same 2,000 pins on each net
===========  ===============  ===============================================

::

    FAIL  electrical   11 of 13 items passed, 131 s
            fail slew/func/SS: 1 pins over; worst hold9875/A 0.2199 ns (at most 0.2)
            fail slew/shift/SS: 1 pins over; worst hold9875/A 0.2199 ns (at most 0.2)

The whole run took 58 minutes at ``-j 8`` beside the top's tree step and
global route, and wrote its figures to ``runs/signoff.csv``::

    PASS  coverage     3 of 3 items passed, 2653 s
    PASS  bench        15 of 15 items passed, 2666 s
    PASS  drc          3 of 3 items passed, 2701 s
    PASS  routing      6 of 6 items passed, 2718 s
    PASS  mutants      2 of 2 items passed, 3468 s
    SIGNOFF FAIL amo_bank (not signed off): 25 passed; failed: electrical; open: grid, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause of the last miss
----------------------

``hold9875`` is a hold buffer on the input net of ``fill_index[2]``. The port
sits on the south edge at (6.96, 0) um, next to the west column of register
files, and the buffer at (10.64, 11.61) um. The net is driven only by the
port, whose driver is the SDC's BUFx2, so neither the repair with buffers
nor a driver swap changes it, and its slew read 219.9 ps before the second
route and after it. A buffer at the port, or the hold buffer placed against
the port, before the detailed route would mend it. That change to the
global-route stage was not made here, because the bank's flow files are
inputs of the top's build that was running.

``runs/bank-signoff-15.png`` shows the routed bank's M4 wires.

Not run
-------

The production ECO on this base and the bank's own metrics (``make
metrics-bank``, the scan shift simulation) were not run before this record
was written.
