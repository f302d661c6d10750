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
The ECO changes as little as it can: it first swaps cells to another Vt of the
same footprint on the routed database, to a faster one on setup paths and at
drivers over the transition limit and to a slower one on paths that miss hold
where setup allows, so that no wire changes. Only where that leaves a miss
outside the frozen clock tree does it add buffers and route the block again
(``flow/eco.mk``).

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
     - flit register beside the west pins, ``in_ready`` from a register, bank
       hash of each lane
   * - Dispatch window
     - four hashed flits, one arbiter and one element register per bank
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
     - response queue, one fill credit per bank, broadcast register, count of
       reads outstanding at the host
   * - Register block
     - AXI4-Lite slave on ``reg_clk``
   * - Event counters
     - seven 32-bit counters in the core domain
   * - Clock divider
     - toggle register and clock gate that make ``reg_clk``
   * - Reset synchronizers
     - two stages for each reset pin, in the domain of that reset, and a
       register copy of the core reset for each unit and each bank

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

The ingress registers each flit next to the pins. ``in_ready`` is driven
straight from a register to meet its 650 ps output budget, so it is decided a
cycle ahead. The ready register counts the window entries in use, the flit in
the pin register and the flit that may still arrive at the next edge, and it
rises only while all of them fit in the window. No skid entries are needed.

The bank of each lane is hashed from the pin register in a cycle of its own,
and the flit is written with its lane banks into a dispatch window of four
flits. The 19-input XOR fold of the hash and the arbitration over 16 sources
did not fit one cycle together. The arbiter of each bank takes at most one
element per cycle. It serves the oldest flit in the window that still holds an
element for its bank, and within that flit it takes the lanes round-robin. An
element can therefore be passed by at most three later ones, and an element of
a later flit does not pass an element of an earlier flit in the same bank.
Flits leave the window in order, one cycle after their last element has been
taken.

Holding only one flit until its four elements are taken gives about 0.6 flit
per cycle for uniformly scattered hits (1.65 cycles per flit on average). The
four-flit window brings this to about 0.9, and sustained hits spread evenly
across the banks run at one flit per cycle.

A granted element is registered in the element register of its bank in the
dispatch unit, then in the crossbar register beside the bank, and enters the
bank input queue on the next edge.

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
was planned at 8, with 4 to 12 accepted, and was to be set after the first
synthesis to bring the bank nearest its planned size.

QUEUE_DEPTH is 4 (``amo_pkg``). The first synthesis of the bank measured the
cost of a queue entry:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - QUEUE_DEPTH
     - Cells
     - Flip-flops
     - Run
   * - 8
     - 33,396
     - 8,597
     - bank-synth-1
   * - 4
     - 32,009
     - 8,082
     - bank-synth-2
   * - one entry
     - 347
     - 129
     -

Depth 4 is the nearest to the planned 26,000 cells and is still 23% over. It
equals the round trip, so a run to one bank still drains one element per cycle,
with no slack for a register added on the element or credit route.

Packet tracker and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header takes a free slot. Each element carries its slot to the bank and each
bank returns at most one retire event per cycle, so the retired count of a slot
can grow by up to eight in one cycle. When the last flit of a packet has been
dispatched and the two counts agree, the slot is marked finished. The lowest
slot among those finishing together is picked and registered, the others wait
for later cycles, and the picked slot enters the completion queue on the next
edge, one slot per cycle. A slot is freed only when its completion is accepted
(``cpl_valid`` and ``cpl_ready`` both high). With 16 slots and 16 queue entries
the queue cannot overflow, and a stalled completion port stops the ingress once
all slots are taken.

Late inputs
~~~~~~~~~~~

``cpl_ready`` (400 ps budget) and the ``credit_return`` of each bank (after its
crossing of the spine) arrive late in the cycle. Each of them only selects
between two next states that are formed without it, as the last gate before the
registers. Before this change run top-place-1 missed by 253 ps on the
``cpl_ready`` paths and by 213 ps on the credit paths. No placement has been
run with it yet.

The selects have these effects:

* A dispatch window entry leaves one cycle after its last element is taken.
  The window count sent to the ingress already subtracts entries that leave at
  the next edge, so the ingress sees the room as before.
* The credit is still added into the grant in the cycle it arrives, so the
  round trip stays four cycles.
* The tracker's in-flight count (``slots_in_flight``) sees a slot's release one
  cycle late. This delays a header or the start of a flush by one cycle, and
  only when they wait for that count.

Memory arbiter
~~~~~~~~~~~~~~

Each bank has one request slot in the top, registered on both sides of the
boundary. Its free flag drives ``memreq_ready``. The arbiter serves the slots
round-robin. For a writeback it pulls the two 256-bit beats with ``wb_pull``
and assembles them into one 512-bit request. Requests of one bank leave in the
order the bank made them. The bank reloads its request output register only
when it is empty, so that ``memreq_ready`` drives a single flop. The arbiter
therefore sends at most one request every two cycles for each bank. The host
memory is assumed to order a read after an earlier accepted write to the same
line, which together with the request order keeps a re-miss behind its
writeback.

The tag of a request is {0, bank, way, set}. Responses may return in any order
and are matched by tag.

Fill stage
~~~~~~~~~~

Responses enter a small queue, and ``mem_rsp_ready`` is registered from its
state. Each response is broadcast (512 data bits and the index) to
all banks, with ``fill_valid`` asserted only at the target bank, and only while
the top holds the fill credit of that bank. The broadcast is registered only in
the fill stage and in the bank fill register, because a register on both sides
would add about 6,000 flip-flops to the top.

A read made before a core reset can be answered after it, when a new miss may
have reserved the same way and set, so its response must never reach a bank.
The fill stage counts the reads that the host memory has accepted and not yet
answered, in a 10-bit counter (at most 512 reads, one for each line of the
eight banks) that only a reset of both domains clears. When a core reset ends
with the count above zero, the fill stage raises ``mem_rsp_ready``, drops and
counts every response, and holds the arbiter's grant until the count is zero.
The host memory must hold no read when both reset pins are low together. An
earlier design marked requests with a one-bit epoch that toggled at each core
reset. Two core resets within one read's latency, or a reset of both domains,
brought the epoch back to the value of the old read, so its response was
written as the fill of a new read of the same way and set.

Register block and flush
~~~~~~~~~~~~~~~~~~~~~~~~

The register block runs on ``reg_clk`` and holds the identifier, the control
register, the status register and the read path of the event counters. The
counters themselves count in the core domain. The register map is in the
Lyttelton-AMO interface, section Registers.

A flush writes back all dirty lines and invalidates all lines. Once it is
requested, the ingress dispatches no further header. The packets in flight
complete, the top pulses ``ctrl_flush`` to the banks, each bank walks its 64
lines, and the flush ends when all banks are idle, no memory request is pending
in the arbiter or on the port, and no response waits in the fill stage.
Stopping at a header rather than at the next flit lets a packet that is already
being dispatched complete, which it must do before the walk can start.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Input queue
     - QUEUE_DEPTH (4) entries of {tag, set, word, operand, opcode, slot},
       the head register being one of them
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
     - compares the tag at the queue head with the tag copies of the lookup
       set, presents the read address of the data macros, and sends the head
       on to S1, appends it to the pending table, or holds it
   * - S1
     - registers the read data of the macros and compares the word address with
       the three newest results
   * - S2
     - selects the newest value of the word, applies the opcode and registers
       the result and the retire event
   * - S3
     - writes the result into the data macro

S0 does not read the tags from the 64 entries. Four registers hold copies of
the tags of the lookup set, loaded in the cycle before from the set that is
looked up next. That is the set of the queue head, of the next queue entry, or
of ``elem_set`` when an element arrives at an empty queue. A tag installed into
that set in the same cycle is written into its copy as well. The valid, dirty
and busy bits and the pseudo-LRU bits are few, so they are read from their
arrays through the registered lookup set. The set decode and the 51-bit way
multiplexers were on the worst paths of runs bank-place-2 and bank-place-3.
After the change the worst paths of runs bank-place-4 and bank-place-5 start at
the ``elem_set`` port and end in the copies.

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

Every line is brought in by a miss, and the first replay after its fill sets
the dirty bit before the line stops being busy. A valid line that is not busy
is therefore always dirty, and every eviction of a valid line writes back. The
bank models found this and check it (chapter *Model checking of the bank*,
section Decisions).

For a dirty victim the writeback request enters the request queue in the same
cycle, ahead of the read for the new line, so a later miss to the victim
address queues behind the writeback. The victim data is read out into the
writeback buffer in two cycles of four macro reads, once all older operations
on that line have left S3. The readout uses the read ports, so S0 starts nothing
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
  belong to one packet and one opcode, and the four opcodes are commutative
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
     - bank hash, flit written into the dispatch window
   * - 2
     - grant, element register of the bank in the dispatch unit
   * - 3
     - crossbar register beside the bank
   * - 4
     - bank input queue head, tag copies of its set
   * - 5
     - S0, read address at the macro
   * - 6
     - S1, read data registered
   * - 7
     - S2, result and retire event registered
   * - 8
     - retire event registered in the top
   * - 9
     - slot counts updated
   * - 10
     - lowest finishing slot picked and registered
   * - 11
     - completion registered, ``cpl_valid`` high

A hit takes 11 cycles against a requirement of 12. The plan had 9. The two
added stages are the hash cycle after the ingress pin register (edge 1) and the
registered slot pick before the completion register (edge 10). One cycle is
left for a register that floorplanning may add on the longest routes.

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
one synchronous pair. The toggle register runs through a reset of
either domain alone, so ``reg_clk`` never has an edge closer than its 2.0 ns
constraint while the other domain is active. Only a reset of both domains
holds the toggle at 0 and the gate open, so that the register block sees an
edge on each core edge during the reset that starts the chip. The toggle drives
``reg_clk_phase``, which is high in the core cycle that ends on a ``reg_clk``
edge. An AXI4-Lite master outside therefore runs on ``core_clk`` with that pin
as its enable, whatever phase the divider takes after a register reset.

All registers use a synchronous reset, because ASAP7 has no scan flip-flop with
an asynchronous reset. Only control registers are reset, and wide datapath
registers are not. Each reset pin enters a two-stage synchronizer in its domain
on ``core_clk``. The register reset is synchronized on ``core_clk`` rather
than ``reg_clk``, because the divider needs it to make ``reg_clk``, and the
register block takes it through one more register on ``reg_clk``, so that its
AXI4-Lite outputs change only on ``reg_clk`` edges. The
synchronized core reset reaches each unit of the top, and the ``ctrl_rst_n`` of
each bank, through a register copy of its own, so no single flop drives them
all. The copies are released in the same cycle. The bank registers
``ctrl_rst_n`` once more before use.

No port accepts a transfer while the logic behind it is in reset. Each ready or
valid output is the AND of its register and the inverse of the reset of its
unit, with one exception. ``in_ready`` is a register with no gate after it,
because of its 650 ps output budget. It is cleared straight from the
synchronizer output, one cycle before the ingress's own reset copy takes
effect, so it is already low when the logic behind it enters reset.

A core reset alone clears the caches (dirty data is discarded), the queues, the
pending tables, the packet slots and the event counters, and aborts a flush in
progress, which sets the flush-aborted status bit. The register block keeps its
contents and keeps answering on AXI4-Lite. A register reset alone restores the
register block and leaves traffic, the counters, the divider and a flush
untouched, since the flush request is held in the core domain. Three registers
outlive a reset of either domain alone and are cleared only by both together:
the count of reads outstanding at the host, the flush-aborted bit, and the
ingress bit that records a packet open at the pins. The sender of flits is not
reset with the core, so the rest of an open packet is dropped after a core
reset rather than read as a new header. The behaviour seen at the
ports is listed in the Lyttelton-AMO interface, section Clocks and resets.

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
were planned to hold about 67,000 flip-flops, or about 4,200 each, and one load
to take about 42 us at the 100 MHz shift clock. As stitched (run
scan-shift-2) each chain holds 4,677 to 4,686 flip-flops, about 540 of the
top's and 4,140 in four bank chains, so one load takes about 47 us.

Scan flip-flops are swapped in after synthesis by a script in the flow, because
the stock scan insertion fails on ASAP7.

Partitions and floorplan
------------------------

The top is a rectangle. The banks stand in two rows of four about a horizontal
spine that holds the top-level logic. The upper row (banks 0 to 3, west to
east) is placed in R0, and the lower row (banks 4 to 7) uses the same master
mirrored about the x axis (MX), so the pins of all banks face the spine.

Bank size
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (planned)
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

At 52% utilization (cells, taps and macros over the core) the plan needed
6,700 / 0.52 = 12,900 um2 and set the bank at 160 x 80 um, about twice as wide
as deep.

The bank as built was sized from the placed cell area at QUEUE_DEPTH 4. Run
bank-place-2 placed 1.19 times the synthesized cell area (scan flip-flops and
repair), which gives about 5,330 um2 of cells, 1,358 um2 of macros and 72 um2
of taps, and 6,760 / 0.52 = 13,000 um2 of core.

Bank floorplan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As built
   * - Die
     - 137.916 x 98.55 um (13,592 um2)
   * - Core
     - 135.756 x 96.39 um (2,514 sites by 357 rows), 1.08 um inside the die
   * - Macros
     - two columns against the west and east edges of the core, flush with
       its north edge, pin edges facing inward
   * - Signal pins
     - south edge, M5, between the two macro columns with 1 um clear of
       each, 2.4 tracks apart on average

The register files block M1 to M4 over their whole outline, so a net can cross
one only on M5. In a row along the north edge (the first pass) they left
pockets beside the row, and the logic that the placer put there reached the
macro pins only round the macros' south ends, where global route overflowed
(run bank-route-1). The macros therefore stand against the core's edges, with
their backs to the die edge, so that no cell can stand behind one and every
pin edge faces the logic that uses it. The west column holds ``g_data[0]``,
``g_data[1]`` and the operand macro (MY, pins east), the east column
``g_data[2]`` and ``g_data[3]`` (R0, pins west). Three macros need 95.2 um of
height, which sets the core at 96.39 um and, at the 52% area of the bank size
above, its width at 135.756 um.

Each macro pin leaves on its own M4 track. The west column's 628 signal pins
face 96 um of edge, which holds 2,000 M4 tracks, and the east column's 420
pins face 67.7 um and 1,410 tracks, so the pins take about 31% of M4 in
front of each column. The nets then turn onto M3 and M5 in a band of 6.48 um
in front of the pin edge, which holds 180 M3 and 135 M5 tracks. The band takes
cells at half density during global placement, so that at least half of its
vertical tracks stay free for the turns. The bands are removed before
detailed placement, because the detailed placer takes every blockage as hard
(run bank-place-1).

The bank has 1,000 signal pins on the south edge. Two tracks apart they filled
96 um, and global route overflowed by 34 gcells within 8 um of the edge above
the element and fill pins (run bank-fp-2). At 2.6 tracks apart they would
fill 125 um of the 136 um edge and put 46 pins below the macro columns, whose
M1 to M4 blockage leaves such a net only the 1.2 um under the operand macro to
leave by (run bank-signoff-15). They therefore stand between the columns,
1 um clear of each, as far apart as that span allows: 2.4 tracks, 115 um,
centred, in the order the spine carries them:
elements and credit, fill, clock, writeback, requests, retire, control and
scan. Register groups that load together (a tag entry, a pending entry, a
queue entry, the fill and writeback registers) are clock-gated, so they need
no enable multiplexers.

Bank clock tree and last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder builds the bank's tree of ``BUFx12`` buffers with its wires
estimated on M5, where they are routed. It takes the register files' clock
pins off the tree first, since it would otherwise give them a tree of their
own, and afterwards gives each register file a buffer of its own, a copy of
the nearest leaf's driver on that driver's input net, placed at the clock
pins. Hung on the leaf itself, the two clock pins of ``u_operand`` (25 fF
each) made most of that leaf's 60 fF load, and its registers' clock slew came
to 63.8 ps at the typical corner against 60 (run bank-route-11). With the
register files on buffers of their own, the clock slew meets the limit at every
corner (run bank-route-14). A leaf's driver comes
before the registers further down its net, so the register files were clocked
about 100 ps before the latest registers (105.8 ps of skew at the slow corner
on run bank-route-9). Delay is therefore put ahead of each register file's
clock pins, in steps of a ``BUFx4``, until their latest arrival meets the
median arrival of all registers (``flow/lib/clock_balance.tcl``). A step
there adds about 33 ps, not the 18 ps first assumed, and the first form of the
rule added a whole count of steps at once and never took one away:
``g_data[1]`` got four buffers and was clocked 62 ps after the median, and the
routed skew came to 84.1 ps at the slow corner (run bank-route-10). Each pass
now adds or takes away at most one buffer a register file, judged by the delay
that its own chain measures, and the passes repeat until none changes
anything.

Each scan chain follows the clock gates' branches, so that a scan link joins
registers that share a branch, and its output buffer stands at its port: the
repair does not buffer a net that ends at an output port, and a buffer at the
chain's last register drove up to 130 um of wire (315 ps at ``scan_out[5]``
on bank-route-9).

Global route repairs slew 45% inside the limit, to 110 ps, and setup 30 ps
past zero on its own parasitics, since bank-route-9 lost 20 ps of setup from
that estimate to the extracted parasitics, and the extracted slew of the pins
over the production stepping's 140 ps on bank-route-15 was 1.16 times the
estimate at the median and 1.43 at the 90th percentile (grt-trial-1). With the
earlier aim of 160 ps, bank-route-15's routed database held 874 such pins,
which the prod ECO's Vt swaps alone could not mend (eco-prod-2); of those pins,
109 read 110 ps or less on the estimate. An aim of 100 ps cost 12 ps of setup
and 700 more cells than 110 ps at global route (grt-trial-1). With the aim of
110 ps the routed bank held no data pin over 140 ps, and the prod ECO needed
Vt swaps alone (bank-route-16, eco-prod-3). Slew is repaired once
more after the setup repair, whose swaps to a faster Vt load the nets before
them (most at the fast corner, whose input capacitances are larger); on
bank-route-10 three nets of ``elem_set``'s fan-out ended over the limit for
that reason. Hold is repaired 12 ps past zero, so that the 4 to 6 ps that flat
timing loses inside a block stay as margin at sign-off (10 ps left 2.4 ps on
bank-route-10, and 13.8 ps left 8.8 ps on bank-route-11), with its buffers
capped at 2% of the cells. Beyond about 12 ps the repair stalls at 13.2 ps on
a single endpoint and adds buffers that gain nothing (run bank-route-12). The detailed
router runs at most 21 rounds, since its later rounds take about 3 minutes
each, and a second route runs where it still leaves markers. The last repair
reads parasitics extracted at both corners and swaps cells to a faster Vt of
the same footprint, so that no wire changes (``make bank-eco``). It reads the
functional constraints again once the parasitics are in, because the input and
output budgets count from the register nearest the clock's mean arrival, and
the register named at global route arrives 15 ps early on the routed tree
(bank-eco-1). Repairs that add or resize cells are left out of it, because the
detailed router, given a routed database, routes the whole block again, and a
route of the touched nets alone stops on pins without an access point
(eco-route-probe-1).

Nets of many loads are split at global route, before the detailed route lays
their wires. Placement's repair left ``place6306`` driving 50 loads, whose
routed net reached 228 ps at the slow corner where the global-route estimate
stayed under 200 ps (bank-route-14). A buffer does not mend such a net on its
own: on the routed database ``repair_design`` moved 15 of the 50 loads behind
new buffers, and the timer, which still reads the routed wire of all 50 for
the 35 left, counted them over the limit as before. So a data net of more than
12 loads with a pin over 110 ps on the global-route estimate (the slew
repair's aim) has its loads bisected by place
into groups of at most 12, each group behind a ``BUFx4f`` at its centre
(``flow/lib/split.tcl``). The split comes before the setup repair, so that the
repair times the new buffers, and again after it for a buffer that the repair
removed; on the build of commit 1774ec4, at 140 ps, it split 24 nets, among
them ``place6306``'s and an 80-load net, and the second pass found none.

Nets of many loads on the slowest paths are split too, whatever their slew.
On bank-route-15 sign-off's worst setup path (+1.9 ps, bank-signoff-12) took
its largest stage, 101 ps, from a ``BUFx8`` of 39 loads in ``elem_set``'s
fan-out to the tag copies, with a slew of 52 ps and every cell of the path
already of the fastest Vt, so neither the slew repair, nor the split of slow
nets, nor the last repair's Vt swaps could mend it. After the first setup
repair, each data net of more than 16 loads on a setup path with less than
the repair's 30 ps margin is split into groups of at most 12 in the same way,
and setup is repaired again. On bank-route-15's tree database that took the
stage's end from -12 ps to +16 ps of setup with the 110 ps slew aim
(grt-trial-1).

The repair of transition and capacitance on the routed database
(``make bank-eco-route``) stays behind it for what the routed wires still
break: a net over a limit with more than 12 loads is split in the same way,
the rest repaired 10% inside the limits, and the block routed again over its
kept guides (3 h 20 min at 12 threads on bank-eco-2, which split the two nets
there before the split moved to global route). With no pin over a limit, the
database passes unchanged and nothing is routed.

Die and spine
~~~~~~~~~~~~~

The plan gave a die about 680 um wide (four banks of 160 um and three channels
of 12 um) and a spine of 90 um, which made the die about 680 x 250 um. With
the bank's outline of 137.916 x 98.55 um (section Bank floorplan), four banks,
three channels of 10 um and side margins of 5 um give a die 591.84 um wide.
Bank x positions are snapped to 0.432 um, the common multiple of the site and
the M5 track pitch, so the channels come to 9.9 to 10.3 um. With the spine at
90 um the die is 591.84 x 289.44 um (171,302 um2, within the 180,000 um2 of
the outline goal), and the spine runs from y = 99.63 to 189.54 um in 325 rows
(run top-fp-1). The die has rows nowhere else.

The height of the spine is set by the routing along it. The busiest
cross-section is between the first and second bank columns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Route
     - Wires
   * - element ports of six banks (6 x 129)
     - 774
   * - fill broadcast westward
     - 520
   * - writeback beats of two banks
     - 256
   * - request ports of two banks
     - 128
   * - retire events, credits and control
     - 24
   * - other signals
     - about 50
   * - Total
     - about 1,750

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 and 15.6
tracks per um. The M6 power straps take about 17% of M6 (section Power grid
and IR drop), which leaves 33.7 tracks per um, and at 75% use the buses get
25 wires per um, or 70 um for the 1,750 wires. That count leaves out the
dispatch window's own wiring. Each of its 2,048 bits feeds the selection of
all eight banks, which the placer keeps beside the window, so the window's
block adds its local wiring to the through buses at the same cross-section.
At 70.2 um global route overflowed by 274 gcells there (run top-route-8), and
at 90 um by none (run top-fp-1), so the spine is set at 90 um
(``SPINE_HEIGHT``), which also leaves room for M2 in the window's block. The
top's cells fill only about 17% of the spine rows, so routing and not cell
area sets the height.

The spine carries the element lanes eastward from the ingress, the fill
broadcast both ways from the middle, and the writeback beats as a distributed
multiplexer toward the arbiter in the middle. The completion queue is held in
a region at the east end of the spine during global placement, next to the
completion pins. The packet tracker is left to the placer, because holding it
there too stretched its one-cycle paths from the ingress across the die (run
top-place-2).

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Edge
     - Layer
     - Pins
   * - West, within the spine
     - M4
     - ``in_*``, ``scan_in``, ``scan_en``, ``scan_mode``
   * - East, within the spine
     - M4
     - ``cpl_*``, ``axi_*``, ``reg_clk_phase``, ``reg_rst_n``, ``scan_out``
   * - North, middle half
     - M7
     - 524 response pins (``mem_rsp_*``) over x = 170 to 339 um, 583 request
       pins (``mem_req_*``) over x = 341 to 510 um
   * - South, centre
     - M7
     - ``core_clk``, ``core_rst_n``
   * - Bank, south edge
     - M5
     - all bank signal pins

``core_clk`` and ``core_rst_n`` enter at the centre of the south edge, so the
clock tree starts at the middle of the spine. A script of the flow spreads the
north and south pins over the M7 tracks that the straps leave free, because
``place_pins`` refused the response group there (run top-floorplan-1). A bank
routes on M1 to M5 and leaves M6 and M7 free. The top routes up to M7, and the
host-memory buses cross the upper row of banks on M6 and M7.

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

Clock tree
~~~~~~~~~~

``core_clk`` enters at the centre of the south edge, in the channel between
``u_bank5`` and ``u_bank6``, and reaches a root buffer in the lowest row of
the spine. Two H-trees run from the root along the middle of the spine. The
bank tree ends at the four bank columns, where an upper bank and the mirrored
bank below it have their clock pins at one x, and a buffer at the edge of the
spine drives each pin. The register tree feeds the top's free registers
through an H-tree to slices of the spine about 45 um wide, and the clock gates
through a tap of their own. A gate whose registers spread wider than a slice
drives an H-tree of its own. The tree builder makes only the trees below these
taps. Every position is read from the placed database, so the trees follow a
change of the bank's outline while the two rows of four banks and the spine
stay.

The bank's registers are clocked the bank's own latency after its pin, and the
top's registers are clocked with them. The arrival at the bank pins therefore
sets the insertion delay of the whole top, and the root and the bank tree are
built of SLVT buffers (``BUFx12f``) on the shortest path the floorplan allows.
All delay needed to wait for the bank goes into the register tree. Once the
tree is built, chains of delay cells are put ahead of the points of the
register tree, each as high in the tree as the latest of the taps below it
allows, until every tap's registers arrive at the mean arrival of the bank pins
plus the bank's latency. The bank's latency is the middle of the minimum and
maximum clock-tree paths of ``core_clk`` in the bank's view of each corner. A
tap's gates and buffers do not scale between the corners as the bank's own tree
does, so each tap is balanced on the sum of its lateness at the slow and fast
corners, which leaves it as late at one corner as it is early at the other.
The divided clock ``reg_clk`` is balanced as one more gated branch.

At the slow corner the bank pins are reached after about 285 ps. The port's
driver takes 72 ps through the 85 um of wire in the channel, the root 28 ps,
each of the four stages along the H-tree about 40 ps with a stage every 90 um
of wire, and the pin's own buffer 27 ps. With the bank's latency of 315 ps,
the top's registers are clocked at about 600 ps. The limits on the bank pins'
arrival below leave about 5% over these figures.

.. list-table:: Clock budget per level and corner (ps)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Item
     - Slow
     - Typical
     - Fast
     - Level
   * - Arrival at the bank clock pins, at most
     - 300
     - 235
     - 200
     - top
   * - Spread over the eight bank clock pins, at most
     - 5
     - 5
     - 5
     - top
   * - Bank latency, middle of the view's clock-tree paths
     - 315
     - 240
     - 198
     - bank
   * - Skew within the bank, about its view's middle
     - 80
     - 80
     - 80
     - bank
   * - Bank boundary registers, about its view's middle
     - ±7.5
     - ±7.5
     - ±7.5
     - bank
   * - Insertion delay of the top's registers (bank pins plus
       bank latency)
     - 600
     - 461
     - 386
     - top
   * - Top's registers about that insertion delay
     - ±20
     - ±20
     - ±20
     - top
   * - Top's registers that face the banks, about it
     - ±12.5
     - ±12.5
     - ±12.5
     - top
   * - Registers on port paths, from their mean (sign-off)
     - ±50
     - ±50
     - ±50
     - top
   * - Clock slew at register and bank clock pins
     -
     - 60
     -
     - both

The skew across the hierarchy is then at most the bank's 80 ps, since the top's
registers stay within ±20 ps of the middle of the bank's own clock-tree paths,
inside the 100 ps target. The boundary registers' 25 ps is split so that the
bank keeps its own boundary registers within the middle 15 ps of the window and
the top keeps the registers that face the banks anywhere in it. Both windows
are centred on the bank pins' arrival plus the bank's latency, at each corner.

.. list-table:: As built on the first pass's placement of the top, at the tree
   step (run top-clock-1, trial top-clock-1c, parasitics estimated from the
   placement with the clock wires on M5)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Slow
     - Typical
     - Fast
   * - Bank clock pins, mean and spread
     - 285.1, 1.8
     - 220.7, 1.7
     - 188.1, 1.6
   * - Top's registers, median
     - 603.8
     - 459.9
     - 382.3
   * - Top's registers about the insertion delay
     - -8.0 to +19.1
     - -10.0 to +6.9
     - -15.8 to +5.8
   * - Top's registers that face the banks, about it
     - -7.1 to +11.1
     - -9.2 to +6.1
     - -11.8 to +4.1
   * - Bank boundary registers about the bank's view middle
       (bank-route-8)
     - -13.0 to +20.9
     - -13.8 to +14.9
     - -15.5 to +10.8
   * - Registers on port paths, furthest from their mean
     - 17.5
     - 10.4
     - 11.7
   * - Worst clock slew at a register, at a bank pin
     - 36.0, 23.4
     - 29.5, 17.4
     - 26.8, 14.4

The top meets its part of the budget at every corner. The bank's boundary
registers spread over 34, 29 and 26 ps at the three corners, and at the slow
corner their median stands 12 ps after the middle of the view's clock-tree
paths, so the boundary window is not met until the bank closes its own part.
The tree is balanced on the flow's estimate of the clock wires on M5, so the
figures are to be taken again once the top is routed.

Hold at the ports follows from the budgets and the derates. The port budgets
count from the mean arrival, and the 5% early and late derates apply to the
clock paths that a port register does not share with the budgets' reference
register, which part near the root. At the tree step the top's registers lie
within 372.2 +/- 16 ps of their mean at the fast corner, yet the hold check
from an input reads the reference register's clock early at 346.6 ps and an
ingress register's late at 401 ps, so each path from an input whose minimum
delay is 0 needs about 64 ps (with the hold time and the 5 ps uncertainty)
before the register: the 512 bits of
the ingress flit and the scan inputs get hold buffers (top-cts-probe-1). The
tree step therefore repairs hold in a command of its own after its combined
repair, on placement parasitics (2,940 buffers in 15 s), and global route's
repair then starts at -16 ps and takes about 24 minutes (trial top-grt-16,
against 2 h 8 min from -47.7 ps on top-grt-15).

Power grid and IR drop
----------------------

The drops in a bank and in the top add, so the 3% per rail is split into 1%
inside a bank, measured from its M5 pins, and 2% in the top, measured from the
M7 pins of the block to the bank pins and the spine cells. Both are the
specification's limits, and each level's sign-off run judges its own. The
sizes below are derived from the workload's current and were checked by
sign-off's ir check on routed databases whose grid was rebuilt in place (run
ir-grid-1). Those databases keep the old signal routing, so the figures are
trial figures until both levels are routed again with these grids.

.. list-table:: Grids
   :header-rows: 1
   :widths: 18 42 40

   * - Layer
     - Straps
     - Extent
   * - M1, M2
     - rails at 0.54 um pitch
     - bank core, spine
   * - M5 (bank)
     - 0.216 um wide, 2.7 um pitch, supply pins
     - whole bank, across the register files
   * - M5 (top)
     - 0.12 um wide, 10.8 um pitch
     - spine and channels
   * - M6
     - 0.288 um wide, 5.4 um pitch
     - whole die
   * - M7
     - 0.544 um wide, 21.6 um pitch, supply pins
     - whole die

Pitches are those of one net. The VDD and VSS straps of the bank stand
0.072 um apart, and those of the top half a pitch apart. The planned M4 core
straps of the bank were dropped, because pdngen could not join the M2 rails to
M5 through them (PDN-0179, run bank-pdn-m4). M4 carries power only as the
register files' own supply bars, which the M5 straps cross.

Currents
~~~~~~~~

Sign-off takes the power of the workload run at the typical corner. Each
register file draws the 5.5 mW that its Liberty gives at the workload, and
sign-off adds the specification's allowance of 4 mW for each
``fakeregfile_128x64`` and 3 mW for each ``fakeregfile_64x64``. The register
files thus draw 46.6 mW of a bank's 54.75 mW. The current per rail at 0.7 V
is as follows (runs bank-signoff-3 and top-signoff-3).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Load
     - Power
     - Current
     - Spread over
   * - one ``fakeregfile_128x64``
     - 9.5 mW
     - 13.6 mA
     - its M4 supply bars
   * - bank logic
     - 8.2 mW
     - 11.6 mA
     - 11,600 um2, 1.0 uA/um2
   * - bank
     - 54.75 mW
     - 78.2 mA
     - 163 x 83 um
   * - spine and channels
     - 22.5 mW
     - 32.1 mA
     - 690 x 70 um, 0.66 uA/um2
   * - die
     - 460.5 mW
     - 658 mA
     - 693 x 238 um

Resistance
~~~~~~~~~~

Sign-off takes the kit's resistances, whatever the flow sets. They are the
ASAP7 platform's resistance per um at each layer's minimum width, taken here
per square. A bar cut counts as the number of cuts that its cut class gives.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Ohm per square
     - Width
     - Ohm per um
   * - M1
     - 1.268
     - 0.018 um
     - 70.4
   * - M2
     - 0.832
     - 0.018 um
     - 46.2
   * - M4
     - 0.487
     - register file bars
     -
   * - M5
     - 0.463
     - 0.216 um
     - 2.14 (3.86 at 0.12 um)
   * - M6
     - 0.380
     - 0.288 um
     - 1.32
   * - M7
     - 0.401
     - 0.544 um
     - 0.74

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Connection
     - Cuts
     - Ohm
   * - rail to a bank M5 strap (V2, V3, V4)
     - 6, 4 and a bar of 8
     - 8.6 (20.2 under 0.12 um straps)
   * - register file bar to a bank M5 strap (V4)
     - 2 bars of 8
     - 0.74 (5.9 under 0.12 um straps)
   * - top M6 onto a bank pin (V5)
     - 4 bars of 8
     - 0.37 (0.74 on 0.12 um pins)
   * - M6 to M7 (V6)
     - 4 x 7 at 0.078 um pitch
     - 0.29
   * - one cut of V1 to V3, of V4 and V5, of V6
     - 1
     - 17.2, 11.8, 8.2

The M6 to M7 vias are given a cut pitch of 0.078 um, because pdngen's default
via array breaks the cut spacing of the deck.

Bank grid
~~~~~~~~~

In the bank's own run its M5 pins are ideal over their whole length, so the
1% (7.0 mV) is spent between a strap and a cell or a register file. On average
the logic loads a rail of one net with 0.54 uA per um, which drops only
0.09 mV along 5.4 um of M2 rail fed at both ends. Two paths set the drop
instead. The ends of rails beside a register file are cut off by its halo and
reach a via stack on one side only, and clock buffers of 35 to 60 uW sit on
such ends. A register file is taken, as a bank is at the top, as one load tied
to the midpoints of its M4 supply bars, whose current reaches the straps where
they cross the bars. With 0.12 um straps at 5.4 um, bank-signoff-3 found 7.02 mV
at ``clkbuf_leaf_55_core_clk``, in the channel between ``u_operand`` and
``g_data[0]``, of which 5.9 mV fell along 4.4 um of M2 rail and 1.0 mV in the
20 ohm stack. ``u_operand`` itself dropped 6.3 mV.

.. list-table:: Budget in the bank
   :header-rows: 1
   :widths: 26 26 14 14 20

   * - Path
     - Segment
     - Budget
     - Trial
     - Sized by
   * - cell on a rail end
     - M2 rail
     - 4.0 mV
     - 2.8 mV
     - strap pitch
   * -
     - V1 and the stack
     - 1.0 mV
     - 0.5 mV
     - strap width
   * - register file
     - M4 bars
     - 3.0 mV
     - 2.1 mV
     - strap pitch
   * -
     - V4
     - 1.0 mV
     - 0.3 mV
     - strap width

The cell's path keeps 2 mV of margin and the register file's 3 mV. The trial column is the path of largest
current at the worst cell (VSS) and at ``u_operand`` (VDD) in run ir-grid-1.
A pitch of 2.7 um leaves no rail end longer than 2.7 um and puts twice as many
straps across each register file's bars. A width of 0.216 um gives the
stacks six and four cuts on V2 and V3 and a bar on V4, and the top's M6 straps
four V5 bars on each pin (below). Width alone does not help, since the drop is
in the rails: 0.216 and 0.312 um straps at 5.4 um gave 0.94% and 0.93% on
VDD, and 0.12 um straps at 2.7 um gave 0.54%. The grid depends on no macro
position, so the budget holds wherever the register files stand.

Top grid
~~~~~~~~

Sign-off judges the top with each bank as one load of its whole power, taken
from the bank's own run, tied to the midpoint of every M5 pin shape of the
bank. The pin shapes are resistors, fed where the M6 straps of their net cross
them, and the drop reported at a bank is the drop at that node. This counts
the bank's straps once more, since the bank's own run takes them as ideal, and
it is pessimistic, since the real load is spread along the straps. The split
into 1% and 2% is kept on these terms. Over the banks the M7 straps are ideal,
since they are the pins.

A bank with N pin shapes of width w on one net gives each shape 78.2 mA / N.
If the nearest M6 straps of the net cross a shape at distances a and b from its
midpoint, with a + b equal to the M6 pitch p, the pin shape adds
0.463 / w x ab / p ohm, which is at most 0.463 / w x p / 4. With the earlier
grid (N = 30, w = 0.12 um, p = 10.8 um) that is 2.6 mA through up to 10.4 ohm,
or 27 mV, most of the 38 mV that top-signoff-3 found at ``u_bank3``. With
N = 60, w = 0.216 um and p = 5.4 um it is 1.3 mA through at most 2.9 ohm, or
3.8 mV. The rest of the path is V5, M6 and V6. Since all pins of a bank are
tied at one node, most of the current enters M6 near the M7 crossings, and the
M6 share follows from the trials.

.. list-table:: Budget in the top, at a bank
   :header-rows: 1
   :widths: 28 16 16 40

   * - Segment
     - Budget
     - Trial
     - Sized by
   * - bank pin shape
     - 4.0 mV
     - 2.2 mV
     - M6 pitch, and the bank's straps
   * - M6
     - 7.0 mV
     - 6.5 mV
     - M6 width and pitch, M7 pitch
   * - V5 and V6
     - 1.0 mV
     - 0.7 mV
     - four V5 bars on a pin, 28 V6 cuts
   * - margin
     - 2.0 mV
     - 4.6 mV
     -

The trial column is the path of largest current into ``u_bank3`` on VDD in run
ir-grid-1, 9.42 mV in all. Wider M6 straps at the earlier pitch (0.544 um at
10.8 um) left 1.77%, because the pin shape's part grows with the M6 pitch.
M7 at 10.8 um would bring the top to 0.90%, but it takes twice the M7 tracks
in the congested spine for margin that is not needed. The spine's own cells
drop 0.89% at most, at clock buffers.

The halo of the banks' macro grid is 0.54 um towards the spine. At 1.08 um
the spine's M5 straps ended on the outermost spine rail, which got no via and
was fed only in the channels between banks. Cells on it below ``u_bank2``
dropped 2.84% on VDD in top-signoff-3.

Tracks
~~~~~~

The grid's share of the routing tracks counts every track on which a wire of
minimum width would stand closer than 0.072 um to a strap.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer and region
     - Earlier grid
     - This grid
     - Tracks
   * - bank M5
     - 8.4%
     - 24.3%
     - 825 of 3,399
   * - spine M5
     - 4.9%
     - 4.9%
     - 704 of 14,436
   * - spine M6
     - 8.6%
     - 17.1%
     - 188 of 1,097
   * - spine M7
     - 6.7%
     - 6.7%
     - 720 of 10,827

The bank's signal routing uses about 13% of its M5 capacity (36.5 mm of wire),
so the bank takes the larger part of the cost. In the spine only M6 grows.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - VDD
     - VSS
     - Worst at
   * - bank (limit 1%)
     - 0.373%
     - 0.462%
     - clock buffers at x 49, y 70.5 um
   * - top (limit 2%)
     - 1.346%
     - 1.404%
     - ``u_bank3`` (VDD), ``u_bank7`` (VSS)
   * - bank and top at a bank (3%)
     - 1.720%
     - 1.866%
     - ``u_bank3`` (VDD), ``u_bank7`` (VSS)

These are run ir-grid-1's sign-off figures on the rebuilt grids of
bank-route-8 and top-route-8.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 15 25

   * - Level
     - Cells (planned)
     - Cells (first synthesis)
     - Flip-flops
     - Macros
   * - ``amo_bank``
     - 26,000
     - 32,009 (bank-synth-2)
     - 8,082
     - 4 x ``fakeregfile_128x64``, 1 x ``fakeregfile_64x64``
   * - ``lyttelton_amo`` own logic
     - 17,000
     - 37,156 (top-synth-1)
     - 8,594
     - none
   * - Total
     - 225,000
     - about 293,000
     - about 73,000
     - 40

The planned total is 8 x 26,000 + 17,000 = 225,000 cells. The sign-off limits
carry 52,000 cells for the bank and 34,000 for the netlist of the top. Each is
a ceiling at twice the level's own estimate, because synthesis settings alone
move the count by half, so the estimates above and the measured counts are the
figures to compare. The top's measured count is within the 51,000 (1.5 times
34,000) that the limits allow.

The bank has more flip-flops than the plan's 7,600 (the pipeline registers, the
request queue and its output register, and the waiting and ready bits of each
line), and about 4,900 of its cells are inverters, because every flop is the
QN-only ``DFFHQNx1`` (``DFFHQx4`` has no scan twin).

The top is 2.2 times its plan. The dispatch window gives the element register
of each bank 16 possible sources (four flits of four lanes), which makes the
dispatch about 14,500 cells. Most of its flip-flops are in the dispatch window
and registers (3,215), the fill stage (1,585), the memory arbiter (1,108), the
crossbar registers (1,032), the tracker (684) and the ingress (529).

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
inside. The requirements give no budget for ``reg_clk_phase``, so it gets
half the core period as a registered output.

Bank budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Ports
     - Budget
     - Left inside
   * - ``elem_*``
     - 350 ps in
     - 620 ps
   * - ``memreq_ready``, ``wb_pull``, ``ctrl_flush``, ``ctrl_rst_n``,
       ``fill_valid``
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
half once clock-to-output and setup are taken off. The element ports get
350 ps, because the top's crossbar registers stand beside the bank, so the
outside half is little more than a clock-to-output and a short wire. Inside,
the tag copies take their set straight from ``elem_set`` through the 16-way
read of the tags, fanned out to 204 copy bits, which missed the 520 ps by
35 ps after placement (run bank-place-7). The fill broadcast, the
credit and the writeback beats cross the spine with a register on one side
only, so they get the larger share outside and the bank drives or captures them
close to its pins.

The data macros' clock-to-output (218 ps) and setup (50 ps) come from a
typical-only Liberty model, so paths through a macro are estimates until a
slow-corner model is available.

Model checking
--------------

The results are in the chapter *Model checking of the bank*.
