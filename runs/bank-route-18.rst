bank-route-18: the bank's detailed route in full
================================================

``make bank-route`` at commit 6e2f3af, on the stamps of bank-route-17 (the
same synthesis, placement, tree and global route: setup +17 ps, hold +6 ps
and no congested edge at global route), at the route's pinned 12 threads. The
route repeats bank-route-17's exactly, as a run at a fixed thread count
should, and this time it ran to its round cap.

Detailed route
--------------

=====  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ========
round  0       1      2      3    4    5   6   7   8   9   10  11  12  13 to 20
left   22,182  5,337  4,446  551  144  35  23  22  22  3   3   2   2   1
=====  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ========

::

    [INFO DRT-0267] cpu time = 48:25:34, elapsed time = 05:08:19, memory = 16024.11 (MB), peak = 19457.38 (MB)
    violation type: Short
        srcs: net:u_tags.g_tag\[55\].u_gate.gated_clock net:VSS
        bbox = (109.4760, 29.6830) - (109.4790, 29.7170) on Layer M3

The route took 5 h 8 min, against 2 h 3 min for bank-route-16 on the
earlier machine. Its first four rounds took 47, 55, 35 and 50 minutes, the
later ones 3 to 16 minutes each. Eight rounds from round 13 on left the same
short of a clock-gate output to VSS on M3, 3 nm by 34 nm.

Second route
------------

The stage's second route (``flow/amo_bank/route_fix.tcl``), which starts the
router anew round its markers, stopped 6.5 minutes into its first round on a
pin that the first route had reached::

    [INFO FLW-0990] the detailed route left 1 markers
    [ERROR DRT-1231] Pin u_pending.g_list\[57\].first\[3\]$_DFF_P_/SE does not have access point
    Error: route_fix.tcl, 23 DRT-1231

The pin's net (``net8091``, a scan enable of 41 loads) has its global-route
guides in the database (39,875 of 39,879 nets do), and the ``pin_access``
command alone, run on the same database, gave every pin an access point, so
the fault lies in the router's start on routed wires. The second route now
catches DRT-1231, removes the wires of the named pins' nets and starts again
over their guides, up to four times. On this database the catch took the
same stop 7 minutes in, removed the one net's wires and started the router
again::

    [INFO FLW-0993] removing the wires of net8091 for u_pending.g_list\[57\].first\[3\]$_DFF_P_/SE

The restart in the same session did not start clean. It stopped again with
DRT-1231, on ``u_tags.g_tag\[45\].value\[6\]$_DFF_P_/D`` (``net11948``),
and its third start began its first round with 1,087 markers and ended
that round with 2,950. Round 1 stood at 2,925 at 40% when the run was
stopped. The log also shows that a second route on this database is no
local repair. Each start went through a whole first round at the first
route's pace (20% in 6.5 minutes, where the first route took 2 min 38 s
for 20% of its first round), so a clean second route would have cost
about as long as the first.

Mend of the short (route-fix-1)
-------------------------------

The stage now mends each marker with a recorded edit of one net's wire
(``flow/amo_bank/route_mends.tcl``, ``flow/amo_bank/wire_edit.tcl``).
The wire and the power grid at the marker were read from the database:

- the clock-gate output of tag 55 runs up M3 on the track at x 109.485 um
  from y 29.241 to 29.853 um. Its 18 nm wire spans x 109.476 to 109.494.
- the VSS via stack at the crossing of the M2 rail (y 29.7 um) and the M5
  strap (x 109.272 to 109.488 um) has an M3 pad from x 109.281 to 109.479,
  which gives an overlap of 3 nm.
- the VDD via stacks one strap east have M3 pads from x 109.569 um, at
  y 29.43 and 29.97 um.

The mend moves the M3 segment and the M2-M3 vias at its ends one track east
to x 109.521 um. The two M2 stubs that join it stay on their tracks and
only get shorter. Six points of the wire move. The rewrite is checked
twice: the wire written again unchanged gives back its raw entries, and the
edited wire reads back as intended.

The router's checker run alone (``drt::check_drc``) is not a whole-block
judge here. On the unmended database it reported 630 markers, where the
router's last round had left one. The extra markers are spacing and
end-of-line markers on lines about every 7 global-route cells in x and y,
which look like the edges of the checker's own tiles. Run a second time in
the same session, it also kept the wires as its first run had read them
(a check before and after the mend in one session still showed the short).
The stage therefore runs it once, after the mends, on a window of 1.5 um
round each marker, where it must find nothing. The sign-off's routing and
layout checks judge the whole block.

``make bank-route-fix`` at 12 threads, in about 2 minutes::

    [INFO FLW-0990] the detailed route left 1 markers
    [INFO FLW-0996] mended u_tags.g_tag\[55\].u_gate.gated_clock: 6 points moved
    [INFO FLW-0991] no marker in the window 107976 28183 110979 31217 after the mends
    [INFO DPL-0001] Placed 44739 filler instances.

The check was also run once on a bad mend: the same segment moved two
tracks east, to x 109.557 um, under the VDD pads (``make bank-run`` on the
stage's script with another mends file and another output database). The
stage stopped with seven markers in the window, among them::

    [ERROR FLW-0998] 7 markers in the window 107976 28183 110979 31217 after the mends:
      {Metal Spacing | net:VDD net:u_tags.g_tag\[55\].u_gate.gated_clock | M3 | (109.5660, 29.4130) - (109.5690, 29.4470)}
      {Short | net:u_tags.g_tag\[55\].u_gate.gated_clock net:clknet_0_u_tags.g_tag\[52\].u_gate.gated_clock | M3 | ...} ...

Not measured here
-----------------

The routed repair, the Vt swaps, the views, the GDS and the bank's sign-off
after the mend have their own records.
