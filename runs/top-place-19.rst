top-place-19: the top placed on bank-route-20's abstract
========================================================

``make top-place`` at commit acc8e66 in the project's build folder, at its
pinned 4 threads: the top's floorplan ran again on bank-route-20's routed
abstract (the bank's pins between its macro columns) and the placement on
the placed bank's views with their zero clock tree (top-place-18's change).
Synthesis was unchanged.

Results
-------

::

    [INFO GPL-1001] Global placement finished at iteration 376
    repair_timing first round:   -91.6 ps over 6 endpoints (in_ready)
    final | ... |  -20.028 | ... |      1 | in_ready
    figures place: cells 63659 flops 8718 cell_area_um2 9110.8 macro_area_um2 108733.0 utilization_pct 69.6 wns_ns -0.023 tns_ns -0.03 hold_wns_ns -0.004

Global placement converged without a divergence. The setup repair left one
endpoint, the output port ``in_ready``, at -20 ps with ideal clocks; hold
reads -4 ps before the tree. Detailed placement moved cells 2.2 um on
average and 102.2 um at most. ``runs/top-place-19.png`` shows the placement
density.

Not done
--------

The tree step and every later stage of the top on this placement; the
``in_ready`` path was not traced.
