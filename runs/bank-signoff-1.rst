bank-signoff-1 and -2: the bank's whole sign-off runs
=====================================================

``signoff run signoff/amo_bank.toml`` on the database, netlist, parasitics and
GDS of bank-route-7, every group, both modes (func, shift) and every corner.
bank-signoff-1 ran with the pending list as it stood before it and ended
SIGNOFF FAIL in 33 minutes; its misses were then written into
signoff/pending, each with its figure and cause, and bank-signoff-2 is the
same run again with ``--record`` and ``-j 4``, which wrote the figures into
runs/signoff.csv. Verdicts of bank-signoff-1::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  macros       11 of 11 items passed, 78 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 166 s
    FAIL  electrical   7 of 13 items passed, 167 s
    FAIL  slack        29 of 36 items passed, 172 s
    PASS  corners      11 of 11 items passed, 173 s
    FAIL  lvs          6 of 7 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 1034 s
    PASS  rtl          6 of 6 items passed, 1573 s
    FAIL  drc          3 of 7 items passed, 1578 s
    PASS  coverage     3 of 3 items passed, 1580 s
    PASS  bench        15 of 15 items passed, 1581 s
    FAIL  routing      4 of 24 items passed, 1727 s
    PASS  mutants      2 of 2 items passed, 1816 s
    PASS  exceptions   3 of 3 items passed, 1856 s
    FAIL  clocks       8 of 10 items passed, 1857 s
    PASS  constrained  19 of 19 items passed, 1857 s
    PASS  sdc          22 of 22 items passed, 1861 s
    PASS  power        3 of 3 items passed, 1900 s
    PASS  gatesim      24 of 24 items passed, 1932 s
    FAIL  ir           0 of 2 items passed, 1976 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL amo_bank (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The failing items of bank-signoff-1::

    routing   rules/Short/M4: 166 ...; shorts: 129 shorts ...
              (20 of 24 items fail, every one at the detours of bank-route-7)
    drc       rule/M4.AUX.3: 12 of 'M4 may not bend' at (71.53, 47.52) ...
              rule/M4.S.2: 8, rule/M5.S.2: 2, rule/V4.S.1-2-3: 4
              note: the deck ran on 36 of the die's 153 windows
    lvs       shorts: 24 shorts: VDD to VSS to _24609_ to _24635_, ...
              note: asap7 has no LVS deck: the GDS's metal and vias were traced
              to the cells' pins, and no device was extracted
    slack     setup/func/SS: -0.22237 ns, u_pipe.s2_forward$_DFF_P_/QN to
                u_pipe.write_data[28]$_DFF_P_/D; 1049 of 17308 endpoints miss
              hold/func/SS, TT, FF: -0.0078, -0.0153, -0.0181 ns on
                u_pending.g_entry[34].link[0] -> g_entry[33].link[0]/SI
              (the shift mode gives the same figures)
    electrical slew/func/SS: 829 pins over; worst place7683/A 0.4406 ns (at most 0.2)
    clocks    slew/func/TT: 139.03 ps (at most 60),
                u_pending.g_entry[11].link[2]$_SDFF_PN1_/CLK; 3 of 8286 pins over
    ir        drop/VDD: 1.0076 % (at most 1), drop/VSS: 1.0784 %
              note: static, with ideal supplies: VDD over its 30 pin shapes on M5
    record    runs/signoff.csv has no row for amo_bank

Passed: lock, design, bench (15 items), coverage, mutants, gatesim (the bench
on the synthesized and final netlists, 24 items), size, equiv, rtl, structure,
crossings, placement, macros, grid, power (54.8 mW), corners, parasitics, sdc,
constrained, exceptions. Not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt, levels, goals, faults. Figures from the report:
clock_skew_ns 0.098, clock_latency_ns 0.397, router_violations 365,
wire_length_um 310,976.

The routing, drc and lvs misses are the detours of bank-route-7 round the
register files' south ends; slack, electrical and clocks follow from the
missing repair after the bank's own global route and the clock nets' lost
double spacing. These are the first things for closure.

bank-signoff-2 ended::

    SIGNOFF OPEN amo_bank (not signed off): 20 passed; open: routing, ir, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

with the same figures as bank-signoff-1 in every failing item. It took 105
minutes with four cores beside the top's runs.
