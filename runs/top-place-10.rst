top-place-10: the dispatch window spread by a partial blockage (trial, not landed)
=================================================================================

A trial of the top's floorplan on the bank's placed views of bank-route-12
(build folder of its own, 4 threads, the flow of commit ba077ec with the
change below), taken through placement and the tree step. Its global route
was stopped while it ran, so the idea is not yet judged at global route, and
the change was not landed. It is described here so that it can be
built again.

Cause and fix
-------------

Left free, the placer packs u_dispatch's window and selection logic, about
half of the top's cell area, into one block at the full density, and the
horizontal layers overflow around it (top-grt-probe-1). The trial put a
partial blockage over the spine from 40 um off the west edge to 110 um east
of the middle of the second bank column, which leaves global placement 65% of
the sites there (``odb::dbBlockage_create`` with ``setMaxDensity 65``), and
removed it before detailed placement. u_dispatch's cells then take about 26%
of the site area in each 10 um band from x = 120 to 190 um, where the bands
hold 30 to 39% in all. Two other forms failed in global
placement: a fence of the window's own diverged (``GPL-0307``) while the
window was still spreading, and a blockage of 60% from 20 um off the edge
withheld more sites than the completion region could spare (``GPL-0305``).

Results
-------

The window's cells counted as the fan-in of u_dispatch's registers::

    census: u_dispatch cells 20676, area 3254.0 um2
    census: x 130-140 cells  1883 (2.15/um2, area 30%) u_dispatch  1577 (area 26%)
    census: x 170-180 cells  2228 (2.54/um2, area 38%) u_dispatch  1501 (area 26%)
    figures place: cells 63877 flops 8718 cell_area_um2 9157.8 macro_area_um2 108733.0 utilization_pct 69.7 wns_ns -0.004 tns_ns -0.00 hold_wns_ns -0.129
    figures cts: cells 74518 flops 8718 cell_area_um2 10273.9 macro_area_um2 108733.0 utilization_pct 70.3 wns_ns -1.460 tns_ns -326.55 hold_wns_ns -2.238

Not checked
-----------

* Global route did not finish, so the overflow with the spread window is not
  known.
* The tree step read the placed bank's views in place of the routed bank's,
  so its setup of -1.46 ns and hold of -2.24 ns say little of the routed
  top; they were not traced.
