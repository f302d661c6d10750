# Recorded mends of the markers that the routed repair's second route leaves
# (flow/amo_bank/eco_route_fix.tcl), in the form of flow/amo_bank/route_mends.tcl. None is recorded.
set ::eco_route_mends [dict create]
