top-place-1: first placement of the top level
=============================================

Global placement (timing and routability driven, density 0.55), port
buffering, ``repair_design`` and detailed placement of top-synth-1 on the
top-floorplan-1 floorplan, with 4 threads and the temporary bank abstract. No
setup repair ran after placement. The routability loop ended without reaching
its target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO RSZ-0037] Found 2474 long wires.
    [INFO RSZ-0038] Inserted 8496 buffers in 3972 nets.

At the slow corner, ``func`` mode, ideal clocks::

    wns max -252.58
    tns max -12363.98

Failing endpoints by source and destination unit, worst first::

    cpl_ready -> u_completion_queue      93 endpoints  worst -252.6
    bank -> u_dispatch                   25 endpoints  worst -212.7  u_bank3/credit_return -> u_dispatch.window_count[1]
    cpl_ready -> u_tracker                4 endpoints  worst -162.4
    u_core_reset -> bank                  2 endpoints  worst  -25.3  reset synchronizer -> u_bank3/ctrl_rst_n
    u_ingress -> in_ready                 1 endpoint   worst  -25.2

``cpl_ready`` arrives at 400 ps and crosses six buffers (272 ps) before it
reaches the completion logic, then thirteen gates (NOR2, AO21, two buffers,
a chain of seven OA211 and OA21, AO21, NAND2, OA21; 458 ps) into the
``cpl_id`` registers. The placer put the completion queue and the tracker
near x = 265 um, on the dispatch side, 410 um from the completion pins on the
east edge. The fix for the next run holds the flops of both units in a region
at the east end of the spine (``completion`` in ``floorplan.tcl``), as the plan
places them, and adds setup repair after detailed placement (``repair.tcl``).
That still leaves the thirteen gates after ``cpl_ready``, which the RTL should
cut to a register enable or a final select.

The credit path is the plan's four-cycle credit loop. ``credit_return`` leaves
``u_bank3`` at 389 ps (the abstract's clock-to-output with derate), crosses
three buffers to the dispatch at the west end (176 ps) and passes fourteen
gates of the grant and window logic (590 ps) into ``window_count``. Even with
no wire, 389 plus 590 ps is over the 943 ps available, so the floorplan can't
close it. The RTL has to take the arriving credit into the grant as a late
select, keep ``window_count`` off it, or register the credit in the top and
raise ``QUEUE_DEPTH`` by one.

The reset synchronizer's output drives every core-domain register and the
eight ``ctrl_rst_n`` pins from one flop. The ``in_ready`` path (ready
register to the west pin, 650 ps output budget) was not read in detail.

Placed, the top has 51,390 cells (8,586 flops) and 7,554.3 um2 of cell area
with scan flops, port buffers and repair buffers, against 5,428.7 um2 at
synthesis. With 114.2 um2 of taps that fills 16.7% of the 45,964 um2 of spine
rows, and 70% of the core with the banks. Not checked: global routing, hold, the fast corner, the
shift mode, and anything inside the banks.
