bank-route-7: the bank routed as it stands, to GDS
==================================================

The tree of bank-cts-3 and the global route of bank-route-6 (flow/amo_bank/
global_route.tcl, congestion let through), then the stock detailed route capped
with -droute_end_iter 8 (BANK_DRT_ITERATIONS in the Makefile), which runs nine rounds, 0 to 8, the stock fill and
finish steps, the bank's views one corner a session, and the GDS (make
bank-gds), at 8 threads on commits 2d0f846 and 90d1368 (GDS). The run repeated bank-route-6
exactly as far as that one went: the same 19,200 violations after the first
round and 4,223 after the second. Global route gave the same overflow (1,046
cells: M2 219, M3 75, M4 727, M5 25). Detailed route took 83 minutes::

    round     0       1      2     3     4     5     6     7     8
    left  19,200  4,223  3,416   830   431   381   340   338   335

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The 335 markers left (5_route_drc.rpt): 202 shorts, 49 end-of-line keep-outs,
48 metal spacing, 19 end-of-line spacing, 14 cut spacing and 3 cut shorts;
203 on M4, 61 on M3, 44 on M2, 10 on M5 and 17 on vias. By 20 um squares, 117
lie at x 60 to 80, y 40 to 60 and 169 at x 100 to 120, y 40 to 80: the south
ends of g_data[1] and g_data[3] and the pin edge of g_data[3], as in
bank-route-6. The database, netlist, parasitics and GDS were written with them
in place; the sign-off run bank-signoff-1 reads them.

The cause is the floorplan (runs/bank-route-1.rst); the one trial of a fix,
bank-fp-1, made the overflow worse and was rejected.
