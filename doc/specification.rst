============================
Lyttelton-AMO specification
============================

Lyttelton-AMO is the remote atomic unit of the NIC. It applies non-fetching
updates (64-bit add, AND, OR and XOR) to scattered 8-byte words of host memory
and returns only a completion record for each packet. Packets arrive as 512-bit
flits, each element is hashed to one of eight identical banks, and each bank
keeps a small write-back cache of the lines it owns. The block is built in the
ASAP7 PDK at 1.0 GHz as one top level (``lyttelton_amo``) and one hardened
partition (``amo_bank``) placed eight times.

What is seen at the ports and registers is defined in the Lyttelton-AMO
interface, which is the reference for verification. This document describes how
the design meets it.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Corners
     - SS, 0.63 V, 100 C for setup and hold, FF for hold
   * - Clocks
     - ``core_clk`` 1.0 GHz, ``reg_clk`` 500 MHz divided from it, scan shift
       100 MHz
   * - Uncertainty
     - 30 ps setup, 5 ps hold (10 ps hold in the ``prod`` revision)
   * - Skew
     - 80 ps within a bank, 100 ps across the hierarchy, 25 ps at boundary
       registers
   * - Cells
     - SLVT at most 25% of cells, hold buffers under 8% of cell area
   * - Maximum transition
     - 200 ps on data nets (140 ps in the ``prod`` revision)
   * - Static IR drop
     - 3% per rail, 1% inside a bank and 2% in the top
   * - Routing layers
     - M1 to M5 in a bank, up to M7 in the top
   * - Throughput
     - one four-element flit per cycle while elements hit and spread across
       banks, one element per cycle for a run to one bank
   * - Hit latency
     - at most 12 cycles from ingress flit to completion

The design has two modes, functional (``func``) and scan shift (``shift``), and
two revisions. The engineering sample (``base``) keeps the margins above. The
production stepping (``prod``) is made from the routed ``base`` databases by an
ECO script that meets the tighter hold uncertainty and transition limit while
the clock tree and macros stay frozen and at most 3% of cells change.

Packet handling
---------------

A packet is a header flit followed by data flits of four 128-bit elements. The
header carries the opcode, a 16-bit packet identifier and the element count N.
Each element holds a byte address and a 64-bit operand. The formats are given
in the Lyttelton-AMO interface, section Packets.

The ingress takes one flit per cycle. A header takes one of 16 packet slots, or
waits while all of them are in use. Each element with index below N is hashed
to its bank and sent there with its slot number and the packet opcode. The bank
applies the update to its cached copy of the line and reports a retire event
with the slot. The packet tracker counts dispatched and retired elements for
each slot. Once the last flit has been dispatched and the two counts agree, the
packet is finished and its completion is queued.

A packet whose number of data flits differs from ceil(N/4) is completed with
status 1 (length error). Elements with an index below N that did arrive are
still applied, and lanes at or beyond N are dropped at dispatch.

Address mapping
---------------

The line address L is addr[63:6] and the word within the line is addr[5:3].
Address bits [2:0] are ignored. The bank is the XOR of the 3-bit groups of L,
so a line lives in one bank only.

.. code-block:: text

   bank = L[2:0] ^ L[5:3] ^ L[8:6] ^ ... ^ L[56:54] ^ {2'b00, L[57]}

Inside a bank the set is addr[12:9] and the tag is addr[63:13] (51 bits).
L[2:0] (addr[8:6]) is not stored, because it follows from the bank number and
the other groups of L. The top rebuilds it when it forms ``mem_req_addr`` from
the ``{tag, set}`` that a bank sends.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Ingress
     - flit register beside the west pins, two skid entries, ``in_ready`` from
       a register
   * - Dispatch window
     - four flits (the two skid entries, the dispatch register and one more),
       bank hash of each lane, one arbiter per bank
   * - Credit counters
     - one per bank, QUEUE_DEPTH credits after reset
   * - Crossbar registers
     - one element register beside each bank
   * - Packet tracker
     - 16 slots, each with the packet identifier and opcode, its dispatched and
       retired counts and its status
   * - Completion queue
     - 16 slot numbers, one entry per cycle
   * - Memory arbiter
     - one request slot per bank, round-robin grant, writeback assembly from
       two 256-bit beats, registered ``mem_req_*`` outputs
   * - Fill stage
     - response queue, epoch check, one fill credit per bank, broadcast
       register
   * - Epoch register
     - one bit, carried in ``mem_req_tag[9]``
   * - Register block
     - AXI4-Lite slave on ``reg_clk``
   * - Event counters
     - seven 32-bit counters in the core domain
   * - Clock divider
     - toggle register and clock gate that make ``reg_clk``
   * - Reset synchronizers
     - two stages for each reset pin, in the domain of that reset

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

The ingress registers each flit next to the pins. ``in_ready`` is driven
straight from a register to meet its 650 ps output budget, so one more flit can
arrive after the ingress decides to stop, and two skid entries hold it. Flits
wait in a dispatch window of four flits, where each lane is hashed to its bank.
The arbiter of each bank takes at most one element per cycle. It serves the
oldest flit in the window that still holds an element for its bank, and within
that flit it takes the lanes round-robin. An element can therefore be passed by
at most three later ones, and an element of a later flit does not pass an
element of an earlier flit in the same bank. Flits leave the window in order,
once all their elements have been taken.

Holding only one flit until its four elements are taken gives about 0.6 flit
per cycle for uniformly scattered hits (1.65 cycles per flit on average). The
four-flit window brings this to about 0.9, and sustained hits spread evenly
across the banks run at one flit per cycle.

A granted element is registered in the crossbar register beside its bank and
enters the bank input queue on the next edge.

Credits and queue depth
~~~~~~~~~~~~~~~~~~~~~~~

The top holds one credit counter per bank, loaded with QUEUE_DEPTH at reset. A
grant takes a credit. The bank registers ``credit_return`` when the element
leaves its queue head, and the top adds that credit into the grant of the same
cycle. The round trip is four cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 1
     - grant in the dispatch window, credit taken
   * - 2
     - element in the crossbar register
   * - 3
     - element in the bank input queue
   * - 4
     - element leaves the queue head, ``credit_return`` registered
   * - 5
     - next grant can use the returned credit

A run of elements to one bank drains at one per cycle only when QUEUE_DEPTH
covers the round trip. With D credits and a four-cycle round trip the rate is
min(1, D/4), so the smallest depth that drains one element per cycle is 4. A
depth of 3 gives 0.75. Each register that floorplanning adds on the element or
credit route lengthens the round trip by one cycle and raises this minimum by
one. Entries beyond the round trip absorb stalls inside the bank (fill bubbles,
replays and readouts) while the window keeps serving other banks. QUEUE_DEPTH
is planned at 8, and 4 to 12 is accepted. It is the main area lever of the bank
(128 bits an entry) and is set after the first synthesis to bring the bank
nearest its planned size.

Packet tracker and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header takes a free slot. Each element carries its slot to the bank and each
bank returns at most one retire event per cycle, so the retired count of a slot
can grow by up to eight in one cycle. When the last flit of a packet has been
dispatched and the two counts agree, the slot is marked finished and its number
enters the completion queue. The queue takes one slot per cycle, lowest slot
first among those finishing together. A slot is freed only when its completion
is accepted (``cpl_valid`` and ``cpl_ready`` both high). With 16 slots and 16
queue entries the queue cannot overflow, and a stalled completion port stops
the ingress once all slots are taken.

Memory arbiter
~~~~~~~~~~~~~~

Each bank has one request slot in the top, registered on both sides of the
boundary. Its free flag drives ``memreq_ready``. The arbiter serves the slots
round-robin. For a writeback it pulls the two 256-bit beats with ``wb_pull``
and assembles them into one 512-bit request. Requests of one bank leave in the
order the bank made them. The host memory is assumed to order a read after an
earlier accepted write to the same line, which together with the request order
keeps a re-miss behind its writeback.

The tag of a request is {epoch, bank, way, set}. Responses may return in any
order and are matched by tag.

Fill stage and epoch
~~~~~~~~~~~~~~~~~~~~

Responses enter a small queue, and ``mem_rsp_ready`` is registered from its
state. A response whose epoch bit differs from the current epoch is discarded
and counted. Any other response is broadcast (512 data bits and the index) to
all banks, with ``fill_valid`` asserted only at the target bank, and only while
the top holds the fill credit of that bank. The broadcast is registered only in
the fill stage and in the bank fill register, because a register on both sides
would add about 6,000 flip-flops to the top.

The epoch bit toggles at each release of the core reset and is cleared only
while both resets are asserted. A response to a request made before a core
reset therefore carries the old epoch and is discarded, even when a new miss
has since reserved the same way and set.

Register block and flush
~~~~~~~~~~~~~~~~~~~~~~~~

The register block runs on ``reg_clk`` and holds the identifier, the control
register, the status register and the read path of the event counters. The
counters themselves count in the core domain. The register map is in the
Lyttelton-AMO interface, section Registers.

A flush writes back all dirty lines and invalidates all lines. Once it is
requested, the ingress dispatches no further header. The packets in flight
complete, the top pulses ``ctrl_flush`` to the banks, each bank walks its 64
lines, and the flush ends when all banks are idle and no memory request is
pending in the arbiter or on the port. Stopping at a header rather than at the
next flit lets a packet that is already being dispatched complete, which it
must do before the walk can start.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Input queue
     - QUEUE_DEPTH entries of {tag, set, word, operand, opcode, slot}
   * - Tags
     - 64 lines of {tag, valid, dirty, busy} in flip-flops, 16 sets of 4 ways,
       tree pseudo-LRU per set
   * - Data
     - four ``fakeregfile_128x64`` macros. Macro k holds words 2k and 2k+1 of
       each line at address {way, set, word[0]}
   * - Pending table
     - 64 entries of {line, word, opcode, slot, next}, a free list, a head and
       tail pointer per line. Operands in one ``fakeregfile_64x64`` at the
       index of the entry
   * - RMW pipeline
     - S0 lookup, S1 read, S2 execute, S3 write
   * - Miss path
     - request queue of four reads and writebacks in order, one 512-bit
       writeback buffer read out as two beats
   * - Fill register
     - 512 bits and the line index, written into the data macros in two cycles

The macro wrappers read the old word when a word is written on the same edge,
and hold their read data while the read enable is low.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - S0
     - compares the tag at the queue head with the four ways of its set,
       presents the read address of the data macros, and sends the head on to
       S1, appends it to the pending table, or holds it
   * - S1
     - registers the read data of the macros and compares the word address with
       the three newest results
   * - S2
     - selects the newest value of the word, applies the opcode and registers
       the result and the retire event
   * - S3
     - writes the result into the data macro

A hit on a line that is not busy enters S1 and sets the dirty bit of the line
in the same cycle. Setting it in S0 rather than at S3 matters because a victim
chosen a cycle later must not be judged clean while an update to it is still in
the pipeline.

Forwarding
~~~~~~~~~~

The accumulate loop (forward select, 64-bit add or logic operation, result
select) fits in one cycle, so repeated updates to one word enter the pipeline
in consecutive cycles. An update A whose read is sampled at edge a writes its
result at edge a+3. A later update C to the same word read at edge a+d takes
the word from:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Distance d
     - Source selected in S2
   * - 1
     - the S2 result register
   * - 2
     - the word held in S3
   * - 3
     - the word written at the read edge of C, kept one cycle, because the
       macro returns the old word
   * - 4 or more
     - the read data of the macro

When several sources match, the newest wins.

Miss path
~~~~~~~~~

A miss, or a hit on a busy line, appends the element and its operand to the
pending table at the tail of the list for its line. A miss also reserves a
victim way, writes the new tag and marks the line busy. The victim is an
invalid way that is not busy if the set has one, and otherwise the way that the
pseudo-LRU tree picks among ways that are not busy.

For a dirty victim the writeback request enters the request queue in the same
cycle, ahead of the read for the new line, so a later miss to the victim
address queues behind the writeback. The victim data is read out into the
writeback buffer in two cycles of four macro reads, once all older operations
on that line has left S3. The readout uses the read ports, so S0 starts nothing
in those two cycles. A request is presented to the top only when it reaches the
head of the queue, and a writeback only once its buffer is full. The buffer is
free again after the second ``wb_pull``.

Fill and replay
~~~~~~~~~~~~~~~

When a fill lands in the fill register, S0 starts nothing for two cycles. The
fill is written into the reserved line when those two empty slots reach S3,
four macros at a time, so fill writes do not meet S3 writes of updates. The
bank pulses ``fill_credit`` after the second write. A fill for a line that is
not waiting for one is discarded at once, counted, and its credit returned.

The pending list of the line is then replayed from its head, one entry per
cycle, ahead of the input queue. Replays go through S1 to S3 with the same
forwarding as hits and each produces a retire event. While the line is busy,
new elements for it join the tail of its list, so updates to one word apply in
arrival order. The line stops being busy when its list is empty.

Stalls
~~~~~~

The queue head waits when:

* it needs a pending entry (a miss, or a hit on a busy line) and the pending
  table is full,
* it misses and all four ways of its set are busy,
* it misses with a dirty victim and the writeback buffer still holds an earlier
  eviction,
* it misses and the request queue has no room for both a writeback and a read,
* a fill landed in the last two cycles, a list is being replayed, a victim is
  being read out, or a flush walk is running.

Flush walk
~~~~~~~~~~

On ``ctrl_flush`` the bank walks its lines. Each valid dirty line is read out
and written back through the normal miss path, and all lines are invalidated.
The top sends ``ctrl_flush`` only when no packet is in flight, so no line is
busy during the walk. ``ctrl_busy`` stays high until the walk has finished and
the last writeback beat has been pulled.

Ordering rules
--------------

* Updates to one word apply in the order their flits were accepted at the
  ingress. Within one flit the order is free, since the elements of a flit
  belongs to one packet and one opcode, and the four opcodes are commutative
  and associative.
* The window does not let an element of a later flit pass one of an earlier
  flit in the same bank. The bank input queue is in order, and a busy line
  keeps its updates in list order.
* Requests of one bank reach the host memory in the order the bank made them,
  and the writeback of a dirty victim precedes the read of the line that
  replaced it.
* Completions leave lowest slot first among packets finishing in one cycle,
  which need not be packet order.
* Each place where requests can meet is listed with its outcome in the
  Lyttelton-AMO interface, section Requests that meet.

Latency budget for a hit
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - last flit registered at the ingress
   * - 1
     - dispatch (hash, bank arbitration)
   * - 2
     - crossbar register beside the bank
   * - 3
     - bank input queue
   * - 4
     - S0, read address at the macro
   * - 5
     - S1, read data registered
   * - 6
     - S2, result and retire event registered
   * - 7
     - retire event registered in the top
   * - 8
     - slot counts updated
   * - 9
     - completion registered, ``cpl_valid`` high

The budget is 9 cycles against a requirement of 12, which leaves three cycles
for registers that floorplanning adds to the longest routes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Source
   * - ``core_clk``
     - port, 1.0 ns, clocks everything but the register block
   * - ``reg_clk``
     - ``core_clk`` through a clock gate, 2.0 ns, clocks the register block
   * - shift
     - ``core_clk`` at 10 ns with all clock gates open

``reg_clk`` is ``core_clk`` gated by a toggle register, so its rising edges
fall on every second ``core_clk`` edge and the two clocks are timed together as
one synchronous pair. The toggle register is in the register reset domain.
While the register reset is active the gate is held open, so the register block
sees a clock edge on each core edge during its reset. The toggle drives
``reg_clk_phase``, which is high in the core cycle that ends on a ``reg_clk``
edge. An AXI4-Lite master outside therefore runs on ``core_clk`` with that pin
as its enable, whatever phase the divider takes after a register reset.

All registers use a synchronous reset, because ASAP7 has no scan flip-flop with
an asynchronous reset. Only control registers are reset, and wide datapath
registers are not. Each reset pin enters a two-stage synchronizer in its domain
(``core_rst_n`` on ``core_clk``, ``reg_rst_n`` on ``reg_clk``). The bank takes
the synchronized core reset on ``ctrl_rst_n`` and may register it once more. No
port accepts a transfer while the logic behind it is in reset, so each ready or
valid output is the AND of its register and the inverse of the synchronized
reset of its domain.

A core reset alone clears the caches (dirty data is discarded), the queues, the
pending tables, the packet slots and the event counters, cancels a flush in
progress, and toggles the epoch when it is released. The register block keeps
its contents and keeps answering on AXI4-Lite. A register reset alone restores
the register block and the clock divider and leaves traffic and the counters
untouched. Both resets together also clear the epoch. The behaviour seen at the
ports is listed in the Lyttelton-AMO interface, section Resets.

Scan
----

Each bank has eight chains, and the top has further flip-flops. The top
stitches them into 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
with a lockup latch wherever a chain leaves a bank, since the clock latency of
a bank differs from that of the top. No chain ends on the first stage of a
synchronizer. In shift mode ``scan_mode`` opens all clock gates, so the chains
shift on ``core_clk``. The scan ports are not registered, because a
scan-replaced register would then sit in the path of the scan enable.

With about 7,600 flip-flops per bank and about 6,000 in the top, the chains
hold about 67,000 flip-flops, or about 4,200 each. At the 100 MHz shift clock
one load takes about 42 us. These figures are planned and follow the first
synthesis.

Scan flip-flops are swapped in after synthesis by a script in the flow, because
the stock scan insertion fails on ASAP7.

Partitions and floorplan
------------------------

The top is a rectangle. The banks stand in two rows of four about a horizontal
spine that holds the top-level logic, with channels of at most 12 um between
banks. The lower row uses the same master mirrored about the x axis, so the
pins of all banks face the spine.

Bank size
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 7,600 scan flip-flops at 0.36 um2 (``SDFHx1``)
     - 2,770
   * - 4 x ``fakeregfile_128x64`` at 8.36 x 33.6 um
     - 1,124
   * - 1 x ``fakeregfile_64x64`` at 8.36 x 28.0 um
     - 234
   * - Flip-flops and macros
     - 4,128
   * - 18,400 other cells at about 0.12 um2
     - 2,200
   * - Clock tree, taps and hold repair
     - about 400
   * - Total placed area
     - about 6,700

At 52% utilization (cells, taps and macros over the core) this needs 6,700 /
0.52 = 12,900 um2. The bank is planned at 160 x 80 um (12,800 um2), about twice
as wide as deep. The flip-flops and macros alone already take 32% of it. The
final size is set from the first synthesis.

The bank has about 1,000 signal pins, all on its spine edge on M5. A 160 um
edge holds 3,330 M5 tracks at the 48 nm pitch, which is one pin per three
tracks. The five macros stand along the far edge, paired so that their pin
edges face a common channel toward the logic. The queue and the S0 logic sit
near the pins, and the pipeline between the macros and the tags. Register
groups that load together (a tag entry, a pending entry, a queue entry, the
fill and writeback registers) are clock-gated, so they need no enable
multiplexers.

Die and spine
~~~~~~~~~~~~~

Four banks of 160 um and three channels of 12 um give 4 x 160 + 3 x 12 = 676
um, so the die is about 680 um wide.

The height of the spine is set by the routing along it. At its busiest point,
near the middle, it carries:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Route
     - Wires
   * - four element lanes eastward (128 bits, opcode, slot and valid each)
     - about 540
   * - fill broadcast both ways from the middle (data, index, per-bank valid
       and credit)
     - about 530
   * - writeback beats toward the arbiter in the middle (distributed mux)
     - about 260
   * - requests of four banks toward the arbiter
     - about 260
   * - retire events, credits and control
     - about 80
   * - Total
     - about 1,670

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 =
36.4 tracks per um. Taking half of them for these buses, since the rest carries
local routing and the M6 power straps, gives about 18 per um, so the spine
needs 1,670 / 18 = 93 um. The spine is planned at 90 um, which makes the die
about 680 x 250 um. The 17,000 cells of the top take about 3,500 um2, only 6%
of the spine, so routing and not placement sets its height. The figure is
planned and is set after placement.

The spine carries the element lanes eastward from the ingress, the fill
broadcast both ways from the middle, and the writeback beats as a distributed
multiplexer toward the arbiter in the middle. The register block and the packet
tracker sit at the east end, next to the completion and AXI4-Lite pins.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West
     - ``in_*``
   * - North, middle half
     - ``mem_*``
   * - East
     - ``cpl_*``, ``axi_*``, ``reg_clk_phase``
   * - Bank spine edge
     - all bank signal pins, on M5

The clock, reset and scan pins are placed by the floorplan script near their
loads. A bank routes on M1 to M5 and leaves M6 and M7 free. The top routes up
to M7, and the host-memory buses cross the upper row of banks on M6 and M7.

Boundary registers
~~~~~~~~~~~~~~~~~~

The element, retire and memory-request ports are registered on both sides of
the boundary, leaving about a third of the cycle to the wire and buffers in
each half. The fill broadcast is registered only in the fill stage and the bank
fill register, the writeback beats only in the bank, and the credit only in the
bank. The scan ports are not registered.

About 5,300 bits cross from the top into the banks with about 15 ps of hold
slack at zero skew. Left at the 100 ps hierarchy skew target, hold repair on
these bits alone would need about 26,000 buffers. Boundary registers therefore
get a separate skew budget of 25 ps at both corners, and the top clock tree is
balanced to the clock latency of the bank views at each corner, which keeps the
repair within the hold-buffer cap.

Power grid and IR drop
----------------------

Each bank has M1 and M2 rails and M4 and M5 straps, with its power pins on M5.
The top adds M6 and M7 straps over the whole die, connected to the banks' M5
pins, and gives the spine logic rails and lower straps. The supply pins of the
block are on M7.

The drops in a bank and in the top add, so the 3% per rail is split into 1%
inside a bank, measured from its M5 pins, and 2% in the top, measured from the
M7 pins of the block to the bank pins and the spine cells. The top grid carries
the larger share because it feeds eight banks through long straps. Macro power
is taken as 4 mW for each ``fakeregfile_128x64`` and 3 mW for each
``fakeregfile_64x64``, which is 4 x 4 + 3 = 19 mW per bank and 152 mW for the
die. Logic power comes from the activity of the workload run.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Level
     - Cells (planned)
     - Macros
   * - ``amo_bank``
     - 26,000
     - 4 x ``fakeregfile_128x64``, 1 x ``fakeregfile_64x64``
   * - ``lyttelton_amo`` own logic
     - 17,000
     - none
   * - Total
     - 225,000
     - 40

The total is 8 x 26,000 + 17,000 = 225,000 cells. These figures are planned.
Measured counts from synthesis and placement will replace them. The sign-off
limits carry 52,000 cells for the bank and 34,000 for the netlist of the top as
their planned size, twice the estimates above.

Port timing budgets
-------------------

A budget is the input or output delay outside the block, relative to the rising
edge of the port clock at the slow corner. What is left inside is the period
less the budget and the 30 ps setup uncertainty. Each port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. In shift mode each port of both
levels has 3.0 ns of the 10 ns period.

Top-level budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Ports
     - Clock
     - Budget
     - Left inside
   * - ``in_valid``, ``in_data``, ``in_last``
     - ``core_clk``
     - 650 ps in
     - 320 ps, straight into a register
   * - ``in_ready``
     - ``core_clk``
     - 650 ps out
     - 320 ps, straight from a register
   * - ``mem_*``
     - ``core_clk``
     - 450 ps in and out
     - 520 ps
   * - ``cpl_*``
     - ``core_clk``
     - 400 ps in and out
     - 570 ps
   * - ``axi_*``
     - ``reg_clk``
     - 1.0 ns in and out
     - 970 ps of the 2.0 ns period
   * - ``reg_clk_phase``
     - ``core_clk``
     - 500 ps out
     - 470 ps, from a register
   * - ``scan_*`` in ``func``
     - ``core_clk``
     - 500 ps in and out
     - 470 ps

The classifier of the receive pipeline spends most of the cycle on both sides
of the ingress pins, so the 650 ps budgets leave about a third of the cycle
inside. The statement of work gives no budget for ``reg_clk_phase``, so it gets
half the core period as a registered output.

Bank budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Ports
     - Budget
     - Left inside
   * - ``elem_*``, ``memreq_ready``, ``wb_pull``, ``ctrl_flush``,
       ``ctrl_rst_n``, ``fill_valid``
     - 450 ps in
     - 520 ps
   * - ``fill_index``, ``fill_data``
     - 600 ps in
     - 370 ps
   * - ``retire_*``, ``memreq_valid``, ``memreq_write``, ``memreq_line``,
       ``memreq_index``, ``fill_credit``, ``ctrl_busy``, ``ctrl_hit``,
       ``ctrl_fill_discard``
     - 450 ps out
     - 520 ps
   * - ``credit_return``, ``wb_data``
     - 600 ps out
     - 370 ps
   * - ``scan_*`` in ``func``
     - 500 ps in and out
     - 470 ps

All bank ports are on ``core_clk``. Ports registered on both sides of the
boundary get 450 ps outside, which leaves about a third of the cycle to each
half once clock-to-output and setup are taken off. The fill broadcast, the
credit and the writeback beats cross the spine with a register on one side
only, so they get the larger share outside and the bank drives or captures them
close to its pins.

The data macros' clock-to-output (218 ps) and setup (50 ps) come from a
typical-only Liberty model, so paths through a macro are estimates until a
slow-corner model is available.

Model checking
--------------

The results are in the chapter *Model checking of the bank*.
