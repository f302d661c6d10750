top-route-1 to -4: the top's route on the tree of top-cts-4
===========================================================

top-route-1, the stock global route (stopped)
---------------------------------------------

The stock step (pin access, then global route with thirty extra rounds and no
congestion let through) was still removing overflow after five of its extra
rounds, eight minutes in, at 25 to 33% usage on every layer. Its later
incremental routes stop on any overflow left (as the bank's did,
bank-route-5), so it was stopped for a step of the top's own,
flow/lyttelton_amo/global_route.tcl, which runs five rounds and lets
congestion through, as the bank's does.

top-route-2, the clock nets' double spacing (stopped)
-----------------------------------------------------

The router could not clear the overflow in five rounds and then dropped the
double spacing of one clock net and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
      clknet_0_u_mem_arbiter.g_slot\[7\].slot_clock

as it did in the bank (bank-route-2). It was stopped after three restarts; the
step now takes the non-default rule off all 89 clock nets first.

top-route-3, global route, and the first round of detailed route
----------------------------------------------------------------

Global route with congestion let through::

    Layer   Resource    Demand   Usage   Overflow
    M2       1633620    838203  51.31%         84
    M3       2082868    673903  32.35%          1
    M4       1588334    821736  51.74%         94
    M5       1547584    446306  28.84%          0
    M6       1886633    447922  23.74%        100
    M7       2870776    198851   6.93%          0
    worst slack max -249.91   worst slack min -388.50   tns max -95262.20 (ps)

Detailed route then took 12 minutes to prepare and ran its first round at
about 5 minutes for each tenth of the die, 8,265 violations at a tenth and
11,768 at a fifth. At that pace the capped sixteen rounds would take far
longer than a session, so it was stopped, and the route stage was split into
a global-route stage and a detailed-route stage that takes one round for the
first full pass (TOP_ROUTE_ROUNDS in flow/lyttelton_amo/top.mk). The split
stage's stamp for global route was written from the stage's own hash, for the
5_1_grt.odb that top-route-3 had written with the same command and inputs
(commit d3075e1), so that global route was not run again.

top-route-4, one round of detailed route
----------------------------------------

The same detailed route with -droute_end_iter 1 (TOP_ROUTE_ROUNDS), on the
global route of top-route-3, 8 threads. The router's end iteration counts from
0, so this runs two rounds. The first took 51 minutes after 12 minutes of
preparation, at a peak of 21.9 GB::

    [INFO DRT-0199]   Number of violations = 50491.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0    772      0    518      0      0
    EOL               2869      0   1244      0    698      0     95     10
    Metal Spacing     1600      0   1677      0    766      0     77     48
    Short             6214    343   1788     29   1363     37    135    164
    eolKeepOut       12978      0   4060      0   3643      0    474     96
    Total wire length = 1980526 um.

Most violations are on M2, the layer with the most demand at global route
(51%). The second round could not end before this session's hand-off and was
stopped, so the top has no routed database, no GDS and no sign-off run yet.
The detailed route needs fewer violations to start from (M2's global-route
adjustment, the spine's density, and the clock tree's 6,920 hold buffers,
which the tree's gated branches cause) before it can finish in a session.
