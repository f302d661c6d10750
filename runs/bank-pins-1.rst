bank-pins-1: the bank's pins between the macro columns
======================================================

Cause of bank-signoff-15's electrical failure
---------------------------------------------

bank-signoff-15 failed its electrical check on one pin, ``hold9875/A`` at
219.9 ps against 200 ps at the slow corner, a hold buffer whose input net only
the input port ``fill_index[2]`` drives. The sign-off's routed DEF
(``build/signoff/amo_bank/layout/final.def``) and slow SPEF show why:

* the port stands on the south edge at x 6.972 um, below the operand
  register file, which stands at x 1.08 to 9.44 um from y 1.248 um and blocks
  M1 to M4 over its outline;
* the net leaves on M4 westward under the macro, climbs M3 at x 1.017 um, west
  of the whole west column, to y 63.567 um, crosses on M2 in the gap between
  ``g_data[1]`` and ``g_data[0]``, and comes down M3 on the column's east side
  to the buffer at (10.638, 11.610) um: about 130 um of wire for 15 um of
  distance, 19.8 fF and 4.1 kOhm in the SPEF, behind the constraints' BUFx2
  driving cell;
* the global route's guide already went that way: in bank-route-19's
  ``route.guide`` the guides of ``fill_index[1]`` and ``fill_index[2]`` span
  (0.6, 0.0) to (10.8, 63.8) um.

At 2.6 M5 tracks apart the 1,002 pins filled 125 um of the edge from
x 6.588 um, and 46 of them stood below a macro column (x under 9.440 um or
over 128.466 um), with only the 1.2 um under the operand macro, or the
corresponding strip in the east, to leave by.

Change
------

``flow/amo_bank/floorplan.tcl`` places the pins between the inner edges of the
two columns, 1 um clear of each, centred, as far apart as that span allows and
at most 2.6 tracks: 2.4 tracks, from x 11.353 um::

    [INFO FLW-0935] pins 2.40 M5 tracks apart from x 11.353 um, between the macro columns at 9.440 and 128.466 um

``tests/check_floorplan.tcl`` gained a check that no signal pin lies within
the x span of a macro column. On the placed bank of bank-route-19 it fails::

    FLOORPLAN FAIL: pin ctrl_busy at x 128.736 um lies below the macro column of g_data\[2\].u_data.u_macro
    ...
    FLOORPLAN FAIL: 46 pins in all lie below a macro
    FLOORPLAN: 6 failures

and on the probe's placed bank it passes (``FLOORPLAN: all targets met``).

Probe
-----

The bank was built from synthesis to global route with the change, at commit
1b8dd6d with the new ``floorplan.tcl``, in a scratch worktree and build
folder, at the flow's pinned thread counts (``make bank-grt``, then ``make
top-place`` on its placed views). Figures against bank-route-19, which has the
same RTL and flow otherwise::

    stage      bank-route-19                    bank-pins-1
    place      32,258 cells, WNS +10 ps         32,217 cells, WNS -1 ps
    tree       37,495 cells, WNS +17 ps         37,363 cells, WNS +32 ps, hold +10 ps
    grt        39,413 cells, WNS +17 ps,        38,862 cells, WNS +24 ps,
               hold +6 ps, 0 congested edges    hold +10 ps, 0 congested edges
               after repair                     after repair

The widest guides of port nets, by ``flow/guide_extent.py`` on the two
``route.guide`` files (half-perimeter of the guides' joint box)::

    bank-route-19                          bank-pins-1
    retire_valid   123.7 um                retire_valid   144.2 um
    fill_index[2]   74.1 um  (0.6 0.0) to (10.8 63.8)
                                           scan_in[3]      55.3 um
    fill_index[1]   74.1 um  (0.6 0.0) to (10.8 63.8)
                                           scan_in[6]      43.9 um
    fill_index[0]   55.3 um                fill_index[0]   35.9 um
    scan_in[6]      46.7 um                fill_credit     26.8 um
    fill_data[10]   43.3 um                elem_set[3]     26.2 um

No port net goes round a column any more; the widest ones are nets with loads
far apart (``retire_valid``, the scan inputs).

The top placed on the probe's bank views: its global placement reached the
target overflow at iteration 377 (0.0997), where top-place-17, on
bank-route-19's views, stopped on a divergence after its last timing-driven
step and went back to its snapshot at overflow 0.184 (``GPL-0998``).

Not done
--------

* The probe's detailed route was stopped in its second round (20,655
  violations after the first, against 22,182 on bank-route-19), when the
  bank's own build was started on the change; no routed figure of the new pin
  plan comes from this probe.
* The probe's top placement was not carried past its repair step.
