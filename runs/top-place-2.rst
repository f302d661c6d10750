top-place-2: completion logic held at the east end
==================================================

The flops of ``u_tracker`` and ``u_completion_queue`` were put in an inclusive
region over the east 120 um of the spine, and a setup repair was added after
detailed placement. The top was synthesised again at 078536b (``QUEUE_DEPTH``
4): 39,022 cells, 8,586 flops, 5,587.9 um2 of own cell area. Same temporary
bank abstract, 4 threads.

The flow's detailed placement then failed::

    Total Placement Failures:        352
    [INFO DPL-0034] Detailed placement failed on the following 352 instances:
    [INFO DPL-0035]  u_regs.arready_q$_SDFF_PN1_

The detailed placer takes a region as a fence for every cell outside its
group, so the register block and the register reset synchronizer, which the
global placer had put inside it, found no site. ``legalize.tcl`` now removes
the region before detailed placement (``PRE_DETAIL_PLACE_TCL``), so the region
only steers global placement. Detailed placement then passed on the saved
global placement. The setup repair that followed stalled on the credit path
and was stopped after 720 passes::

       0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -307.986 | -55484.5 | -9320.8 | 120 | u_dispatch.last_dispatched\[1\]$_SDFF_PN0_/D
     720* | 26 | 64 | 27 | 0 | 2 | +0.0% | -198.381 | -55485.2 | -6870.3 | 120 | u_dispatch.last_dispatched\[0\]$_SDFF_PN0_/D

The figures below are from the legal placement before that repair, written
to the scratch folder in a session of its own (legalize.tcl, then
``detailed_placement``)::

    figures place2: cells 53919 flops 8586 cell_area_um2 8039.8 macro_area_um2 102400.0 utilization_pct 70.8 wns_ns -0.317 tns_ns -10.50 hold_wns_ns 0.015

====================================  ==============  ==============
figure                                top-place-1     top-place-2
====================================  ==============  ==============
cells, top's own                      51,390          53,919
flip-flops                            8,586           8,586
cell area (um2)                       7,554.3         8,039.8
spine rows filled (cells and taps)    16.7%           17.7%
core filled, banks included           70%             70.8%
WNS, slow corner (ps)                 -252.6          -316.9
TNS, slow corner (ns)                 -12.36          -10.50
worst cpl_ready path (ps)             -252.6          -59.8
====================================  ==============  ==============

Failing endpoints, worst first::

    bank -> u_dispatch                 25 endpoints  worst -316.9  u_bank3/credit_return -> u_dispatch.last_dispatched[1]
    u_ingress -> in_ready               1 endpoint   worst -159.5
    u_ingress -> u_tracker             16 endpoints  worst -134.5  u_ingress.flit_valid -> u_tracker.last_arrived[1]
    u_dispatch -> u_dispatch           61 endpoints  worst  -61.4  u_dispatch.head[0] -> u_dispatch.dispatch_operand[253]
    cpl_ready -> u_completion_queue    16 endpoints  worst  -59.8
    u_mem_arbiter -> u_mem_arbiter      3 endpoints  worst  -49.1
    u_ingress -> u_dispatch             9 endpoints  worst  -32.7
    u_tracker -> u_dispatch            13 endpoints  worst  -30.3
    u_core_reset -> bank                3 endpoints  worst  -22.7

The region cut the ``cpl_ready`` miss from 253 to 60 ps, but the tracker has
one-cycle paths from the ingress and the dispatch at the west end, and those
now cross the die: ``flit_valid`` to ``last_arrived`` misses by 135 ps, and the
credit path, which ends in ``last_dispatched`` of the tracker's interface, by
317 ps. The ``in_ready`` output lost 160 ps because its logic was drawn east
with the tracker. The next run should hold only the completion queue at the
east end. The credit path and the one-cycle paths between the ingress,
dispatch and tracker need RTL changes (a register on each crossing, or the
credit taken late into the grant), so the -50 ps goal was not reached.

The early sign-off run on this database, with the bank's Liberty pointed at the
temporary abstract (``-D bank_views=...``), passed lock, placement (taps),
exceptions, constrained and sdc. Not checked: global routing, hold after the
tree, the fast corner, the shift mode, and anything inside the banks.
