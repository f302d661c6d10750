bank-place-5: placement of the current bank RTL
===============================================

The bank RTL changed again during bank-place-4 (uncommitted edits to the bank
top, issue and queue units), and the flow rebuilt from synthesis. Synthesis
gave::

    31094 5.83E+03 cells
     8301 2.42E+03   DFFHQNx1_ASAP7_75t_L
      338   88.705   ICGx1_ASAP7_75t_R
   Chip area for module '\amo_bank': 5831.811380

Setup repair after placement, both corners loaded::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -114.992 |     -240.3 |   -15538.1 |    219 | ...
    final |       1 |    2007 |       30 |     24 |    28 |    +0.3% |   -1.290 |       -1.3 |       -1.7 |      5 | ...

At the slow corner alone, ``func`` mode, after legalization::

    figures place_r5: cells 32702 flops 8301 cell_area_um2 5302.4 macro_area_um2 1357.7 utilization_pct 51.7 wns_ns -0.005 tns_ns -0.01 hold_wns_ns 0.012

===========================  ================  ================
figure                       bank-place-4      bank-place-5
===========================  ================  ================
cells (synthesis)            31,474            31,094
cells (placed)               33,159            32,702
flip-flops                   8,301             8,301
cell area (um2)              5,319.6           5,302.4
utilization                  51.9%             51.7%
WNS, slow corner (ps)        -11               -4.5
TNS, slow corner (ns)        -0.31             -0.01
failing endpoints            more than 40      10
===========================  ================  ================

All ten failing endpoints are tag way copies and way state bits
(``u_tags.g_way[*].copy``, ``way_valid``, ``way_busy``), and all start at the
input port ``elem_set[0]``, as in bank-place-4. Placed timing is within the
-50 ps goal, but with ideal clocks.
