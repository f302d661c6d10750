top-floorplan-1: power grid step did not end
============================================

The power grid step ran for 27 minutes and grew to 14.7 GB before it was
stopped. The log ended at::

    [INFO PDN-0001] Inserting grid: banks - u_bank7
    [INFO PDN-0001] Inserting grid: top

``flow/lyttelton_amo/pdn.tcl`` ended with its own ``pdngen``, and the flow's
``pdn.tcl`` calls ``pdngen`` again after sourcing ``PDN_TCL``. The second call
on the built grid did not finish. In a separate session on the tapcell
database a single ``pdngen`` took 2 s with ``-cut_pitch 0.078`` on the M6 to
M7 connection, so the call was removed from the script and the cut pitch kept
at 0.078 um, which leaves 46 nm between V6 cuts. The deck's V6 spacing has not
been run on it.

Earlier, on a stand-in top in the scratch folder, ``place_pins`` refused the
host-memory group (``PPL-0093``: 524 pins in a region whose longest run of free
slots was 76, once the M7 strap tracks were excluded). The north and south pins
are therefore placed by ``top_place_edge_pins`` in ``flow/lib/top_pins.tcl``,
which spreads each bus in order over the free M7 tracks.

After the fix the floorplan took 7.5 minutes with 4 threads::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 680.400 232.470 ) um
    [INFO FLW-0932] spine 81.08 to 151.20 um, 251 rows
    [INFO FLW-0942] 524 pins on M7 of the top edge, one in 4.6 free tracks
    [INFO FLW-0942] 583 pins on M7 of the top edge, one in 4.1 free tracks
    [INFO TAP-0005] Inserted 3416 tapcells.
