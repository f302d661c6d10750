bank-place-6: placement of the bank with the registered tag copy
================================================================

The bank RTL of commit 666779c compares S0 against four registered copies of
the lookup set's tags and picks the replay line through a tree. The flow files
are those of commit 43445a3 (``make bank-views-place``, 8 threads).

Setup repair after placement, both corners loaded::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -130.841 |     -449.5 |   -17235.0 |    204 | u_tags.g_way\[0\].copy\[22\]$_DFF_P_/D
    final |       1 |    2222 |       22 |     68 |    27 |    +0.4% |  -10.204 |      -10.2 |     -235.1 |     48 | u_tags.g_way\[0\].copy\[5\]$_DFF_P_/D

At the slow corner alone, ``func`` mode, ideal clocks::

    figures place: cells 32915 flops 8286 cell_area_um2 5335.5 macro_area_um2 1357.7 utilization_pct 52.0 wns_ns -0.012 tns_ns -0.30 hold_wns_ns 0.002

===========================  ================  ================
figure                       bank-place-5      bank-place-6
===========================  ================  ================
cells (placed)               32,702            32,915
flip-flops                   8,301             8,286
cell area (um2)              5,302.4           5,335.5
utilization                  51.7%             52.0%
WNS, slow corner (ps)        -4.5              -12
TNS, slow corner (ns)        -0.01             -0.30
worst register path before
repair (ps)                  -115              -31.7
===========================  ================  ================

The register-to-register paths behind S0 are now short, and what remains is
the ``elem_set`` port, which arrives at its 450 ps budget and must select one
set of the tag array for an element that lands in an empty queue. Placed
timing is within the -50 ps goal, with ideal clocks. The views of this
placement (LEF and one Liberty per corner, estimated parasitics, ideal clock)
are the ones the top was placed with in top-place-3.
