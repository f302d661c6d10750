bank-fp-1: the last register file turned to face east (rejected)
=================================================================

A trial of the fix that bank-route-6 pointed to, on the bank's own flow at 4
threads in a separate build folder, from floorplan to global route. Changes
to the floorplan of bank-place-6, all in flow/amo_bank/floorplan.tcl:

- g_data[3] turned from R0 to MY, so that its pins face the pocket between
  the row of macros and the core's east edge;
- a half-density keep-out 12.96 um wide east of it, as over the other pin
  channels;
- a half-density band 1.62 um tall under the whole row of macros, where the
  detours round the macros' south ends run.

Cells by region after global placement (3_3_place_gp.odb), against the
floorplan of bank-place-6::

    region                          bank-place-6   bank-fp-1
    east pocket, above the row             2,576       4,361   (545 of u_tags)
    west pocket, above the row             2,524       2,867
    channel g_data[0] | g_data[1]            302         208
    channel g_data[2] | g_data[3]            254         197
    band under the row                       828         561

Figures at each stage, slow corner::

    stage           bank-place-6 / -cts-3 / -route-6     bank-fp-1
    placement       WNS -12 ps, TNS -0.30 ns, 52.0%      WNS -55 ps, TNS -5.73 ns, 52.3%
    clock tree      WNS -47 ps, TNS -1.63 ns,            WNS -71 ps, TNS -31.84 ns,
                    5,491 hold buffers, 59.6%            7,877 hold buffers, 60.1%
    global route    overflow 1,046 (M2 219, M3 75,       overflow 3,582 (M2 1,755, M3 165,
                    M4 727, M5 25), usage 40%            M4 1,596, M5 66), usage 49.7%
                    WNS -168 ps                          WNS -327 ps, hold -58 ps

Turning the macro drew the tag logic and much else into the east pocket, far
from the pins on the south edge: the wiring demand rose by a quarter and the
overflow more than tripled. The trial was stopped at global route and the
floorplan of bank-place-6 kept for the first full pass. The logic that reads
a register file wants to sit both at its pins and near the south edge; a
floorplan that keeps the pocket for logic that reads only the macro, or that
moves the row of macros toward the pins, is left for closure.

The trial's change to flow/amo_bank/floorplan.tcl (and the orientation list in
tests/check_floorplan.tcl to match)::

    diff --git a/flow/amo_bank/floorplan.tcl b/flow/amo_bank/floorplan.tcl
    index 2be5282..4e44d7e 100644
    --- a/flow/amo_bank/floorplan.tcl
    +++ b/flow/amo_bank/floorplan.tcl
    @@ -9,8 +9,10 @@ set core_middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
     set site 0.054
     
     # macros along the north edge
    -# data macros in two pairs whose pin edges face a common channel, backs together in the middle;
    -# the operand macro to the west faces the back of the first pair across its own channel
    +# data macros: the first pair's pin edges face a common channel, the third faces the back of the
    +# fourth across its own channel, and the fourth faces east, into the pocket between the row and the
    +# core's east edge, where the placer puts much of the logic that reads it (bank-route-6); the operand
    +# macro to the west faces the back of the first pair across its own channel
     set data_macros {}
     set operand_macros {}
     foreach inst [$block getInsts] {
    @@ -37,7 +39,7 @@ set columns [list \
       [lindex $data_macros 0] $data_left MY \
       [lindex $data_macros 1] [expr {$data_left + $macro_width + $pair_channel}] R0 \
       [lindex $data_macros 2] [expr {$data_left + $pair_width + $back_gap}] MY \
    -  [lindex $data_macros 3] [expr {$data_left + 2 * $pair_width + $back_gap - $macro_width}] R0]
    +  [lindex $data_macros 3] [expr {$data_left + 2 * $pair_width + $back_gap - $macro_width}] MY]
     foreach {inst x orientation} $columns {
       set x [expr {$core_left + round(($x - $core_left) / $site) * $site}]
       set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    @@ -58,6 +60,18 @@ foreach {left right} [list \
         [$right_box xMin] [$core yMax]]
       $blockage setMaxDensity 50
     }
    +# the fourth data macro's pin channel, on its east side
    +set last_box [[lindex $data_macros 3] getBBox]
    +set blockage [odb::dbBlockage_create $block [$last_box xMax] [$last_box yMin] \
    +  [expr {[$last_box xMax] + round($pair_channel * $dbu)}] [$core yMax]]
    +$blockage setMaxDensity 50
    +# a band under the row of macros at half density, where the nets that round the macros' south ends
    +# run (the detailed-route markers of bank-route-6 sat there)
    +set row_left [[lindex $operand_macros 0] getBBox]
    +set band [expr {round(6 * 0.27 * $dbu)}]
    +set blockage [odb::dbBlockage_create $block [$row_left xMin] [expr {[$last_box yMin] - $band}] \
    +  [$last_box xMax] [$last_box yMin]]
    +$blockage setMaxDensity 50
     
     # pins on the south edge, on M5, in the order that the spine carries them
     set groups {
