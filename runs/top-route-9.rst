top-route-9: the top's first detailed route on the spread floorplan
===================================================================

``make top-route`` at commit b19357a on top-grt-17's global-route database
(bank-route-16's views), with the route's new limit of 21 rounds
(``TOP_ROUTE_ROUNDS`` 20) at its pinned 12 threads. The CI rehearsal of commit
db40ffc ran beside it at nice 19.

Results
-------

The detailed route left no violation after six rounds, in 47 min 45 s (50 min
for the stage), with 24.2 GB at its peak::

    round  0       1      2      3    4   5
    left   37,948  7,139  5,818  255  13  0

    [INFO DRT-0267] cpu time = 08:19:09, elapsed time = 00:47:45, memory = 18480.52 (MB), peak = 24205.01 (MB)

The first pass's route on the congested floorplan left 50,491 violations
after its first round, which took 38 to 51 minutes (top-route-4, top-route-5),
and was cut there; this one's first round took 15 min 44 s. The spread
dispatch window, the 90 um spine and global route without overflow
(top-grt-17) are what changed since.

``runs/top-route-9.png`` shows the routed top's M4 wires.

Not done
--------

* The top's final step and GDS (``make top-gds``) were started after the
  route and are recorded with the session's figures if they ended.
* No sign-off of the top, flat timing, skew across the hierarchy, IR split or
  scan shift on this database has been run.
