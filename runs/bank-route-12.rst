bank-route-12: one more slew repair after the hold repair (stopped)
===================================================================

The bank rebuilt from a clean build folder at commit 3121445 (``make
bank-views bank-gds BANK_THREADS=8``), which repairs slew, capacitance and
fan-out once more after the hold repair at global route. The run was stopped
in the detailed router's fourth round, after 3 h 20 min of routing, to free
the cores for bank-route-13, whose tree and hold repair it had shown to be
needed. It has no routed database and no sign-off run.

Global route
------------

Global route ended with no overflow. The last slew repair found one net over
its target, as the one before it did, so it changed nothing that the estimate
shows. The hold repair, 15 ps past zero, reached 12.1 ps by its 430th round
and then stalled at 13.2 ps on ``u_pipe.retire_slot[3]/SI``, adding about one
buffer a round that gained nothing, until it stopped after 1,030 rounds::

         430 |       0 |     408 |            0 |    +0.4% |  12.076 |   0.000 | u_fill.word[44]$_DFF_P_/SI
         670 |       0 |     605 |            0 |    +0.6% |  13.197 |   0.000 | u_pipe.retire_slot[3]$_DFF_P_/SI
        1030 |       0 |     256 |            0 |    +0.9% |  13.838 |   0.000 | u_fill.word[181]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 733 seconds: repair_timing ... -hold_margin 15 ... -hold -max_buffer_percent 2 -verbose
    figures grt: cells 38669 flops 8286 cell_area_um2 6001.1 macro_area_um2 1357.7 utilization_pct 56.6 wns_ns -0.030 tns_ns -0.17 hold_wns_ns 0.014

The same stall stopped the first global route of bank-route-13 at the buffer
cap (``RSZ-0060``), which fails the stage; ``-max_iterations`` does not bound
the hold repair. The margin is now 12 ps (see bank-route-13).

Clock slew
----------

The typical-corner clock slew miss of bank-route-11 (63.8 ps at
``u_pipe.s2_operand[62]``) was traced on this run's global-route database.
The leaf ``clknet_leaf_3_core_clk_regs`` drives ten registers, a dummy load
and both clock pins of ``u_operand``'s register file::

    Net clknet_leaf_3_core_clk_regs
     Pin capacitance: 54.83-56.33
     Wire capacitance: 4.06-4.06
     u_operand.u_macro/rclk input (fakeregfile_64x64) 25.00 (9, 27)
     u_operand.u_macro/wclk input (fakeregfile_64x64) 25.00 (9, 27)

The register file's 50 fF are most of the leaf's load. The other register
files got a delay buffer of their own from the balance rule, but
``u_operand`` was within its tolerance and stayed on the leaf. The fix is in
bank-route-13.

Slew behind the hold buffers
----------------------------

``hold11804``, whose input read 311 ps at sign-off on bank-route-11, is a
``BUFx2`` at (11.72, 9.45) um whose input net is the port ``fill_data[33]``
alone (pin at 11.57, 0 um); ``hold11806`` is the same on ``fill_data[27]``.
Neither is a net that a repair after the hold buffers would mend, and the
estimate at global route shows no slew miss there. The cause is not yet found.
