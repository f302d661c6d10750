bank-place-3: placement at QUEUE_DEPTH 4 with setup repair
==========================================================

``QUEUE_DEPTH`` was set to 4 (commit 078536b), which takes 347 cells from each
of four queue entries. The core was made smaller to keep 52%: the placed cell
area of bank-place-2 was 1.19 times the synthesized area (scan flops and
repair), which gives about 5,330 um2 of cells, 1,358 um2 of macros and 72 um2
of taps at depth 4, so 6,760 / 0.52 = 13,000 um2. The core is now
160.974 x 80.73 um (2,981 sites by 299 rows) in a die of 163.134 x 82.89 um.

Setup repair now runs on the legal placement (``flow/amo_bank/repair.tcl``,
the ``POST_DETAIL_PLACE_TCL`` hook), followed by detailed placement again.
From the repair log, with both corners loaded::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -147.602 |     -706.5 |   -50150.4 |    643 | ...
    final |       0 |     700 |       37 |     20 |    58 |    +0.3% |    0.296 |        0.0 |        0.0 |      0 | ...

and at the slow corner alone, in the ``func`` mode of sign-off
(``flow/figures.tcl``), after legalization::

    figures place_r3: cells 35149 flops 8082 cell_area_um2 5410.9 macro_area_um2 1357.7 utilization_pct 52.6 wns_ns -0.008 tns_ns -0.04 hold_wns_ns 0.012

================================  ================  ================
figure                            bank-place-2      bank-place-3
================================  ================  ================
QUEUE_DEPTH                       8                 4
core (um)                         164.70 x 82.35    160.974 x 80.73
cells                             35,581            35,149
flip-flops                        8,597             8,082
cell area (um2)                   5,555.0           5,410.9
utilization                       51.5%             52.6%
WNS, slow corner (ps)             -141              -8
TNS, slow corner (ns)             -49.69            -0.04
failing endpoints                 not counted       13
SLVT share of cells               not measured      10.3%
================================  ================  ================

The 13 failing endpoints are ``u_pending.replay_load_line`` and
``u_memreq.g_entry[*].value``, all behind the S0 lookup. The worst path has 27
stages: ``u_tags.lookup_set[0]`` through three buffers (187 ps) to the 256 tag
entries, the way compare and its OR tree (345 ps), the hit and busy decision,
and the pending table's load select, arriving at 954 ps against 946 ps.

In this run the chains were stitched straight to the scan output ports, which
left the eight port buffers and their tie cells without loads. The stitching
now removes them and gives each scan output a buffer of its own
(bank-place-4).

The clock is ideal here. The tree and hold repair are not run yet, so these
figures carry no skew and no hold buffers.
