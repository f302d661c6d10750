eco-prod-3: the production ECO on bank-route-16, by Vt swaps alone
==================================================================

``make eco-bank`` at commit e17de1f (``ECO_THREADS`` pinned at 12) on
bank-route-16's final database, with the parasitics that its final step
extracted. The stage first tries Vt swaps of the same footprint alone on a
copy of the base's routed database (``flow/eco/base.tcl`` with the prod's
constraints), and repairs with buffers and routes the whole block only where
their verdict is not clean.

Results
-------

::

    eco start slow: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps
    eco start fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -0.9 ps
    eco start: 1 hold endpoints and 4 slew pins fail
    eco setup round 1: 0 cells swapped
    eco slew round 1: 0 drivers swapped, 4 slew pins fail
    eco hold round 1: 1 endpoints under 0 ps, 1 cells swapped to a slower flavor
    eco verdict: clean: setup 11.5 ps, hold 1.8 ps, 0 data pins and 4 clock-tree pins over a transition limit, 0 over a capacitance limit
    [INFO FLW-0988] 1 cells swapped, every wire kept
    pass: 5 macros unchanged since .../base/6_final.odb

The base's wider slew margin at global route (bank-route-16) left no data pin
over the prod's 140 ps, where bank-route-15 had 857 at the start of the same
stage (eco-prod-2). The one change is a hold swap, ``BUFx3_ASAP7_75t_L`` to
``BUFx3_ASAP7_75t_R``, which mended the single endpoint under the prod's 10 ps
of hold uncertainty (-0.9 ps at the fast corner). Nothing was routed again;
the stages after it (final step, GDS, views) ran as usual. The ECO's own
report (``runs/eco-amo_bank-prod.rst``, written by ``flow/eco/report.py``)
fails 2 of its 28 items, the data slew at the slow corner in both modes: the
four outputs of the register files' clock-balance buffers
(``macro_delay_*/Y``, 161.8 to 164.1 ps), which the base.tcl verdict counts as
clock-tree pins and the report, reading the timer's ``is_clock``, as data;
``make eco-bank`` therefore stops at its report step, after the views.

A probe session on the prod's final database read those pins: the buffers'
outputs have ``is_clock`` false and slews of 161.7 and 161.8 ps, while their
loads, the register files' ``rclk`` and ``wclk``, are clock pins at 121.5 to
121.6 ps. The prod's SDC limits data paths only (``set_max_transition
-data_path 140``), so the timer applies the 140 ps to these outputs, and the
prod's frozen clock tree keeps the buffers.

Not done
--------

* The register files' clock-balance buffers were not changed: a stronger or
  faster buffer there is a change of the base's tree, and so of the base.
* The hold swaps ran here on a routed database with a miss for the first
  time; one swap was needed and made.
