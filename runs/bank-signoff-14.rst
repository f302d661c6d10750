bank-signoff-14: the bank on route-fix-1, with its misses left to Vt swaps
==========================================================================

The bank of bank-route-18 after its mend (route-fix-1) was taken to GDS with
``make bank-views`` and ``make bank-gds`` at commit 46e01d9, where the routed
repair left any miss to the last repair's driver swaps instead of routing the
block a second time (``BANK_ECO_REROUTE`` at 0). The sign-off command then ran
on it with ``signoff run signoff/amo_bank.toml --record -j 6``; it was stopped
after 17 of its checks, in the function checks' builds, so that the second
route (below) could have the cores. Its routing and drc checks ran again
alone (``--only routing,drc -j 2``) on the same database.

Layout of the final database, M4 wires:

.. image:: bank-route-18.png

Routed repair and last repair
-----------------------------

On the routed wires, 9 pins were over the 200 ps transition limit at the
slow corner::

    place6619/A                           200.00  285.68  -85.68 (VIOLATED)
    place6608/A                           200.00  230.06  -30.06 (VIOLATED)
    hold9875/A                            200.00  219.89  -19.89 (VIOLATED)
    ... 6 more, from -13.27 to -0.97
    [WARNING FLW-0978] 9 pins over a limit left to the driver swaps of the last repair; no second route

The last repair swapped 7 cells (5 drivers on slew, 2 on setup) and left 2
pins over: ``eco slew round 2: 0 drivers swapped, 2 slew pins fail``.

Sign-off (17 checks, then stopped)
----------------------------------

=============  ======  ===============================================
check          result  note
=============  ======  ===============================================
lock           PASS
placement      PASS
grid           OPEN    the tool row on check_power_grid, as before
size           PASS
structure      PASS
design         PASS
crossings      PASS
lvs            PASS
equiv          PASS
parasitics     PASS
electrical     FAIL    2 pins over 200 ps (below)
slack          PASS    setup +10.2 ps slow, hold +8.8 ps fast
corners        PASS
exceptions     PASS
clocks         PASS
constrained    PASS
sdc            PASS
routing        PASS    run alone (``--only routing,drc``), 1034 s
drc            PASS    run alone, 2384 s; 36 of 140 windows
=============  ======  ===============================================

::

    fail slew/func/SS: 2 pins over; worst place6619/A 0.2383 ns (at most 0.2), hold9875/A 0.2199 ns (at most 0.2)
    fail slew/func/TT: 1 pins over; worst place6619/A 0.2097 ns (at most 0.2)

power and ir ended in an error when the run was stopped, and the function
checks did not finish. ``place6619/A`` is the one load of
``data_write_data[165]``: an AO21x2 (already SLVT) at (55, 20) um drives
25.4 fF of wire to a buffer at (87, 42) um. ``hold9875/A`` is the one load of
the input ``fill_index[2]``, whose 20 fF of wire from its pin at (7, 0) um
adds to the port's own transition. Both need a buffer and new wires, so the
repair with buffers and the second route of the block were switched back on
(``BANK_ECO_REROUTE`` at 1) and started at once.

The routing check passes on the mended wire of route-fix-1, so the mend's
window check agreed with sign-off's whole-block check. The check's note says
that nets with a non-default rule are held to the LEF's spacing only. The
mended clock wire is 33 nm from the VSS pad: well above M3's 18 nm, but 3 nm
short of the 36 nm that the clock's rule (``CTS_NDR_*``, M3 spacing 36 nm)
asks, over the 34 nm height of the pad. The neighbour is a supply wire, so
no crosstalk follows from it.

Not run here
------------

The function checks (bench, mutants, coverage, gate simulation), power and
ir did not run to the end. The project's own metrics were not run on this
database, and it has no production ECO.
