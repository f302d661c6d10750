eco-prod-1: the bank's production ECO on bank-eco-1
====================================================

``make eco-bank ECO_THREADS=8`` ran the production ECO on bank-eco-1's routed
database (commit 2b5d619 for the repair and route, 78bb836 for the final step,
views and report, which resumed from the route's stamp). prod-signoff-1 judged
the result with ``signoff run signoff/amo_bank_prod.toml --record -j 3``.

Repair and route
----------------

The repair read the base's extracted parasitics with the prod constraints
(10 ps hold uncertainty, 140 ps on data nets). It started from 1,559 slew pins
over 140 ps and setup -2.0 ps at the slow corner, and made 177 changes (0.47%
of 37,925 cells) on 317 nets: 163 buffers in 130 nets and resizing. Its own
count after the repair was 35 pins over the limit, with setup and hold met on
its parasitics. The block was then routed again over its kept guides, every
wire destroyed: clean after 14 rounds in 4 h 27 min, peak 18.5 GB.

Final step, views and report
----------------------------

The final step (with the grid analysis left out, as in the base's), the GDS,
the three views and the ECO report ran in about ten minutes.
``runs/eco-amo_bank-prod.rst`` is the report that ``flow/eco/report.py`` wrote;
it fails 8 of its 28 items::

    FAIL: setup_wns_ps func slow: -24.8 against 0.0 at the start
    FAIL: setup_tns_ps func slow: -303.6 against 0.0 at the start
    FAIL: data slew func slow: 228 pins over the prod limit   (1452 at the start)
    FAIL: data slew func fast: 75 pins over the prod limit    (650 at the start)
    FAIL: data slew func typ: 52 pins over the prod limit     (610 at the start)
    (and the same three slew counts in the shift mode)
    pass: hold at 10 ps uncertainty, every mode and corner: 0 endpoints fail
    pass: cells changed 0.47% (at most 3%)
    pass: SLVT 14.11% of cells (at most 25%)
    pass: hold buffers 3.97% of cell area (under 8%)
    pass: 0 cells on clock nets or macros changed

prod-signoff-1
--------------

SIGNOFF FAIL amo_bank-prod, 26 checks passed, in 5,400 s at -j 3 beside the
base's electrical ECO route. frozen (clock tree, pins, outline, ports, logic),
the ECO's change share (0.47%), the macros' places, lvs, routing, drc, equiv,
clocks, bench and the others pass. It fails:

* slack: setup -24.8 ps at the slow corner, ``elem_set[0]`` to
  ``u_tags.g_way[0].copy[1]``, 38 of 17,308 endpoints, -303.6 ps in all. Hold
  meets at 10 ps uncertainty (+0.2 ps).
* electrical: 228, 52 and 75 pins over 140 ps at the slow, typical and fast
  corners, worst ``macro_delay_38259/Y`` at 164.1 ps (slow) and ``_37664_/B``
  at 171.5 ps (fast).
* grid and ir: the base's 'tool:' rows, the same 2,000 pins cut off on each
  net.

Causes
------

Read on the prod's final database with its SPEF (probe ``prod_slew``, one
session), the 228 slow-corner pins lie on 26 nets:

* Fourteen are buffers from placement's repair that drive 28 to 71 loads
  (``place6413``, a ``BUFx12f``, drives 71 and leaves 46 pins over, worst
  171.5 ps). The repair buffered such a net to the limit on the start's wires,
  and the new route of the whole block then moved their wires.
* Four are the register files' clock-balance buffers (``macro_delay_*``,
  ``BUFx4`` on clock nets, two loads each) at 161 to 164 ps. The 140 ps limit
  is given per clock to data paths, and the timer counts these pins as data.
  The ECO freezes the clock nets and their buffers, so it does not touch them.
  Why the timer counts them as data was not traced.
* The rest are single gates a few ps over 140.

Also from a probe on the prod's database: Vt swaps alone, chosen by
``flow/eco/base.tcl`` with the base's and the prod's SDC, take setup from
-24.8 ps to +8 ps at the slow corner with 140 swaps, and the slew pins from
245 to 120 with 15 driver swaps (probe ``swap_probe``). The probe's swaps were
not applied.

Fixes in the scripts
--------------------

* ``flow/eco/eco.tcl`` repairs 10% inside the transition and capacitance
  limits (``ECO_SLEW_MARGIN``), for what the route moves.
* A new stage, ``eco-bank-swap`` (and ``eco-top-swap``), follows the route:
  the base's last repair (``flow/eco/base.tcl``) reads the routed prod with
  extracted parasitics and both SDCs and chooses Vt swaps of the same
  footprint for setup and for slew drivers, and ``flow/eco/swap.tcl`` makes
  them on the router's database. The route now writes ``6_1_route.odb`` and
  the swap stage ``6_1_fill.odb``.
* ``flow/eco/base.tcl`` found a driver by its name, which fails for a name
  with escaped brackets (Error: base.tcl, 113 invalid command name "NULL" in
  the first probe); it now takes the database's instance from the timer's.

Not done
--------

* The prod was not run again with these fixes: it must start from the base's
  final database, which the base's electrical ECO (bank-eco-2) replaces.
* Nets over the limit with many loads are split by load groups in the base's
  electrical repair (``flow/eco/base_route.tcl``); the prod's repair does not
  split them yet, and the fourteen placement buffers above need it.
* The register files' clock-balance buffers over 140 ps stand against the
  rule that the clock tree stays frozen. They are a prod pending row.
