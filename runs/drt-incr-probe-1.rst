drt-incr-probe-1: a second detailed route routes every net again
================================================================

A probe of whether the installed detailed router can route only the nets
that a repair changed. It ran on the flow's own small example design (gcd on
ASAP7, routed by the stock flow at 2 threads), not on this project's blocks,
in one script: load the routed database, optionally route it once more, then
``repair_design`` under a fan-out limit of 10 (12 buffers in 5 nets),
``detailed_placement``, an incremental global route and ``detailed_route``.

=====================================  ===============================  ================================
case                                   track assignment, last route     rounds of the last route
=====================================  ===============================  ================================
fresh session, repair, route           1,513 vertical, 956 horizontal   55, 7, 9, 0 markers; 71 s
route once in the session, then same   1,513 vertical, 954 horizontal   84, 17, 13, 0 markers
first route in the stock flow          1,464 vertical, 917 horizontal   63 markers in round 0
=====================================  ===============================  ================================

Both cases assigned tracks to every guide of the block and ran every round
over the whole die. A route earlier in the same session made no difference.
So in this version a repair that adds buffers costs a route of the whole
block, here as on the bank (bank-route-18, 5 h 8 min). The routed repair
stage (``flow/eco/base_route.tcl``) and the production ECO's route
(``flow/eco/route.tcl``) take that cost knowingly. The probe's files were
kept outside the repository.
