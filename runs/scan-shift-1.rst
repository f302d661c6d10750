scan-shift-1: shift through the placed bank
============================================

``make scan-shift-bank`` (``tests/scan_shift_bank.sh``) checked the placed bank
of bank-place-6 (``build/amo_bank/results/asap7/amo_bank/base/3_place.odb``,
8286 scan flops). OpenROAD wrote the netlist without supply pins, and
``tests/scan_chains.py`` traced each chain from ``scan_in[i]`` through buffers,
inverters and the SI to QN path of every scan flop to ``scan_out[i]``. Icarus
Verilog 13.0 then simulated the netlist with the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, the register-file models in
``macros/`` and ``tests/ICGx1_ASAP7_75t_R.v``. The testbench
``tests/scan_shift_bank_tb.sv`` holds ``scan_en`` and ``scan_mode`` at 1 and
shifts a pseudo-random pattern for the longest chain plus 64 cycles at a 10 ns
period. Each ``scan_out`` bit from the shift that equals the chain length on is
compared with the bit shifted in that many cycles earlier, inverted for an odd
chain. The run took 2 min 31 s.

The kit ships Verilog models of the R cells only. The netlist also uses L and
SL cells (about 14,600 and 3,900 of them, including every ``SDFHx1``), so the
script reads each model file again with the suffix changed, under
``build/checks/scan_shift/cells/``. The kit's own ``ICGx1_ASAP7_75t_R`` is
left out in favour of the project's model.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Output
     - Bits compared
     - Mismatches
   * - 0
     - 1035
     - inverted
     - 66
     - 0
   * - 1, 2, 3
     - 1036
     - true
     - 65
     - 0
   * - 4
     - 1035
     - inverted
     - 66
     - 0
   * - 5, 6, 7
     - 1036
     - true
     - 65
     - 0

The traced lengths and polarities agree with the ``FLW-0903`` lines that
``flow/amo_bank/scan.tcl`` logged for the same run in ``3_3_place_gp.log``.
Each chain inverts once per flop, so no inverter lies inside a chain. Result::

    scan_chains: 8286 scan flops on 8 chains
    SCAN-SHIFT PASS: 8 chains shift 1100 cycles of a pseudo-random pattern

Bad inputs
----------

Both were passed with ``SCAN_SHIFT_NETLIST``, which skips the netlist step.

One chain link cut (``build/checks/bad/amo_bank_cut.v``, SI of
``ctrl_busy$_SDFF_PN0_`` tied to ``1'b0`` by ``sed``). The trace stops and no
simulation is run::

    scan_chains: chain 5: after 744 flops net _00026_ reaches nothing
    scan_chains: 292 of 8286 scan flops are on no chain
    scan_chains: 2 errors
    SCAN-SHIFT FAIL: chain lengths could not be determined from build/checks/bad/amo_bank_cut.v

The test enable of one clock gate tied low (``build/checks/bad/amo_bank_gate.v``,
SE of ``u_fill.u_gate.u_icg`` tied to ``1'b0``). The chains still trace as
before, but the 518 flops behind that gate see an X clock in shift mode::

    scan_shift: chain 0 after shift 1035: scan_out x, expected 0
    scan_shift: chain 1 after shift 1036: scan_out x, expected 0
    scan_shift: chain 2 after shift 1036: scan_out x, expected 0
    ...
    SCAN-SHIFT FAIL: 3 of 8 chains do not shift the pattern

Both make runs exited with status 2.

Not covered
-----------

The top's 16 chains are not stitched yet, so only the bank is checked. The
simulation has zero delay, so hold on the chain links and the clock skew after
clock tree synthesis are left to static timing in the ``shift`` mode. Only the
placed database is checked, not the database after clock tree synthesis,
routing or the final one. Capture (``scan_en`` low) and the scan
behaviour of the register-file macros are not simulated.
