top-grt-18: the top's global route on top-place-17, stopped
===========================================================

``make top-gds`` at commit 1b8dd6d, from top-cts-6 (the changed RTL on
bank-signoff-15's views), at the flow's pinned 8 threads for global route.

Results
-------

Global route needed 17 of its 30 extra rounds to remove overflow and took
32 min 32 s; on the same floorplan top-grt-17 had none to remove. Before any
repair, on global-route parasitics::

    [INFO GRT-0303] Global routing runtime = 00:32:32
    worst slack max -229.26
    worst slack min -160.01
    tns max -30954.27

against -89 ps and -16 ps at the same point of top-grt-17. The slew repair
then went through about 1,000 nets in 4 to 10 minutes, with about 32,000
left after 45 minutes.

Reading
-------

top-place-17's global placement stopped on a divergence and went back to its
snapshot at overflow 0.184 (``GPL-0998``); its detailed placement moved cells
4.4 um on average and 106.6 um at most. The cells that legalization spread
from the clusters of that snapshot are what global route had to detour round,
and the detours are what the timing lost. The placement on the bank with its
pins between the macro columns converged (bank-pins-1, top-place-18).

Not done
--------

The run was stopped during the slew repair, once the bank's pin plan had
changed: the top is to be laid out again on the new bank, so no later stage
of this one was run.
