top-place-11: the dispatch window spread by a partial blockage
==============================================================

A trial of the top's floorplan on the bank's placed views of bank-route-12
(build folder of its own, 4 threads, the flow of commit ba077ec with the
change below, which is commit 1383ad2), taken through placement, the tree
step and global route. Global route left no overflow, so the change is now
part of the top's flow. The repair that follows global route failed, as
described below.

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

Global route (``flow/lyttelton_amo/global_route.tcl``, 4 threads) routed
77,618 nets in 14 minutes 38 seconds with no overflow on any layer, where
top-route-8 had left 274 gcells over at a density of 0.55::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1801988        796499           44.20%             0 /  0 /  0
    M3             2302810        719503           31.24%             0 /  0 /  0
    M4             1748331        733791           41.97%             0 /  0 /  0
    Total         12352235       3168139           25.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1981924 um
    worst slack max -1451.91
    worst slack min -2290.66

The repairs on global-route parasitics then took 2,305 s (slew and
capacitance) and 1,049 s (setup, which gained 30 ps at the worst endpoint,
u_bank3/ctrl_rst_n). The hold repair stopped with ``RSZ-0060`` after 4,056
buffers at the 5% cap, with hold still at -2,290.6 ps on
u_bank5/fill_data[40] and 10,092 endpoints failing at the start, so the
stage failed and wrote no database.

Not checked
-----------

* Every stage from the tree on read the placed bank's views in place of the
  routed bank's. Those views carry no clock tree, so the setup of -1.45 ns at
  the banks' reset pins and the hold of -2.29 ns at their fill_data pins say
  little of the routed top. They were not traced.
* Detailed route was not run, so the routing, drc and lvs classes of the
  top are not judged.
