bank-route-11: the bank with its register files' clock balanced by measured delay
=================================================================================

The bank rebuilt from a clean build folder at commit dc64393 (``make bank-views
bank-gds BANK_THREADS=8``) and judged by a whole sign-off run, bank-signoff-7
(``signoff run signoff/amo_bank.toml --record -j 10``).

Cause and fix
-------------

On bank-route-10 the rule that delays the register files' clock pins added a
whole count of 18 ps steps at once, but a ``BUFx4`` step adds about 33 ps, so
``g_data[1]`` got four buffers and came 62 ps after the median (84.1 ps of skew
at the slow corner). Each pass now adds or takes away one buffer a register
file, judged by the delay that its own chain measures. The tree step's log::

  [INFO FLW-0924] added 4 buffers ahead of macros' clock pins and took 0 away
  [INFO FLW-0924] added 0 buffers ahead of macros' clock pins and took 0 away

Global route repairs slew once more after its setup repair (956 Vt swaps,
3 clones), and hold 15 ps past zero with its buffers capped at 2% of cells
(6 hold buffers inserted). Global route ended with no overflow. The detailed
router ended with no violation after eight rounds (443, 110, 27, 20, 19, 19,
8, 0), in 2 h 0 min at 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank-route-10
     - bank-route-11
   * - detailed-route markers
     - 9
     - 0
   * - sign-off setup WNS, slow
     - -2.0 ps
     - +2.2 ps
   * - sign-off hold WNS
     - +2.4 ps
     - +8.8 ps
   * - slew pins over 200 ps (slow, typical, fast)
     - 73, 91, 99
     - 34, 21, 30
   * - clock slew, worst
     - 57.3 ps
     - 63.8 ps at the typical corner (one pin)
   * - bank skew, slow and fast (own script)
     - 84.1, 45.4 ps
     - 70.3, 56.2 ps
   * - utilization (own script)
     - 52.3%
     - 52.4%
   * - SLVT share of logic cells
     - 15.8%
     - 10.6%
   * - hold buffers, share of cell area
     - 4.38%
     - 4.90%

The own figures come from ``make metrics-bank-area metrics-bank-clock-slow
metrics-bank-clock-fast`` on this run's ``6_final.odb`` and ``6_final.spef``
(run metrics-r11); each printed ``result: PASS``.

bank-signoff-7 says SIGNOFF FAIL: 21 passed; routing, lvs and slack failed only
because their pending rows no longer have a miss to cover (the rows are
removed); clocks failed on the one typical-corner clock pin; grid and ir stay
open as tool rows; electrical is open on the pins above::

  fail slew/func/SS: 34 pins over; worst hold11804/A 0.3115 ns (at most 0.2)
  fail slew/func/FF: 30 pins over; worst _39340_/A1 0.222 ns (at most 0.2)
  fail slew/func/TT: 63.811 ps (at most 60), u_pipe.s2_operand[62]$_DFF_P_/CLK; 1 of 8286 pins over

Not done
--------

* The slew misses behind ``hold11804`` and ``hold11806`` and the clock pin
  over 60 ps at the typical corner were not traced; the last repair on the
  routed database did not mend them.
* No layout picture was made of this run.
* The scan shift through the final netlist (scan-shift) was not run on this
  database, and the production ECO was not run on it.
* The top was not rebuilt on this bank.
