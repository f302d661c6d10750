================================
Lyttelton-AMO integration notes
================================

Lyttelton-AMO is delivered as one hard block, ``lyttelton_amo``, that contains
eight instances of the hardened partition ``amo_bank``. The chip sees only the
top level. Its ports, formats and register map are defined in the Lyttelton-AMO
interface, and its budgets in the Lyttelton-AMO specification, section Port
timing budgets.

Hand-off views
--------------

Both revisions are delivered. The engineering sample (``base``) is the routed
design as built. The production stepping (``prod``) is the same database after
the hold and transition ECO, with a list of the cells that the ECO added,
resized or moved and the timing figures before and after it. None of these
views has been built yet, so the table is the plan.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Views
     - Use
   * - ``amo_bank``
     - GDS, LEF, Liberty (slow, fast, typical), netlist, SPEF, SDC for ``func``
       and ``shift``
     - building and timing the top, and completing a flat netlist of the
       block
   * - ``lyttelton_amo``
     - GDS, LEF, Liberty (slow, fast, typical), netlist, SPEF, SDC for ``func``
       and ``shift``
     - chip floorplan, timing and physical verification

The top netlist instantiates the bank by name, so a flat netlist for the chip
needs the bank netlist as well. Timing figures through the data macros rest on
a typical-only Liberty model and are estimates.

Footprint
---------

The block is a rectangle of 591.84 x 289.44 um (171,302 um2), set by a bank
of 137.916 x 98.55 um and a spine of 90 um (Lyttelton-AMO specification,
section Die and spine). These are the floorplan's figures from its trial to
global route (run top-fp-1); the top has not yet been routed on this outline.
The pins of each edge and their layers are listed in the Lyttelton-AMO
specification, section Pins and layers.

Clocks and resets
-----------------

Only ``core_clk`` (1.0 GHz, 10 ns in shift mode) enters the block. The 500 MHz
register clock is made inside by gating ``core_clk``, and no chip clock should
be brought to the AXI4-Lite port. ``core_rst_n`` and ``reg_rst_n`` are
asynchronous, active low, and synchronized inside, each in its domain. Each
must be held low for at least 16 ``core_clk`` cycles. Both pins low together
for at least three ``core_clk`` cycles make a reset of both domains. Otherwise
one pin must rise at least three ``core_clk`` cycles before the other falls. A
power-on reset is a reset of both domains, which also clears the count of reads
outstanding at the host memory and the record of a packet open at the ingress.
Either reset can then be used alone, as described in the Lyttelton-AMO
interface, section Clocks and resets.

AXI4-Lite master
----------------

The AXI4-Lite port is timed on ``reg_clk``, which is not a port. The master
must run on ``core_clk`` and use ``reg_clk_phase`` as its clock enable. It
drives new values and samples the block outputs only at a ``core_clk`` edge
that ends a cycle in which ``reg_clk_phase`` is high. ``reg_clk_phase`` is a
registered output with a 500 ps budget. Its phase runs through a reset of
either domain alone and restarts after a reset of both domains, so a master
must follow it rather than count cycles. Each AXI signal has 1.0 ns of the
2.0 ns ``reg_clk`` period outside the block.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Ports
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, not
       registered
   * - Chains
     - 16, each through four bank chains and part of the top
   * - Length
     - about 4,200 flip-flops per chain planned, about 4,700 at the counts
       measured so far
   * - Shift clock
     - ``core_clk`` at 100 MHz with ``scan_mode`` high, all clock gates open
   * - Crossings
     - a lockup latch wherever a chain leaves a bank
   * - Functional mode
     - ``scan_en`` and ``scan_mode`` tied low

The chains are stitched after synthesis. Their order and lengths will be
written out with the netlist once they exist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M7. The
top grid uses M6 and M7 straps over the whole die and adds rails and M5 straps
in the spine. The grid of each bank uses M1 and M2 rails and M5 straps. The
block routes signals up to M7, so chip routing over it starts at M8.

The static IR-drop budget of the block of 3% per rail is measured from its M7
pins, 2% in the top and 1% inside each bank. Drop in the chip grid comes on top
of it. The macro power used in the analysis is 4 mW for each of the 32
``fakeregfile_128x64`` and 3 mW for each of the 8 ``fakeregfile_64x64``, 152 mW
in all. The drop has not been measured yet.

Host memory
-----------

The block sends line reads and line writebacks and relies on the host memory
to:

* order a read after all earlier accepted writes to the same line,
* return exactly one response for each read and none for a write, in any order,
* hold no outstanding read when both reset pins are low together, either by
  answering every read first or by being reset with them.

Responses that arrive while the core reset is asserted are not accepted and
must be held. After the release they are discarded, and no request is sent
until every read made before the reset has been answered.
