four-state-1: reset of the RTL from an unknown state
=====================================================

``make four-state`` (``tests/four_state.sh``) simulated ``lyttelton_amo`` with
Icarus Verilog 13.0 from the RTL of commit f1d3224, with both levels, the
register-file models in ``macros/`` and the clock gate model
``tests/ICGx1_ASAP7_75t_R.v``. Every register, latch and memory starts at X.
The testbench ``tests/four_state_tb.sv`` holds both resets for 20 cycles with
the clock running, releases them together and checks the 11 control outputs
at every rising edge from the fourth after the release, which is the edge by
which the core domain has left reset (Lyttelton-AMO interface, section Clocks
and resets). After 16 idle cycles it reads ID on AXI4-Lite. The run took 13 s.

Icarus could not read five modules, so these were elaborated by Yosys
(``read_slang``, ``proc``) and simulated as the Verilog that Yosys writes.
All other modules were simulated from their RTL.

.. list-table::
   :header-rows: 1

   * - Module
     - Construct that Icarus 13.0 rejects
   * - ``amo_bank_memreq``, ``amo_bank_pending``, ``amo_bank_queue``
     - assignment pattern with member names (``'{write: 1'b1, ...}``), a syntax error
   * - ``amo_ingress``, ``amo_dispatch``
     - variable index followed by a part select on a packed array of two or
       more dimensions (``flit_address[lane][60:10]``), "Array index
       expressions must be constant here"
   * - ``amo_bank_pending``
     - conditional of two enum constants assigned to an enum
       (``state <= candidate_valid ? REPLAY_LOAD : REPLAY_IDLE``), "This
       assignment requires an explicit cast"

In the Yosys output an ``if`` on an X condition gives X on every bit that
depends on it, where the RTL would take the ``else`` branch. Those five
modules are therefore checked more pessimistically than the rest.

Result on the RTL::

    FOUR-STATE PASS: 11 control outputs known on 39 edges after reset, ID read 0x414d4f01

The controls were already known from the fourth edge after the start of the
reset, and ``mem_req_write`` is cleared by the reset. The data outputs (for
example ``mem_req_addr``) stay X, which is expected because they have no reset
and are qualified by their valid.

Bad input
---------

A copy of ``rtl/amo_regs.sv`` under ``build/checks/bad/`` has the line
``rvalid_q <= 1'b0;`` removed from the reset branch of the read channel. It was
passed as ``make four-state FOUR_STATE_RTL_OVERRIDE=build/checks/bad/amo_regs.sv``::

    four_state: rtl/amo_regs.sv replaced by build/checks/bad/amo_regs.sv
    four_state: edge 4 after release: axi_rvalid is x
    ...
    four_state: 161 of 161 edges after reset with an unknown control output
    four_state: no read response from ID within 64 register cycles
    FOUR-STATE FAIL: 2 failed checks, listed above

The make target exited with status 2.

Not covered
-----------

Only one reset of both domains from power-up is simulated. Separate core and
register resets, a reset in the middle of traffic and any packet, memory or
flush traffic are not exercised, and the outputs are not checked during the
reset. The netlist is not simulated in four states.

A missing reset that the RTL's optimistic ``if`` hides is not found. With the
reset of ``read_held`` removed from ``amo_regs`` instead of that of
``rvalid_q`` (``build/checks/bad/read_held/amo_regs.sv``), the run passed::

    FOUR-STATE PASS: 11 control outputs known on 39 edges after reset, ID read 0x414d4f01

``read_held`` stays X until the first read address is accepted, but
``read_now`` is only used as an ``if`` condition, so the X never reaches an
output and the read sets the register to a known value.
