bank-place-4: placement after the first tag-path changes
========================================================

The bank RTL was changed while bank-place-3 ran (uncommitted edits to the
issue, queue, tags and pending units), so the flow rebuilt from synthesis.
Synthesis gave 31,474 cells and 8,301 flops at ``QUEUE_DEPTH`` 4. The scan
chains now end in a buffer of their own at each scan output, and the tie
cells and port buffers that the RTL's constant outputs left behind are
removed. The floorplan check on the globally placed database::

    FLOORPLAN PASS: utilization 51.7%
    FLOORPLAN PASS: 8301 scan flops on 8 chains
    FLOORPLAN: all targets met

Setup repair after placement went from -114 ps to -9 ps with both corners
loaded::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -113.958 |     -310.8 |   -19135.3 |    219 | ...
    final |       2 |    2249 |       21 |     14 |    14 |    +0.3% |   -9.131 |       -9.1 |     -238.8 |     60 | ...

At the slow corner alone, ``func`` mode, after legalization::

    figures place_r4: cells 33159 flops 8301 cell_area_um2 5319.6 macro_area_um2 1357.7 utilization_pct 51.9 wns_ns -0.011 tns_ns -0.31 hold_wns_ns 0.014

===========================  ================  ================
figure                       bank-place-3      bank-place-4
===========================  ================  ================
cells (placed)               35,149            33,159
flip-flops                   8,082             8,301
cell area (um2)              5,410.9           5,319.6
utilization                  52.6%             51.9%
WNS, slow corner (ps)        -8                -11
TNS, slow corner (ns)        -0.04             -0.31
===========================  ================  ================

Every one of the 40 worst endpoints is in the tags (``u_tags.g_way[*].copy``,
``way_dirty``, ``way_busy``), and every path starts at the input port
``elem_set[0]``. The port delay is 450 ps, and the set index then goes through
an OA21, a NAND and an AOI (145 ps), three buffers to 77 loads (107 ps) and
five gates of the way select (242 ps) into the way copy registers. The plan
registers the element ports on both sides of the boundary, so this path
spends in the bank the half cycle that belongs to the top. The RTL has to
register ``elem_set`` before the way select, or move the way copy one cycle
later.
