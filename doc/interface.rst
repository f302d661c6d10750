========================
Lyttelton-AMO interface
========================

Lyttelton-AMO is seen through three streams on ``core_clk`` (ingress flits, the
host-memory port and completions) and an AXI4-Lite register port on
``reg_clk``. This document defines the ports, registers and formats, and the
outcome wherever requests meet, so that the block can be verified from it
alone. The design behind it is described in the Lyttelton-AMO specification.

Conventions
-----------

A transfer happens on a rising clock edge at which valid and ready are both
high. Once a sender raises valid it holds valid and its fields stable until the
transfer. The only exception is a reset of the domain of the sender, which
withdraws valid without a transfer. A ready output may rise and fall without a
transfer. Bit 0 is the least significant bit and widths are in bits.

A budget is the input or output delay outside the block, relative to the rising
edge of the port clock, at the slow corner. Each port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. In shift mode each port has 3.0 ns
of the 10 ns period.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 13 13 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.0 GHz (10 ns in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - 
     - register reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - 650 ps in
     - flit valid
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - 650 ps out
     - flit accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 512
     - ``core_clk``
     - 650 ps in
     - header or data flit
   * - ``in_last``
     - in
     - 1
     - ``core_clk``
     - 650 ps in
     - last flit of the packet
   * - ``mem_req_valid``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - memory request valid
   * - ``mem_req_ready``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - memory request accepted
   * - ``mem_req_write``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - 1 writeback of a line, 0 read of a line
   * - ``mem_req_addr``
     - out
     - 58
     - ``core_clk``
     - 450 ps out
     - line address L (byte address divided by 64)
   * - ``mem_req_tag``
     - out
     - 10
     - ``core_clk``
     - 450 ps out
     - request tag, returned with the response of a read
   * - ``mem_req_data``
     - out
     - 512
     - ``core_clk``
     - 450 ps out
     - line data of a writeback, undefined for a read
   * - ``mem_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - read response valid
   * - ``mem_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - read response accepted, registered from the state of the fill queue
   * - ``mem_rsp_tag``
     - in
     - 10
     - ``core_clk``
     - 450 ps in
     - tag of the request being answered
   * - ``mem_rsp_data``
     - in
     - 512
     - ``core_clk``
     - 450 ps in
     - line data
   * - ``cpl_valid``
     - out
     - 1
     - ``core_clk``
     - 400 ps out
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - ``core_clk``
     - 400 ps in
     - completion accepted
   * - ``cpl_id``
     - out
     - 16
     - ``core_clk``
     - 400 ps out
     - packet identifier from the header
   * - ``cpl_status``
     - out
     - 2
     - ``core_clk``
     - 400 ps out
     - 0 ok, 1 length error
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``reg_clk``
     - 1.0 ns
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``reg_clk``
     - 1.0 ns
     - write data channel, only ``axi_wstrb[0]`` is used
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``reg_clk``
     - 1.0 ns
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``reg_clk``
     - 1.0 ns
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``reg_clk``
     - 1.0 ns
     - read data channel
   * - ``reg_clk_phase``
     - out
     - 1
     - ``core_clk``
     - 500 ps out
     - high in the core cycle that ends on a ``reg_clk`` edge
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 500 ps in
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - ``core_clk``
     - 500 ps in
     - test mode, opens all clock gates, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``
     - 500 ps in
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``
     - 500 ps out
     - scan chain outputs

The AXI4-Lite signals follow the AXI4-Lite protocol for a slave. ``reg_clk`` is
not a port. It is derived inside from ``core_clk`` and its rising edges fall on
the ``core_clk`` edges that end a cycle with ``reg_clk_phase`` high, so an
AXI4-Lite master runs on ``core_clk`` and changes or samples the AXI signals
only at those edges.

Packets
-------

A packet is a header flit followed by zero or more data flits. ``in_last`` is
high on the last flit of the packet, so a header with ``in_last`` high has no
data flits. The flit accepted after a last flit is a header.

The sender of flits is not reset with the core. The block therefore records at
the pins whether a packet is open, that is whether the last flit accepted was
not a last flit. A core reset alone keeps that record, and only a reset of both
domains clears it. When a core reset ends with a packet open, the block accepts
the rest of that packet through its last flit and drops it. The packet gets no
completion, its dropped flits are neither applied nor counted, and the flit
after its last flit is a header. A sender that is reset with the core must be
reset with both domains or finish the packet.

.. list-table:: Header flit
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - opcode
     - operation on all elements of the packet
   * - [15:2]
     - 
     - ignored
   * - [31:16]
     - identifier
     - returned in ``cpl_id``
   * - [47:32]
     - count N
     - number of elements, 0 to 65,535 (at most 16,384 data flits)
   * - [511:48]
     - 
     - ignored

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 20 80

   * - Opcode
     - Update of the 64-bit word w with operand x
   * - 0
     - w + x, modulo 2^64
   * - 1
     - w AND x
   * - 2
     - w OR x
   * - 3
     - w XOR x

.. list-table:: Data flit j, lane i (i = 0 to 3)
   :header-rows: 1
   :widths: 30 20 50

   * - Bits
     - Field
     - Meaning
   * - [128i+63:128i]
     - address
     - byte address of the word, bits [2:0] ignored
   * - [128i+127:128i+64]
     - operand
     - 64-bit operand

Lane i of data flit j is element k = 4j + i. Element k is applied if and only
if k < N. Lanes at or beyond N are ignored whatever they hold.

A packet is well formed when its number of data flits equals ceil(N/4). A
header with ``in_last`` high is therefore well formed only for N = 0. Any other
packet completes with status 1 (length error) and is counted in MALFORMED. Its
elements with k < N that arrived are still applied.

Completions
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``cpl_id[15:0]``
     - identifier from the header
   * - ``cpl_status[1:0]``
     - 0 ok, 1 length error (2 and 3 are not used)

Each packet gets exactly one completion. It is raised once the last flit has
been dispatched and each element with k < N that arrived has been applied to
the cached copy of its word. ``cpl_valid`` then holds with stable fields until
``cpl_ready``. At most 16 packets are in flight, counted from the dispatch of
the header to the acceptance of the completion. A header that finds all 16 in
use waits at the ingress. The block does not check identifiers, so packets in
flight may share one, and their completions are then told apart only by order,
which is free.

Address mapping
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address bits
     - Use
   * - [2:0]
     - ignored
   * - [5:3]
     - word within the line
   * - [63:6]
     - line address L (58 bits)
   * - [12:9]
     - set within the bank
   * - [63:13]
     - tag (51 bits)

The bank of a line is the XOR of the 3-bit groups of L.

.. code-block:: text

   bank = L[2:0] ^ L[5:3] ^ L[8:6] ^ ... ^ L[56:54] ^ {2'b00, L[57]}

.. list-table:: Examples
   :header-rows: 1
   :widths: 34 24 10 10 10

   * - Address
     - L
     - Bank
     - Set
     - Word
   * - 0x0000_0000_0000_0040
     - 0x1
     - 1
     - 0
     - 0
   * - 0x0000_0000_0000_1000
     - 0x40
     - 1
     - 8
     - 0
   * - 0x0000_1234_5678_9AB8
     - 0x48_D159_E26A
     - 6
     - 13
     - 7
   * - 0xFFFF_FFFF_FFFF_FFFF
     - 0x3FF_FFFF_FFFF_FFFF
     - 6
     - 15
     - 7

Each bank holds 16 sets of four ways. A line is a 512-bit value in which word w
occupies bits [64w+63:64w], on ``mem_req_data`` and ``mem_rsp_data`` alike.

Host-memory port
----------------

.. list-table:: Request tag (``mem_req_tag`` and ``mem_rsp_tag``)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [9]
     - reserved
     - 0 in requests, ignored in responses
   * - [8:6]
     - bank
     - bank that owns the line
   * - [5:4]
     - way
     - way reserved for the line
   * - [3:0]
     - set
     - set of the line

A request with ``mem_req_write`` high is a writeback of the whole line in
``mem_req_data`` and gets no response. A request with ``mem_req_write`` low
reads the line and gets exactly one response, with the tag of the request,
after any delay and in any order relative to other responses. No two
outstanding reads share a tag. The host memory must:

* order a read after all earlier accepted writes to the same line, and
* hold no outstanding read when both reset pins are low together, either by
  answering every read first or by being reset with them.

A response is accepted when ``mem_rsp_valid`` and ``mem_rsp_ready`` are both
high. A response whose line is not waiting for a fill is discarded and counted
in DISCARDED_FILLS.

The block counts the reads that the host memory has accepted and not yet
answered. A core reset alone keeps the count, because a read made before the
reset may share its tag with a read made after it. Once the core reset has
ended, and for as long as the count is not zero, ``mem_rsp_ready`` is high,
every response is discarded and counted in DISCARDED_FILLS, and
``mem_req_valid`` stays low. Requests are sent again from the cycle after the
count reaches zero. Any number of core resets may come while reads are
outstanding. A reset of both domains clears the count.

Registers
---------

The registers are reached on AXI4-Lite with 12-bit byte addresses and 32-bit
data. Each access acts on a whole register. An address whose bits [1:0] are not
zero is unmapped. The write strobes are ignored, except that a write to CONTROL
requests a flush only when ``axi_wstrb[0]`` is set.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 12 51

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x414D_4F01
     - identifier
   * - 0x004
     - CONTROL
     - RW1S
     - 0
     - bit 0 flush. Writing 1 with ``axi_wstrb[0]`` set requests a flush, any
       other write has no effect. Reads 1 from the write response until the
       flush ends. Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 busy (a packet in flight, a bank busy, a memory request held in
       the arbiter or on ``mem_req``, a response held in the fill stage, or a
       read made before a core reset still outstanding),
       bit 1 flush in progress (same state as CONTROL bit 0), bit 2 flush
       aborted, bits [20:16] packets in flight (0 to 16), each counted until
       the cycle after its completion is accepted. Other bits read 0.
   * - 0x010
     - PACKETS
     - RO
     - 0
     - completions accepted
   * - 0x014
     - ELEMENTS
     - RO
     - 0
     - elements dispatched to banks (k < N and arrived)
   * - 0x018
     - HITS
     - RO
     - 0
     - elements that found their line valid and not busy
   * - 0x01C
     - MISSES
     - RO
     - 0
     - read requests accepted on the host-memory port
   * - 0x020
     - WRITEBACKS
     - RO
     - 0
     - write requests accepted on the host-memory port
   * - 0x024
     - DISCARDED_FILLS
     - RO
     - 0
     - responses discarded (read made before a core reset, or line not
       waiting)
   * - 0x028
     - MALFORMED
     - RO
     - 0
     - completions with status 1 accepted

The counters are 32 bits and wrap. They count in the core domain, so a core
reset clears them and a register reset does not. Any other address in 0x000 to
0xFFF is unmapped. An access to an unmapped address is answered with SLVERR
(2'b10), with read data 0, and a write to it has no effect. A write to a
read-only register is answered with OKAY and ignored.

AW and W may arrive in either order or together. A write takes effect once both
have been accepted, and its response follows. The slave holds at most one write
and one read at a time, so it raises no ready on a channel until the previous
transaction of that kind has had its response accepted.

A flush writes all dirty lines back to host memory and invalidates all lines.
Once requested, the ingress dispatches no further header. Data flits of packets
whose header has been dispatched keep flowing, so those packets complete. The
banks then walk their lines, and the flush ends when the last writeback has
been accepted on the host-memory port and no response is held in the fill
stage. CONTROL bit 0 and STATUS bit 1 then read 0, and held headers are
dispatched. A packet whose completion was accepted before the flush ends has
all its updates in host memory at the end of the flush.

The flush request is held in the core domain, so a register reset alone
neither starts nor ends a flush, and the ingress stays stopped until the walk
ends. A core reset during a flush aborts it. The cached lines are then lost as
at any core reset, CONTROL bit 0 reads 0, and STATUS bit 2 (flush aborted) is
set. That bit stays set until the next write that requests a flush, or a reset
of both domains. A core reset with no flush requested or running leaves it as
it was.

Clocks and resets
-----------------

``reg_clk_phase`` is driven by the toggle register of the divider, which
changes on every ``core_clk`` edge through a reset of either domain alone, so
``reg_clk`` keeps its 2 ns period and its phase. Only while both synchronized
resets are asserted is ``reg_clk_phase`` held low, with ``reg_clk`` rising on
each ``core_clk`` edge, so that the register block takes its reset. After that
the toggle starts at 0. An AXI4-Lite master must follow ``reg_clk_phase``
rather than count cycles.

A reset pin may fall and rise with no relation to the clock, and must be held
low for at least 16 ``core_clk`` cycles. Both reset pins low together for at
least three ``core_clk`` cycles make a reset of both domains. Otherwise one pin
must rise at least three ``core_clk`` cycles before the other falls.

Both reset pins are synchronized on ``core_clk``. The register domain takes the
synchronized reset on its next ``reg_clk`` edge, so it enters reset by the
fifth ``core_clk`` edge after ``reg_rst_n`` falls and leaves it by the fifth
edge after it rises. The core reset passes one register more after its
synchronizer, so the core domain enters reset by the fourth ``core_clk`` edge
after ``core_rst_n`` falls and leaves it by the fourth edge after it rises.
Transfers may still happen before the domain is in reset. While it is in reset
all ready and valid outputs of the domain are low (``in_ready``,
``mem_req_valid``, ``mem_rsp_ready`` and ``cpl_valid`` for the core domain,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid`` for the register domain). An input offered in the first cycle
after the reset ends waits for its ready as usual.

The block takes a reset of both domains from the overlap of the two
synchronized resets. A pin change is taken up to 2.5 ns late (500 ps to its
synchronizer and one cycle more if the first stage goes metastable), so three
cycles at the pins give the synchronized resets a common edge when the pins
overlap and none when they are apart.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Cleared or lost
     - Kept
   * - Core alone
     - cached lines, including dirty data not yet written back, queues, pending
       tables and packet slots. Packets in flight get no completion. A
       completion or memory request that was valid is withdrawn. The
       counters, CONTROL bit 0 and STATUS bit 1 read 0 during the reset, and
       STATUS bit 0 reads 1 only while reads made before the reset are
       outstanding. The counters restart from 0. A flush in progress is aborted
       (STATUS bit 2), and a write to CONTROL during the reset is ignored.
       Responses to reads made before the reset are discarded after it.
     - host memory (writes already accepted are performed), the ID register,
       the AXI4-Lite port, which keeps answering, the count of outstanding
       reads, STATUS bit 2 and whether a packet is open at the ingress pins
   * - Register alone
     - AXI4-Lite transactions in progress, which get no response. A write
       takes effect on the edge that raises its response, so a write whose
       response was raised before the reset has taken effect and any other
       is lost.
     - all traffic, the cache, the counters and a flush in progress. A register
       reset neither starts nor cancels a flush.
   * - Both
     - everything above, the count of outstanding reads, STATUS bit 2 and the
       open packet at the ingress pins
     - host memory

Scan and functional mode
------------------------

``scan_mode`` and ``scan_en`` must be low in functional mode. In shift mode
``scan_mode`` is high, all clock gates are open, and the 16 chains shift on
``core_clk`` from ``scan_in`` to ``scan_out`` while ``scan_en`` is high. The
chains are stitched after synthesis, so in RTL ``scan_out`` is 0.

Bank ports
----------

All bank ports are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - clock
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - register copy of the synchronized core reset, active low
   * - ``elem_valid``
     - in
     - 1
     - ``core_clk``
     - 350 ps in
     - element valid, sent only while the top holds a credit
   * - ``elem_tag``
     - in
     - 51
     - ``core_clk``
     - 350 ps in
     - addr[63:13]
   * - ``elem_set``
     - in
     - 4
     - ``core_clk``
     - 350 ps in
     - addr[12:9]
   * - ``elem_word``
     - in
     - 3
     - ``core_clk``
     - 350 ps in
     - addr[5:3]
   * - ``elem_operand``
     - in
     - 64
     - ``core_clk``
     - 350 ps in
     - operand
   * - ``elem_opcode``
     - in
     - 2
     - ``core_clk``
     - 350 ps in
     - opcode of the packet
   * - ``elem_slot``
     - in
     - 4
     - ``core_clk``
     - 350 ps in
     - packet slot
   * - ``credit_return``
     - out
     - 1
     - ``core_clk``
     - 600 ps out
     - one-cycle pulse for each element that leaves the queue head
   * - ``retire_valid``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - one-cycle pulse for each applied element
   * - ``retire_slot``
     - out
     - 4
     - ``core_clk``
     - 450 ps out
     - slot of the applied element
   * - ``memreq_valid``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - memory request valid
   * - ``memreq_ready``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - the request slot for this bank in the top is free
   * - ``memreq_write``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - 1 writeback, 0 read
   * - ``memreq_line``
     - out
     - 55
     - ``core_clk``
     - 450 ps out
     - {tag, set} of the line
   * - ``memreq_index``
     - out
     - 6
     - ``core_clk``
     - 450 ps out
     - {way, set} of the line in the bank
   * - ``wb_pull``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - one-cycle pulse asking for the next writeback beat
   * - ``wb_data``
     - out
     - 256
     - ``core_clk``
     - 600 ps out
     - writeback beat
   * - ``fill_valid``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - one-cycle pulse, fill for this bank
   * - ``fill_index``
     - in
     - 6
     - ``core_clk``
     - 600 ps in
     - {way, set} of the line to fill
   * - ``fill_data``
     - in
     - 512
     - ``core_clk``
     - 600 ps in
     - line data, broadcast to all banks
   * - ``fill_credit``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - one-cycle pulse, the fill register is free again
   * - ``ctrl_flush``
     - in
     - 1
     - ``core_clk``
     - 450 ps in
     - one-cycle pulse that starts a flush walk
   * - ``ctrl_busy``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - the bank holds work
   * - ``ctrl_hit``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - one-cycle pulse for each counted hit
   * - ``ctrl_fill_discard``
     - out
     - 1
     - ``core_clk``
     - 450 ps out
     - one-cycle pulse for each discarded fill
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - ``core_clk``
     - 500 ps in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``core_clk``
     - 500 ps
     - the eight scan chains of the bank

Bank port protocol
------------------

Elements and credits
~~~~~~~~~~~~~~~~~~~~

The top sends at most one element per cycle, with ``elem_valid`` high, and only
while it holds a credit for the bank. Its credit counter starts at QUEUE_DEPTH
(4) after reset. The bank pulses ``credit_return`` from a register once for each
element that leaves its queue head, whether it enters the pipeline or is
appended to the pending table. The top adds a returned credit into the grant of
the cycle in which it arrives, so the round trip is four cycles and QUEUE_DEPTH
of 4 or more drains one element per cycle.

Retire events
~~~~~~~~~~~~~

The bank pulses ``retire_valid`` with ``retire_slot`` once for each applied
element, hits and replays alike, registered with the result in S2. At most one
retire event leaves a bank per cycle. ``ctrl_hit`` pulses for each element that
finds its line valid and not busy in S0.

Memory requests and writeback beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``memreq_valid`` and its fields come from bank registers and hold while
``memreq_ready`` is low. ``memreq_ready`` comes from a top register. The
requests of a bank leave in the order it made them. The writeback of a dirty
victim is queued in the cycle the victim is chosen, ahead of the read of the
new line, and is presented only once the writeback buffer is full.

After the top accepts a writeback it pulses ``wb_pull`` twice, not necessarily
in adjacent cycles. From the cycle after the k-th pull ``wb_data`` holds beat k
until the next pull. Beat 0 is line bits [255:0] (words 0 to 3) and beat 1 is
bits [511:256]. The buffer is free after the second pull.

Fills
~~~~~

``fill_valid`` is a one-cycle pulse, with ``fill_index`` and ``fill_data``
valid in the same cycle. The top sends a fill to a bank only while it holds the
fill credit of that bank, of which there is one per bank, held after reset. The
bank pulses ``fill_credit`` once for each fill, after the second write of the
fill into the data macros, or at once when the fill is discarded. A fill for a
line that is not waiting for one is discarded and ``ctrl_fill_discard`` pulses.

Control
~~~~~~~

``ctrl_rst_n`` is a register copy of the synchronized core reset, one for each
bank, released in the same cycle as the copies of the top's units. The bank
registers it once more before use, so its logic enters and leaves reset one
cycle after the top. ``ctrl_flush`` starts a walk in which all valid dirty
lines are written back and all lines invalidated. The top sends it only when no
packet is in flight. ``ctrl_busy`` is registered and is high whenever the bank
holds a queued or in-flight element, a pending entry, a queued or unsent memory
request, an unpulled writeback beat, or a flush walk. It rises no later than
the second cycle after ``elem_valid`` or ``ctrl_flush``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Resource
     - Requests that meet
     - Outcome
   * - One word
     - updates in different flits, of any packets and opcodes
     - applied in the order their flits were accepted at the ingress
   * - One word
     - updates in one flit
     - order free, because they share one opcode and all opcodes are
       commutative and associative
   * - One word
     - updates that enter S1 one to four cycles apart
     - each sees the previous result, taken from S2, S3, the same-edge write or
       the macro
   * - One word
     - an update and a core reset
     - dirty data not yet written back is lost, and host memory keeps its last
       written value
   * - One line
     - an update while the line waits for a fill
     - appended to the list of the line and applied after the fill, in arrival
       order
   * - One line
     - a fill and a new update in the same cycle
     - the update joins the tail of the list and is replayed after the entries
       before it
   * - One line
     - a writeback and a later read of the same line (re-miss)
     - the bank sends the writeback first and the host orders the read after
       it, so the read returns the written-back data
   * - One line
     - an eviction and updates still in the pipeline
     - the line is dirty from the cycle the first update leaves S0, and the
       readout waits until all older updates have been written, so the
       writeback holds them all
   * - One line
     - two reads
     - cannot meet between core resets, because a second miss to a line that
       waits for a fill matches its tag and joins its list. Across a core
       reset alone the response to the old read is discarded before any new
       read leaves. Across a reset of both domains the host memory must have
       answered or dropped it
   * - One way
     - the victim readout and the fill of the new line
     - the readout finishes first, because the read of the new line leaves the
       bank only after the victim writeback, which waits for a full buffer
   * - One set
     - misses to more lines than there are ways that are not busy
     - the queue head of the bank waits until a way is free, and later elements
       of that bank wait behind it
   * - One set
     - a miss in a set with an invalid way that is not busy
     - the invalid way is taken, so a set holding four or fewer lines has no
       eviction
   * - One set
     - a miss in a full set
     - the way replaced is chosen by pseudo-LRU among ways that are not busy.
       Which line is evicted is free. The final host memory after a flush does
       not depend on it, but HITS, MISSES and WRITEBACKS do
   * - Bank input queue
     - elements of several flits for one bank
     - the oldest flit first, lanes round-robin within a flit, at most one
       element per cycle, an element passed by at most three later ones
   * - Bank input queue
     - a replay and the queue head
     - the replay goes first
   * - Pending table
     - a 65th entry
     - the queue head waits, and nothing is lost
   * - Fill register
     - two responses for one bank
     - the second waits for the fill credit of the bank. Each response is
       written once, and the order between banks is free because they own
       different lines
   * - Fill register
     - a response to a read made before a core reset, or for a line that is
       not waiting
     - discarded and counted in DISCARDED_FILLS, not written
   * - Data macro port
     - the write of an update and the write of a fill
     - cannot meet, because fills are written in two empty pipeline slots
   * - Data macro port
     - a read and a write of one address on one edge
     - the macro returns the old word, and S2 takes the written word instead
   * - Writeback buffer
     - a second dirty eviction before both beats are pulled
     - the queue head waits until the buffer is free
   * - Host-memory request port
     - requests of one bank
     - sent in the order the bank made them
   * - Host-memory request port
     - requests of different banks
     - round-robin, order free because banks own different lines
   * - Host-memory response port
     - responses in any order
     - matched by tag, order free
   * - Host-memory response port
     - a response during a core reset
     - not accepted (``mem_rsp_ready`` low), then discarded after the reset
   * - Ingress pins
     - a core reset in the middle of a packet
     - the rest of the packet is accepted and dropped, and the flit after its
       last flit is a header
   * - Packet slots
     - a 17th packet
     - its header waits at the ingress until a completion is accepted
   * - Packet slot
     - up to eight retire events and a dispatch in one cycle
     - all counted
   * - Completion queue
     - several packets finishing in one cycle
     - queued lowest slot first, one per cycle. Completions can leave in an
       order other than packet order, and the testbench matches them by
       identifier
   * - Completion port
     - ``cpl_ready`` held low
     - ``cpl_valid`` holds, slots stay taken, and the ingress stops at the 17th
       header
   * - Ingress
     - a flush request and headers near it
     - a header accepted up to the third ``core_clk`` edge after the edge that
       raises the CONTROL write response is dispatched and completes before the
       walk. A later one is held until the flush ends. To compare host memory
       after a flush, send no header from the CONTROL write until the flush ends
   * - CONTROL
     - a flush request while a flush is requested or in progress
     - no further effect while the flush is requested. Once it is in progress,
       every bank starts its walk again from the first line. The lines already
       walked are invalid, so nothing is written back twice and the flush only
       takes longer
   * - Any register
     - a read and a write outstanding together
     - order free, as AXI4-Lite does not order reads against writes
   * - Counter
     - a read while events are counted
     - returns the count of some cycle between the acceptance of the read and
       its data, order free

Performance figures
-------------------

The testbench measures these figures and prints them as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Figure
     - Condition
     - Bound
   * - ``flits_per_cycle``
     - sustained hits spread across banks, one header counted as a flit
     - at least 0.99
   * - ``hit_latency_cycles``
     - one packet alone, its elements hitting warm lines in different banks,
       from the edge on which its last flit is accepted to the first cycle
       with ``cpl_valid`` high. Each further element in one bank adds a cycle
     - at most 12 (11 as built, 9 planned)
   * - ``one_bank_elements_per_cycle``
     - a run of elements to one bank
     - at least 0.99
   * - ``scattered_flits_per_cycle``
     - uniformly scattered hits
     - none (about 0.9 expected)
