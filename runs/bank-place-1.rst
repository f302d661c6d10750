bank-place-1: legalization against the channel keep-outs
=========================================================

The first placement of the real RTL (``QUEUE_DEPTH`` 8, core 164.70 x 82.35 um)
passed global placement and repair, then stopped in detailed placement::

    total displacement      26970.4 u
    [WARNING DPL-0004] Placed in rows check failed (708).
     PHY_EDGE_ROW_304_2_Left_740
     PHY_EDGE_ROW_304_2_Right_634
     ...
    [ERROR DPL-0033] detailed placement checks failed.

All 708 cells were the end caps of the rows in the three macro channels. The
channels carry partial blockages (50% density) so that global placement leaves
room for the macro pins. The detailed placer takes every blockage as hard, so
the end caps under them counted as outside the rows, and the cells that global
placement had put in the channels were pushed out (26,970 um of displacement).

The fix removes the partial blockages just before detailed placement
(``flow/amo_bank/legalize.tcl``, the ``PRE_DETAIL_PLACE_TCL`` hook). Global
placement still sees them, and the floorplan check reads them on the globally
placed database.

==========================  =================  =================
figure                      bank-place-1       bank-place-2
==========================  =================  =================
DPL check                   708 failures       clean
total displacement          26,970 um          7,996 um
largest displacement        not reached        4.4 um
==========================  =================  =================
