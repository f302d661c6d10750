top-grt-probe-1: why the top's global route did not end
=========================================================

The top's trial through the new clock, grid and slew margin (build folder of
its own at commit 68d2611; placed on bank-route-9's placed views, the tree on
bank-route-8's routed views) reached the tree step with 62,830 cells, WNS
+2 ps, TNS 0 and hold -173 ps after 6,557 hold buffers. Its global route was
still running after about two hours and was stopped; its log shows two rounds
of 30 extra iterations, each ended by ``GRT-0273 Disabled NDR (to reduce
congestion)`` on one clock net. Probes were then run on that trial's
``4_cts.odb`` (``make top-run`` with a probe script, 3 threads each, not
committed).

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - probe
     - settings
     - result
   * - a
     - as the flow: the tree's non-default rule on 170 of 1,865 clock nets,
       clock nets on M4 to M7, 2 rounds
     - after the 2 rounds the router dropped the rule from one net and began
       again, about every 30 s; stopped
   * - b
     - rule removed from every net, clock nets on M2 to M7, 2 rounds
     - overflow 6,688: M2 2,055, M3 205, M4 1,708, M5 91, M6 2,571, M7 58
   * - c
     - as b, 30 rounds
     - overflow left after 30 rounds (about 50 minutes), and a second series
       began; stopped
   * - d
     - rule kept, clock nets on M2 to M7, 30 rounds
     - as c; stopped
   * - e
     - as c, with every other M6 strap removed (the first pass's 10.8 um
       pitch)
     - overflow 43 after 30 rounds (M2 7, M4 24, M5 1, M6 11), 63 minutes

In probe b, 6,242 of the 6,688 gcells over are horizontal. By position
(congestion report): x = 140 to 200 um holds 4,702, where the placement
density map shows u_dispatch's window block (x about 130 to 213 um), and in
height the overflow lies at y = 150 to 170 um inside the spine and at y =
200 to 210 um, just inside the upper row of banks, where only M6 runs
horizontally. The demand per layer is about that of top-fp-1 (M2 756k
against 761k, M4 731k against 715k, M6 360k against 340k), which left no
overflow after 30 rounds; the difference is the capacity: M6 has 9.4% fewer
tracks with the 0.288 um straps at 5.4 um, and every horizontal layer in the
spine is then near full around the window.

Findings:

- The non-default rule on the clock nets turns a congested route into one
  that does not end. The top's global route now routes the clock nets
  without it (flow/lyttelton_amo/global_route.tcl).
- The spine's horizontal tracks are not enough for the window's block with
  the grid that the IR budget needs (probe e gets within 43 gcells only by
  taking half the M6 straps away). The outline goal leaves room for a spine
  of about 100 um (591.84 x 299.43 um, 177,214 um2 against 180,000); see
  top-spine-100 below.

The hold figure of the trial was read again with only the fast corner's
libraries loaded (an own STA session on the same database, placement
parasitics): 1,349 endpoints fail, worst -55.8 ps, against 1,409 and -57.8 ps
with both corners loaded, where 55 more endpoints in ``u_regs`` fail. Those
are on ``reg_clk``, the divided clock, whose latency up to its divider is the
slow corner's when both corners are loaded; the flow's hold repair stalled on
one of them (``u_regs.read_address[4]/SI``, -172.8 ps, +5.6 ps with the fast
corner alone). The rest are real: 502 ``D`` pins in ``u_ingress`` behind the
``in_data`` port, and scan-in pins in ``u_fill_stage``, ``u_mem_arbiter`` and
``u_dispatch``.

top-spine-100
-------------

A trial of the whole top through global route with ``SPINE_HEIGHT=100`` on
make's command line (build folder of its own, 4 threads, the flow of commit
2aa5150 with the clock nets routed without their rule, bank-route-9's routed
views and abstract for every stage). Placement's repair found 7,380 nets over
the 140 ps target that ``SLEW_MARGIN`` 30 sets and inserted 15,904 buffers
(845 nets and 1,554 buffers in the trial above), so the top came to 69,791
cells at placement and 79,167 after the tree (WNS -38 ps, hold -153 ps),
against 53,852 and 62,830. Its global route needed extra rounds from the
start and was at the 13th of 30 when it was stopped to free the cores for the
bank. The taller spine lengthens the nets that cross it, and the 140 ps
repair target turns that length into buffers; the trial says nothing yet of
the spine's tracks, and the slew target at placement is the next thing to
settle (the production limit of 140 ps applies only to the prod revision's
ECO, which the base's placement need not meet in full).
