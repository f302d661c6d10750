bank-ci-checks: the placement checks on bad inputs
==================================================

``flow/ci_bank_place.sh`` runs the bank through global placement and then
reads the placed database in three sessions (the flow's mode with scan free,
and the ``func`` and ``shift`` modes), followed by ``tests/check_floorplan.tcl``.
Each check was run once on the good database of bank-place-2 and once on a bad
input. The bad inputs are in ``tests/cases/``. With ``CHECK_ODB`` set, the
script checks that database instead of building one.

On the good database every check passed::

    CHECK: constraints, macros and supplies clean
    FLOORPLAN PASS: utilization 51.4%
    FLOORPLAN PASS: fakeregfile_128x64 orientations {MY R0 MY R0}
    FLOORPLAN PASS: 8597 scan flops on 8 chains
    FLOORPLAN PASS: routing layers M2 to M5
    FLOORPLAN: all targets met

A misspelled port (``func_misspelled_port.sdc``, ``credit_retrun``)::

    [WARNING STA-0366] port 'credit_retrun' not found.
    CHECK FAIL: check_setup in mode func: Warning: There is 1 unconstrained endpoint.
    CHECK FAIL: mode func names objects that do not exist in .../func_misspelled_port.sdc

No output delay on the writeback beats (``func_unconstrained_writeback.sdc``)::

    CHECK FAIL: check_setup in mode func: Warning: There are 256 unconstrained endpoints.

A database with one data macro moved by 1 nm, a second moved onto a third,
a fourth turned to ``MX`` and one macro supply pin disconnected
(``break_macros.tcl``)::

    CHECK FAIL: macro g_data\[0\].u_data.u_macro at x 52651 is off the site grid
    CHECK FAIL: macros g_data\[1\].u_data.u_macro and g_data\[2\].u_data.u_macro overlap
    CHECK FAIL: supply pin g_data\[1\].u_data.u_macro/VDD is not on a POWER net
    FLOORPLAN FAIL: fakeregfile_128x64 orientations west to east are {MY R0 MY MX}, planned {MY R0 MY R0}
    FLOORPLAN FAIL: g_data\[3\].u_data.u_macro is not flush with the north edge of the core
    FLOORPLAN FAIL: row ROW_54 runs inside the halo of g_data\[3\].u_data.u_macro

A configuration that lets signals reach M6 (``config_wrong_layer.mk``)::

    FLOORPLAN FAIL: MAX_ROUTING_LAYER is M6, planned M5

In the ``shift`` mode the check lists about 11,000 unconstrained endpoints and
does not fail on them. The scan enable disables every D check, and OpenSTA
passes no clock through a clock gate whose SE is held at 1, so the registers
behind the 338 gates are unclocked there. Sign-off times that mode itself.
The unmatched-name check applies to all three modes.

A second database misses each remaining floorplan and scan target once
(``break_floorplan.tcl``: 4,000 extra buffers, one channel keep-out removed,
``ctrl_busy`` moved to the north edge on M4, the element pins moved 120 um
east, one plain flop added, chain 0 cut after its fourth flop)::

    FLOORPLAN FAIL: utilization 60.9%, target 52 +- 5
    FLOORPLAN FAIL: 2 channel keep-outs, planned 3
    FLOORPLAN FAIL: pin ctrl_busy is on M4 at y 84.462, not on the south edge on M5
    FLOORPLAN FAIL: pins fill_* lie west of elem_*
    FLOORPLAN FAIL: flop stray_flop (DFFHQNx1_ASAP7_75t_R) was not swapped for a scan flop
    FLOORPLAN FAIL: chain 0 ends after 4 flops away from scan_out[0]
    FLOORPLAN FAIL: 7527 of 8597 scan flops are on the 8 chains

Every check in both scripts has thus been seen to fail once. The supply-pin
check also found a real fault while the scripts were written: the buffers
that timing-driven global placement inserts have no supply connections until
the final stage, so ``flow/amo_bank/scan.tcl`` now runs ``global_connect``
after global placement.
