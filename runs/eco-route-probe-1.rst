eco-route-probe-1: routing only the touched nets of an ECO
==========================================================

The production ECO routes the whole bank again after its repair, keeping the
global-route guides (``flow/eco/route.tcl``). The bank's own detailed route took
3 h 59 min in bank-route-14, so a route of the touched nets alone would make
every ECO far cheaper. Four probes tried it on bank-route-14's final database
(``6_final.odb`` and its extraction) with ``make bank-run``, at 4 and then 8
threads. None of them is part of the flow.

Method
------

Each probe read the database and its parasitics, froze the clock tree, removed
the fill, ran ``global_route -start_incremental`` and ``repair_design`` at the
base's 200 ps limit, placed the changed cells with the rest locked, destroyed
the wires of the touched nets and closed the incremental global route. The nets
that kept their wires then had their guides cleared, so that the router would
take only the nets without wires::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    touched nets: 2
    nets with guides 38388, with wires 38386, guides cleared 38386
    [INFO DRT-0157] Number of guides:     206

Results
-------

.. list-table::
   :header-rows: 1

   * - probe
     - nets routed again
     - result
   * - 1 (4 threads)
     - the 2 touched nets
     - pin access over the whole bank in 8 min 45 s, then ``DRT-1231`` in the
       first round: ``Pin u_pending.g_list[57].first[3]$_DFF_P_/SE does not
       have access point``, a pin of a net that kept its wires
   * - 2 (8 threads)
     - the 2 touched nets
     - ``DRT-1231`` again after 12 min 29 s of the first round (13 GB); the
       error passed the script's ``catch`` and ended the session, and the log
       does not name the pin
   * - 3 (8 threads)
     - also 86 nets of the cells within 1 um of the new buffer
     - ``DRT-1231`` again at 20% of the first round, caught this time
   * - 4 (8 threads)
     - 898 nets of every cell within 1 um of a touched net's cells
     - ``DRT-1231`` again at 20% of the first round (14.4 GB), caught

In probes 3 and 4 the log line that names the pin was overwritten by the
router's progress report, so the net to route again could not be found by
script. Destroying the wires of the net named by each error and starting again
costs about 15 minutes a try at this size.

Outcome
-------

The ECO keeps its full route of the bank over the kept guides. The route of
touched nets alone was not made to work, and the cause of the missing access
point was not traced inside the router.
