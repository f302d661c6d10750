top-place-3: the top on views of the placed bank, stopped in global placement
===========================================================================

The first top run on real bank views: the LEF and one Liberty per corner were
written from bank-place-6 (legal placement, estimated parasitics, ideal
clock), and the top RTL carried the late-input fixes of commit aaa3a5b. The
die follows the bank's LEF and came out 692.928 x 238.140 um::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 692.928 238.140 ) um
    Design area 114279 um^2 70% utilization.

Global placement ran with the routability loop on, as in top-place-1 and -2.
The first estimate gave 3.42% overflowed tiles, and each later round of the
loop inflated cells, found the overflow near 0.65% and reverted to its
snapshot::

    [INFO GPL-0041] Total routing overflow: 7705.2472
    [INFO GPL-0042] Number of overflowed tiles: 17340 (3.42%)
    ...
    [INFO GPL-0040] Routability iteration: 25
    [INFO GPL-0041] Total routing overflow: 232.2360
    [INFO GPL-0042] Number of overflowed tiles: 3251 (0.64%)

The run was stopped there, after about 30 minutes, since it was not
converging. The spine's cells fill about 17% of its rows, so inflating them
cannot move the overflow, which comes from the buses along the spine. The
next run (top-place-4) places without the routability loop and leaves
congestion to be judged at global route. No timing figure was taken from
this run.
