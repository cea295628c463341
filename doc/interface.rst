Conduit-ICG interface
=====================

Conduit-ICG takes indirect-draw descriptors from the command processor's
microcontroller, reads each descriptor's count, state-delta and argument
buffers over a 256-bit AXI4 read port, and sends native register and draw
packets to the GPU front end. Register writes that would not change the front
end's state are dropped, and so are draws that draw nothing. This page gives
everything that can be seen at the ports and registers. The block is meant to
be verified against it.

Every size below is for the parameter ``FILTER_LANES`` (written L), which sets
how many state writes the filter checks in one cycle. The identity register
reports L.

Ports
-----

All ports except the register port and ``clk_reg`` are synchronous to
``clk_core`` and are sampled on its rising edge. A transfer on a valid/ready
pair happens on an edge where both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 800 MHz. The memory fabric runs on the same clock.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Also the reset of the AXI read interface.
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register reset, active low.
   * - ``desc_valid``
     - in
     - 1
     - core
     - A descriptor is offered on ``desc_data``.
   * - ``desc_data``
     - in
     - 128
     - core
     - Descriptor, see `Descriptors`_.
   * - ``desc_ready``
     - out
     - 1
     - core
     - The block can take a descriptor.
   * - ``axi_arvalid``
     - out
     - 1
     - core
     - Read address valid.
   * - ``axi_arready``
     - in
     - 1
     - core
     - Read address ready.
   * - ``axi_araddr``
     - out
     - 40
     - core
     - Byte address of the first beat, always a multiple of 32.
   * - ``axi_arlen``
     - out
     - 8
     - core
     - Beats in the burst minus one, 0 to 15.
   * - ``axi_rvalid``
     - in
     - 1
     - core
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - core
     - High whenever the core is out of reset.
   * - ``axi_rdata``
     - in
     - 256
     - core
     - Read data. Byte k of the beat is in bits ``8k+7`` to ``8k``.
   * - ``axi_rresp``
     - in
     - 2
     - core
     - Response. Any value other than 0 (OKAY) is an error.
   * - ``axi_rlast``
     - in
     - 1
     - core
     - Last beat of a burst.
   * - ``cmd_valid``
     - out
     - 1
     - core
     - A command beat is offered on ``cmd_data``.
   * - ``cmd_ready``
     - in
     - 1
     - core
     - The front end takes the beat.
   * - ``cmd_data``
     - out
     - 256
     - core
     - Command beat, see `Command beats`_. Stable while ``cmd_valid`` is
       high and ``cmd_ready`` is low.
   * - ``reg_req``
     - in
     - 1
     - reg
     - Register transfer request.
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - reg
     - Byte address of the register.
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - reg
     - The transfer completes on this edge.
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - test
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk_core`` and
       chain 7 by ``clk_reg``.
   * - ``scan_out``
     - out
     - 8
     - test
     - Scan chain outputs.

The fixed AXI read fields (32-byte size, INCR burst, ID 0, no lock, cache or
protection attributes) are tied at the GPU top and are not ports.

Descriptors
-----------

A descriptor is one 128-bit word on ``desc_data``. Addresses are byte
addresses. Bits 39 to 32 of every address that the block reads come from the
``ADDRESS_HIGH`` register as it was when the descriptor was accepted at the
port, so a later write to that register never affects a descriptor that is
already queued.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 31:0
     - Argument buffer address
     - Multiple of 4
   * - 63:32
     - Count buffer address
     - Multiple of 4
   * - 95:64
     - State-delta buffer address
     - Multiple of 8
   * - 111:96
     - Maximum draw count
     - Any value
   * - 119:112
     - Stride in dwords
     - 5 or more
   * - 127:120
     - Reserved
     - Must be 0

A descriptor that breaks any rule in the table is invalid. It is accepted at
the port and then dropped: no read is issued for it, no beat is sent for it,
and ``STATUS.INVALID_DESCRIPTOR`` is set.

For a valid descriptor the block reads three buffers, in this order of effect:

1. The count buffer holds one 32-bit count. The number of draws is the lesser
   of this count and the maximum draw count.
2. The state-delta buffer begins with a 64-bit header whose bits 15:0 give the
   number of entries E (0 to 65,535). Bits 63:16 of the header are reserved
   and ignored. The E entries follow the header, 8 bytes each. An entry holds
   the register index in bits 10:0 and the value in bits 63:32. Bits 31:11
   are ignored.
3. The argument buffer holds one record for each draw, record i at the
   argument address plus 4 x stride x i. A record is five dwords, and dwords
   past the fifth up to the stride are not read for their content.

.. list-table:: Draw record
   :header-rows: 1

   * - Dword
     - Field
   * - 0
     - Index count
   * - 1
     - Instance count
   * - 2
     - First index
   * - 3
     - Vertex offset (base vertex)
   * - 4
     - First instance (base instance)

Addresses are 32-bit within the 4 GB window that ``ADDRESS_HIGH`` selects and
wrap around at its end. Dwords are little-endian, as are 64-bit words (bits
31:0 at the lower address).

Processing
----------

Descriptors are processed in the order in which they were accepted. For each
valid descriptor the block produces a stream of register writes and draws:

1. One write for each state-delta entry, in buffer order.
2. For each draw record, in buffer order: a record whose index count or
   instance count is 0 is culled and produces nothing. Any other record
   produces a write of its vertex offset to register ``0x7FE``
   (``BASE_VERTEX``), a write of its first instance to register ``0x7FF``
   (``BASE_INSTANCE``), and then the draw.

Every write is checked against a shadow of the front end's 2,048 32-bit
registers, which holds a value and a valid bit for each register. A write is
changed when the register's valid bit is clear or its value differs from the
write's value, and unchanged otherwise. Either way the shadow then holds the
write's value with its valid bit set. Writes are checked in stream order, and
each sees the effect of every write before it, across descriptors too.
Unchanged writes are dropped.

Changed writes become ``SET_REGISTERS`` packets:

- Changed state-delta writes are joined into runs. A run grows while the next
  changed state-delta write of the same descriptor names the register after
  the run's last one, up to seven values. Unchanged writes in between do not
  end a run, because they are removed first. Register ``0x7FF`` is never
  followed by ``0x000``.
- The changed base writes of one draw form one packet of their own (one or two
  values). They never join a state-delta run, and a draw ends any open run
  before its base writes.
- Each draw that survives the cull then gives one ``DRAW_INDEXED`` packet.

Packets are packed into 256-bit beats in stream order. The block keeps one
open beat. A packet goes into the open beat when it fits in the dwords that
are left. Otherwise the open beat is padded with ``NOP`` dwords and sent, and
the packet starts a new beat. A beat is sent as soon as it is full, right after
a ``DRAW_INDEXED`` packet has been placed in it, and at the end of each
descriptor. So no packet crosses a beat boundary, no draw waits for later
traffic, and the writes of a descriptor that ends without a draw are sent
without waiting for the next descriptor. Each descriptor's first packet starts
a new beat. The output stream is therefore a function of the descriptors,
the memory contents and the register settings alone, and does not depend on
timing.

Command beats
-------------

A beat holds eight dwords, dword j in ``cmd_data`` bits ``32j+31`` to ``32j``.
Packets start at dword 0, and the dwords after the last packet are ``NOP``.
Every beat holds at least one packet and can be parsed on its own.

.. list-table::
   :header-rows: 1

   * - Packet
     - Dwords
     - Header dword
     - Payload
   * - ``NOP``
     - 1
     - ``0x00000000``
     - none
   * - ``SET_REGISTERS``
     - 1 + n
     - bits 31:24 ``0x01``, bits 23:16 n (1 to 7), bits 15:11 zero, bits 10:0
       first register r
     - n values, for registers r to r + n - 1
   * - ``DRAW_INDEXED``
     - 4
     - ``0x02000000``
     - index count, instance count, first index

A draw whose base registers both changed gives a three-dword
``SET_REGISTERS`` packet and a four-dword ``DRAW_INDEXED`` packet, which fit
in one beat.

Read requests
-------------

The block reads only the 32-byte blocks that hold bytes of the three buffers
of a valid descriptor: the block at the count address and the block at the
state-delta address (the header), each once, the blocks of bytes 8 to
8E + 7 of the state-delta buffer once each when E is not 0, and the blocks of
bytes 0 to 4 x (stride x (D - 1) + 5) - 1 of the argument buffer once each
when the number of draws D is not 0. The count, the header, the entries and
the records are read by separate requests, so a block that holds bytes of two
of them (the header and the first entries, for example) is read once for
each. Every burst is 1 to 16 beats long, starts on a
32-byte boundary and never crosses a 4 KB boundary. The order of requests
within and across descriptors is free, and data returns in request order
because every read uses one ID. ``axi_rlast`` must be high on the last beat
of each burst and only there.

The block reserves return-buffer space for every beat of the entries and
records before it issues their burst, so ``axi_rready`` is high whenever the
core is out of reset. Reads are paced by the filter's progress, so that a
record waits no longer than the latency in `Throughput and latency`_ under the
conditions given there. Beats that the fabric has held back can arrive
together and then wait longer in the block.

Errors
------

A beat with ``axi_rresp`` other than 0, or whose ``axi_rlast`` does not match
the last beat of its burst, is an error beat, and sets ``STATUS.READ_ERROR``.

- An error beat for the count makes the number of draws 0.
- An error beat for the header makes the number of entries 0.
- From an error beat of the state-delta or argument buffer on, the rest of
  that descriptor's entries and records in buffer order are discarded,
  including an entry or record that lies partly in the error beat. Beats still
  owed for the descriptor are received and discarded. Reads not yet issued
  may still be issued, and their beats are discarded. Packets already built
  are sent, and the descriptor ends normally, which sends its open beat.

An error beat of the state-delta entries therefore also discards every draw
record of the descriptor, because the records come after the entries in the
stream. A record lies partly in an error beat when any of its five dwords
does; the padding up to the stride does not count. Later descriptors are not
affected.

Throughput and latency
----------------------

With ``cmd_ready`` held high and every burst returned a fixed number of
cycles after its request, one beat a cycle:

- Within one descriptor the block sends one draw a cycle at strides of 5 to 8
  dwords (20 to 32 bytes), and takes one input beat a cycle at a stride of
  8 dwords (25.6 GB/s at 800 MHz).
- Runs of consecutive registers are checked at L writes a cycle, except at
  L = 3, where they reach 2.91 writes a cycle. Scattered registers are
  checked at L writes a cycle when the L writes of a cycle fall in L
  different shadow banks. Register r is in bank ``(r[3:1] + r[6:4]) mod 8``.
  Writes that need different 64-bit words (``r[10:1]``) of one bank are
  checked in different cycles, so the rate falls when a group of writes meets
  in a bank. Registers 16 apart fall in different banks.
- The latency from the edge at which the beat holding a record's last dword is
  accepted at the read port to the edge at which the beat holding its
  ``DRAW_INDEXED`` packet is accepted at the command port is at most 16
  cycles.

Each descriptor costs two read beats for its count and header. A stream of
short descriptors therefore keeps one draw a cycle only above a size that
depends on the stride and the fabric's round trip, which the specification
derives.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4.
``reg_addr`` bits 1:0 are ignored. A read of an address not in the table
returns 0, and a write to it is acknowledged and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ``IDENTITY``
     - RO
     - ``0x1C6A0100`` + L
     - 31:16 ``0x1C6A``, 15:8 version ``0x01``, 7:0 L
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``
   * - ``0x0008``
     - ``ADDRESS_HIGH``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - ``0x000C``
     - ``SHADOW_INVALIDATE``
     - WO
     - 0
     - 0 write 1 to invalidate the shadow
   * - ``0x0010``
     - ``STATUS``
     - RO
     - see text
     - 0 ``CORE_IN_RESET``, 1 ``IDLE``, 2 ``INVALID_DESCRIPTOR``,
       3 ``READ_ERROR``
   * - ``0x0014``
     - ``ERROR_CLEAR``
     - WO
     - 0
     - 2 and 3 write 1 to clear that ``STATUS`` bit
   * - ``0x0018``
     - ``SNAPSHOT``
     - WO
     - 0
     - 0 write 1 to copy the counters into the registers below
   * - ``0x0020``
     - ``DESCRIPTORS_DONE``
     - RO
     - 0
     - valid descriptors completed
   * - ``0x0024``
     - ``DRAWS_EMITTED``
     - RO
     - 0
     - ``DRAW_INDEXED`` packets built
   * - ``0x0028``
     - ``DRAWS_CULLED``
     - RO
     - 0
     - records culled
   * - ``0x002C``
     - ``WRITES_EMITTED``
     - RO
     - 0
     - changed writes, values in ``SET_REGISTERS`` packets
   * - ``0x0030``
     - ``WRITES_DROPPED``
     - RO
     - 0
     - unchanged writes

Undefined bits read 0, and so do the write-only registers. A write to a
read-only register is acknowledged and has no effect. A write of 0 to
``SHADOW_INVALIDATE`` or ``SNAPSHOT``, and an ``ERROR_CLEAR`` with bits 2 and
3 both 0, does nothing and is acknowledged at once.

``DESCRIPTORS_DONE`` counts every valid descriptor, including one that had a
read error or produced no packet. Invalid descriptors are not counted.
``DRAWS_CULLED`` counts records that were read and culled, not records
discarded after an error beat. A draw's two base writes are always checked
together, so an invalidate never falls between them.

``ENABLE`` lets the block accept descriptors. While it is 0, ``desc_ready``
is low. Clearing it never stops a descriptor that is queued or in progress,
which completes normally.

``STATUS.CORE_IN_RESET`` is 1 while the core is in reset. ``IDLE`` is 1 when
no descriptor is queued or in progress and no beat waits in the output FIFO or
at the command port, and during a core reset it reads 1.
``INVALID_DESCRIPTOR`` and ``READ_ERROR`` are set by the events above, and
cleared by ``ERROR_CLEAR`` or by a core reset. ``STATUS`` follows the core
within four ``clk_reg`` cycles.

The five counters are 32 bits wide, wrap around, and are cleared by a core
reset. They are read as a set. A write of 1 to ``SNAPSHOT`` copies all five
from the core at one instant, and the write is acknowledged only after the
copy. The counter registers hold the last copy until the next snapshot or a
register reset.

Register transfers
------------------

A transfer is requested by raising ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and it completes on the ``clk_reg``
edge at which ``reg_ack`` is high. ``reg_ack`` is high for one cycle for each
transfer, and ``reg_rdata`` is valid with it. The requester must hold its
request until then, and in the cycle after the acknowledge either lower
``reg_req`` or present the next transfer. Reads, and writes that the core
does not take, are acknowledged within three cycles of the edge that first
samples the request.

A write to ``CONTROL``, ``ADDRESS_HIGH``, ``SHADOW_INVALIDATE``,
``ERROR_CLEAR`` or ``SNAPSHOT`` is acknowledged only after the core has
taken it. Once a write to ``ADDRESS_HIGH`` is acknowledged, every descriptor
accepted afterwards uses the new value. Once a write that clears ``ENABLE``
is acknowledged, no further descriptor is accepted. These writes take a few
cycles of each clock. While the core is in reset they are acknowledged at once
and the core takes ``CONTROL`` and ``ADDRESS_HIGH`` when it leaves reset.

Shadow invalidate
-----------------

A write of 1 to ``SHADOW_INVALIDATE`` clears every valid bit of the shadow,
so every write checked after it is changed. The invalidate enters the filter
between two groups of writes, and the write is acknowledged once it has. The
block puts it into a cycle in which the filter has no other work, and in a
stream at full rate such a cycle comes about one read round trip after the
request. When work waits ahead of the filter (a long state-delta section, or
a backlog left by backpressure), the invalidate goes ahead of that work at
the latest R + 25 ``clk_core`` cycles after the request, where R is the read
round trip that the block measures on its count reads (the fabric's latency
after the ``AR`` handshake plus 2). With ``cmd_ready`` high from the request
on, this write therefore takes at most T + 32 ``clk_core`` cycles longer than
the others, where T is the fabric's latency. While ``cmd_ready`` is low it
waits. All
writes of descriptors accepted at the port after the acknowledge are checked
after the invalidate. Writes whose beats have all been accepted at the command
port before the request are checked before it. For writes in between, the
invalidate falls at one point of the stream. Every write before that point is
checked against the old shadow and every write after it against a cleared
one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one register, or to the two registers of one 64-bit
       word, in one cycle or in consecutive cycles
     - Each write is checked as if the writes were checked one at a time in
       stream order.
   * - Writes to different words of one shadow bank in one group
     - The later write and those after it are checked one cycle later. The
       output is unchanged.
   * - Invalidate against writes in flight
     - See `Shadow invalidate`_.
   * - ``ADDRESS_HIGH`` written while descriptors are queued
     - Queued descriptors keep the value that they were accepted with.
   * - ``ENABLE`` cleared mid-descriptor
     - The descriptor and those queued complete. No new descriptor is
       accepted.
   * - Register read of core-side state during a core reset
     - Acknowledged without waiting. ``STATUS`` shows ``CORE_IN_RESET`` and
       the counter registers keep their last copy.
   * - ``SNAPSHOT`` during a core reset
     - Acknowledged at once. The counter registers are unchanged.
   * - Descriptor offered while ``ENABLE`` is 0 or the queue is full
     - ``desc_ready`` is low, and the descriptor waits at the port.

Resets
------

Both resets are asserted asynchronously from outside and are synchronized in
the block on both edges, so the internal reset of a domain follows its pin
within three cycles of that domain's clock. The clock must run during reset,
and each reset must be held for at least four cycles of its clock.

A core reset alone drops every descriptor, read, record and beat in flight,
clears the shadow's valid bits, the two error bits and the counters, and holds
``desc_ready``, ``axi_arvalid``, ``axi_rready`` and ``cmd_valid`` low. The
fabric's read port must be reset with it (see the integration notes). The
register block keeps its registers, answers reads without waiting, and sends
``CONTROL`` and ``ADDRESS_HIGH`` to the core when the core leaves reset.
``desc_ready`` stays low until ``ENABLE`` has reached the core, at most 12
``clk_reg`` cycles after the reset ends.

A register reset alone returns every register to its reset value and holds
``reg_ack`` low. When it ends, the reset values of ``CONTROL`` and
``ADDRESS_HIGH`` are sent to the core like a write. The two values reach the
core together, within 12 ``clk_reg`` cycles of the release of ``rst_reg_n``
when the core is out of reset. Until then the core keeps the ``ENABLE`` and
``ADDRESS_HIGH`` that it held, and a descriptor accepted in that time uses
them. Traffic in the core continues, queued descriptors keep their address
bits, and the core stops accepting descriptors once ``ENABLE`` = 0 has reached
it.

A transfer still waiting for its acknowledge when the internal register
reset begins gets none, and its write may or may not take effect in the core.
A ``CONTROL`` or ``ADDRESS_HIGH`` value that it carries never reaches the core
after the reset values.

The reset values go to the core ahead of any ``SHADOW_INVALIDATE``,
``ERROR_CLEAR`` or ``SNAPSHOT`` write offered after the reset. A shadow
invalidate that was still waiting for the filter when ``rst_reg_n`` was
asserted stays requested until the filter takes its marker, and later writes
are taken beside it. A new ``SHADOW_INVALIDATE`` write waits until that
marker has been taken.

In the first cycle after a reset ends, a transfer offered on a port of that
domain waits until the port is ready. No port accepts a transfer while the
logic behind it is in reset.

Scan
----

With ``scan_en`` high, the flip-flops form eight chains from ``scan_in[k]``
to ``scan_out[k]``. Chains 0 to 6 shift on ``clk_core`` and chain 7 on
``clk_reg``, and both clocks run at 10 ns. The chains and their lengths are
listed in the run record of the final netlist. ``scan_out`` is 0 in the RTL,
and the chains are stitched after placement.
