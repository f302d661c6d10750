top-place-17: the top's pin order made repeatable
=================================================

The top's floorplan and placement did not repeat. Two runs of ``make
top-place`` at the same commit (6d514e6), the same synthesis (37,757 cells,
the same database hash) and the same 4 threads gave different placements:

=================  ============  ============  ============
figure             top-place-16  first run     second run
=================  ============  ============  ============
cells              64,205        64,994        64,093
cell area          9,165.8 um2   9,273.8 um2   9,142.4 um2
setup (ideal)      -0.0 ps       -51 ps        -6 ps
hold (ideal)       -63 ps        -70 ps        -71 ps
=================  ============  ============  ============

Cause
-----

The floorplan databases of the two runs were written out as DEF and
compared. They differ only in the positions of the AXI register port's
pins on the east edge, which moved by up to four pin slots. The east pin
group took its AXI ports from ``lsort [get_ports axi_*]``, which sorts the
timer's port handles rather than the port names. Those handles are made
anew in each run, so the order within the group, and from there the whole
placement, changed from run to run.

Fix
---

``flow/lyttelton_amo/floorplan.tcl`` now sorts the AXI ports by name (in
dictionary order, so that each bus keeps its bit order). Two runs of
``make top-place`` after the fix, one in the build folder and one in a
scratch folder, wrote databases with the same hash at every step, from the
floorplan (``fc0dae8d``) to detailed placement (``716af3e1``)::

    figures place: cells 54680 flops 8718 cell_area_um2 7863.2 macro_area_um2 108733.0 utilization_pct 68.9 wns_ns 0.000 tns_ns 0.00 hold_wns_ns -0.068

The new order also changed the placement itself. Timing-driven global
placement stopped on a divergence and went back to its snapshot at
iteration 312, at an overflow of 0.184 where the earlier runs reached the
target. Placement's repair then found 764 slew violations (5,421 in the
first run) and inserted 1,880 buffers (12,285), so the top has about 10,000
fewer cells. Detailed placement moved cells 4.4 um on average (2.3 um in
the second run before the fix), 106.6 um at most::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  312 overflow: 0.184 HPWL: 1599617270

``runs/top-place-17.png`` shows the placement density after the fix.

Not checked
-----------

Whether the clustered placement routes as well as the earlier ones is
judged at the tree step and global route, which follow on the bank's final
views. The bank's placement repeated without this change (bank-route-19),
and no other sort of object handles was found in the flow scripts.
