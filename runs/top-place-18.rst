top-place-18: the top placed on the placed bank's views with a zero clock tree
==============================================================================

Cause
-----

``make top-place`` on the views of bank-pins-1's placed bank (scratch
worktree at commit f844a16, 4 threads as pinned) began its setup repair at
-280.6 ps over 1,258 endpoints, every one a bank input from the crossbar
registers, and stayed at -203.6 ps after 1,950 rounds. The worst path, read
with ``report_checks`` on the resized placement::

    u_crossbar.elem_set[13]$_DFF_P_/QN ... place48986/Y   142.3
    u_bank3/elem_set[1] (amo_bank)                          165.7   data arrival time
    clock core_clk (rise edge)                  1000.0
    clock uncertainty                            -30.0
    macro clock tree delay                      -547.8
    library setup time                          -526.7   -104.4   data required time
    slack (VIOLATED)                                      -270.1

The placed bank's views take the clock as ideal, and their setup and output
arcs are measured from an ideal clock, but ``write_timing_model`` finds the
clock-tree paths by following the clock through its wires: on the placed
bank, one net to all 8,286 registers, its slow view read 547.8 ps at least
and 3,670.1 ps at most (bank-route-19's placed views: 112.8 and 3,951.4 ps).
Setting the clock's network latency to 0 or marking it an ideal network before
the model is written changed neither figure (two trials on the same
database). The top took the least of them off every bank input's required
time, so that the top's placement was timed against budgets that no tree
would give. How the greatest enters the top's hold checks was not traced;
top-place-17, on views with 112.8 and 3,951.4 ps, read hold -68 ps with ideal
clocks.

Change
------

``flow/amo_bank/views.tcl`` sets the placed bank's clock-tree paths to zero
after writing each view, and stops if it does not find exactly the minimum
and the maximum group (checked on the slow view of bank-pins-1: the four
values read 0; the same lines on a copy with one group renamed stop with
``FLW-0939 1 clock-tree path groups ... expected 2``). The routed bank's
views, which the top's tree and everything after it read, are unchanged.

Probe
-----

The top placed again on the changed views of the same bank (same worktree)::

    [INFO FLW-0938] clock-tree paths of the placed bank's slow view set to zero
    [INFO GPL-1001] Global placement finished at iteration 362
    repair_timing ... first round:  -105.738 ps over 175 endpoints (u_dispatch.dispatch_tag[180])
    final | ... |    0.310 | ... | u_dispatch.dispatch_set[13]$_DFF_P_/D   (157 s)
    figures place: cells 65809 flops 8718 cell_area_um2 9409.4 macro_area_um2 108733.0 utilization_pct 69.8 wns_ns -0.002 tns_ns -0.01 hold_wns_ns -0.004

Global placement converged without a divergence, the setup repair's failing
endpoints are the top's own, and the placement ends at -2 ps of setup and
-4 ps of hold with ideal clocks (top-place-17: 0 ps and -68 ps, 54,680 cells
after its divergence). Detailed placement moved cells 2.5 um on average and
101.6 um at most. ``runs/top-place-18.png`` shows the placement density:
the dispatch window's spread block in the west half of the spine and the
completion logic held at its east end.

Not done
--------

The tree step and later stages need the routed bank's views, which the
bank's build on the new pin plan had not written at the time of this record.
