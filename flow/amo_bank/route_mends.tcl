# Recorded mends of detailed-route markers (flow/amo_bank/route_fix.tcl), keyed by the marker as the
# router reports it: "type | sources | layer | box". Each mend names a net and moves points of its wire
# ({x y x' y'} in database units, 1 nm); every path through a moved point moves with it.
#
# bank-route-18 left one short on M3: the clock-gate output of tag 55 runs up M3 on the track at
# x 109.485 um from y 29.241 to 29.853 um, and its 18 nm wide wire (x 109.476 to 109.494) overlaps by
# 3 nm the M3 pad of the VSS via stack (x 109.281 to 109.479) where the M2 rail at y 29.7 meets the M5
# strap at x 109.272 to 109.488. The segment and the two M2-M3 vias at its ends move one track east to
# x 109.521; the M2 stubs that join it (y 29.241 towards x 109.557 and y 29.853 towards x 109.665) stay
# on their tracks and only shorten. The moved wire clears the VSS pad by 33 nm and the VDD via-stack
# pads at x 109.569 (y 29.43 and 29.97) by 39 nm.
set ::route_mends [dict create \
  {Short | net:u_tags.g_tag\[55\].u_gate.gated_clock net:VSS | M3 | (109.4760, 29.6830) - (109.4790, 29.7170)} \
  [dict create net {u_tags.g_tag\[55\].u_gate.gated_clock} \
     moves {{109485 29241 109521 29241} {109485 29853 109521 29853}}]]
