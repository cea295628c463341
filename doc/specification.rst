Conduit-ICG specification
=========================

Conduit-ICG is the indirect command generator of the GPU command processor.
It is one flat block, ``conduit_icg``, built on ASAP7 and closed at 800 MHz at
the slow corner under a 15-year aging derate. Its behaviour at the ports and
registers is given in *Conduit-ICG interface*.

The parameter ``FILTER_LANES`` (L, 2 to 4) sets how many state writes the
filter checks in one cycle. It moves the area more than anything else. The
block is built with L = 2, the top's default, which came nearest the planned
size in the trial synthesis (see `Area and outline`_).

Units and data flow
-------------------

Data flows from the west edge to the east edge through the units below. Each
unit is one module.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 14 34

   * - Unit
     - Module
     - Instance
     - Macros
     - Job
   * - Descriptor queue
     - ``descriptor_queue``
     - ``u_descriptor_queue``
     -
     - Eight entries behind the descriptor port. Each entry holds the
       descriptor, address bits 39:32 as they were at acceptance, and the
       returned count and delta header.
   * - Fetch sequencer
     - ``fetch_sequencer``
     - ``u_fetch_sequencer``
     -
     - Reads the count and header of each queued descriptor ahead of its
       data, bounds the draws, reserves return-buffer space for each beat,
       issues bursts and paces them by the filter's progress.
   * - Return buffer
     - ``return_buffer``
     - ``u_return_buffer``
     - RB0 to RB3 (``g_rb_ram``)
     - 128 x 256-bit FIFO behind the R-channel input register.
   * - Aligner
     - ``record_aligner``
     - ``u_record_aligner``
     -
     - Two-beat window. Extracts up to two draw records or four delta entries
       a cycle, culls empty draws and merges the survivors into one stream.
       Sends a group to the filter only while it holds a credit (16 in all).
   * - State filter
     - ``state_filter``, ``bank_crossbar``
     - ``u_state_filter``, ``u_bank_crossbar``
     - SB0 to SB7 (``g_sb_ram``)
     - Checks each write against the 2,048-register shadow and updates it.
   * - Coalescer
     - ``run_coalescer``
     - ``u_run_coalescer``
     -
     - Decodes each checked group into a 16-entry input queue, builds
       ``SET_REGISTERS`` packets from runs of changed writes and
       ``DRAW_INDEXED`` packets from draws, and places the packets into
       8 dwords in a stage of its own.
   * - Packer
     - ``beat_packer``
     - ``u_beat_packer``
     -
     - Packs whole packets into 256-bit beats.
   * - Output FIFO
     - ``output_fifo``
     - ``u_output_fifo``
     - OF0 to OF3 (``g_of_ram``)
     - 128 x 256-bit FIFO, bypassed while it is empty, then the output
       register at the east edge with a skid register for ``cmd_ready``.
   * - Register block
     - ``register_block``
     - ``u_register_block``
     -
     - Register port, control and status, counter snapshots and the
       handshakes between the two clocks.

The macros, clock gates and synchronizer flops appear only inside the wrappers
``sram_2p_128x64`` (instance ``u_macro``), ``clock_gate``, ``synchronizer``
and ``reset_synchronizer``. Each 256-bit FIFO is four 64-bit macros side by
side, and the shadow is eight banks of 128 64-bit words.

A draw costs one filter cycle and uses lanes 0 and 1 for its base-vertex and
base-instance writes. Delta entries use up to L lanes a cycle. A draw whose
base registers both changed gives a three-dword register packet and a
four-dword draw packet, which fit in one beat, so the east port keeps up with
one draw a cycle. At a stride of 8 dwords one draw a cycle is one input beat a
cycle.

The end of each descriptor travels down the pipeline as a flag on its last
item. The coalescer closes its open run on the flag and the packer sends its
open beat, so writes that are not followed by a surviving draw still leave the
block.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk_core``
     - 1.25 ns
     - 10 ns
     - The memory fabric runs on it, so the AXI port needs no crossing.
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk_core``.

In mode ``func`` the scan enable is held at 0, and in mode ``shift`` at 1.

Every flip-flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset pin enters a ``reset_synchronizer`` in its own
domain, which samples the pin with two plain flops on both the asserting and
the releasing edge. The internal reset therefore changes only on its clock,
and the paths that it drives are timed. The two stages and the flops that they
reset give the three-cycle response stated in *Conduit-ICG interface*,
section Resets. Asynchronous assertion was avoided because it would reach
synchronous-reset flops on different edges across the block and could tear a
command beat in mid-traffic.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing between the two clocks is made in ``u_register_block``, with
``synchronizer`` instances of two flops each.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Method
   * - Command request (load configuration with ``ENABLE`` and
       ``ADDRESS_HIGH``, invalidate, clear errors, snapshot)
     - ``clk_reg`` to ``clk_core``
     - One four-phase request. The payload is held while the request is high
       and is used in the core only once the synchronized request has risen.
   * - Acknowledge and counter snapshot
     - ``clk_core`` to ``clk_reg``
     - The snapshot is held in the core and copied on the register side only
       once the synchronized acknowledge has risen.
   * - ``STATUS`` bits
     - ``clk_core`` to ``clk_reg``
     - Each bit crosses as a single synchronized level.
   * - Core reset state
     - ``clk_core`` to ``clk_reg``
     - Synchronizer

A write of ``CONTROL`` is acknowledged about 4 ``clk_reg`` cycles after its
request. The payload flops have no reset, because they change only with the
rising request and are read only after it has been synchronized.

State filter
------------

Shadow layout
~~~~~~~~~~~~~

Register r is held in the 64-bit word ``r[10:1]``, in half ``r[0]`` of that
word. The word is in bank ``(r[3:1] + r[6:4]) mod 8`` at address ``r[10:4]``.
A group of L lanes whose words fall in different banks is checked in one
cycle. When two lanes of a group need different words of one bank, the later
lane and those after it are checked a cycle later. The base-vertex and
base-instance registers (``0x7FE`` and ``0x7FF``) share one word, so a draw
never meets itself in a bank.

Pipeline
~~~~~~~~

A group G is checked in three stages and then written back. Edges are counted
from the one that loads G into the lane registers.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Action
   * - t
     - F0
     - Lane registers take index and value. During the cycle the crossbar
       drives each bank's read address, and that address is compared with
       the addresses of the group one ahead and the group two ahead. Each
       lane's register index is compared with the earlier lanes of G.
   * - t + 1
     - F1
     - Each bank samples its read address, and the forward selects are
       registered. Read data returns, a 3:1 multiplexer in front of the
       crossbar picks the youngest copy of each word, and the crossbar
       returns it to the lanes. Each lane compares its value with its half of
       that word (or with the value of an earlier lane of G that names the
       same register), and each bank merges G's writes into the word.
   * - t + 2
     - F2
     - The results are registered, and the merged words and both valid bits
       of each bank are loaded into the bank's write register.
   * - t + 3
     - W
     - Each bank that G touches is written whole from its write register,
       and the write register is copied into a held register that keeps it
       for one more cycle.

The shadow is written for each checked write, changed or not, because it
holds the new value either way. The write therefore does not wait for the
compare. Within a group the last lane that writes each half of a word sets
that half of the merged word.

Group G + 1 samples its bank at edge t + 2, before G's word is written, and
takes that word from the write register. Group G + 2 samples its bank at
edge t + 3, the same edge that writes G's word, and the macro returns unknown
data for such a read. G + 2 takes the word from the held register instead.
When both match, the younger group ahead wins. The bank data read on the edge
of an older group's write is therefore never used. Forwarding works on whole
words, so a write is seen by a read of either half of its word.

The ``state_filter`` unit bench has a test for each of these corrections that
fails with a filter that lacks it: ``forward two groups behind`` for the held
register and ``run across shared words`` for whole-word forwarding.

A group that enters F0 always completes. The aligner sends a group, or an
invalidate marker, only while it holds one of 16 credits, and a credit
returns when the coalescer takes the group out of its 16-entry input queue.
Every group in the filter therefore finds room in the queue, and the forward
relations never see a stall. Backpressure from the command port reaches the
aligner through the packer, the coalescer and the credits.

Valid bits and invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a 256-bit valid vector in flops, two bits for each word. The
vectors are loaded through ``clock_gate`` instances, one for each 32 bits
(64 gates), so each gated net stays within the 50 ps clock transition. A core
reset clears all valid bits in one cycle.

A write of 1 to ``SHADOW_INVALIDATE`` crosses into the core and enters the
filter as a marker in a group slot of its own, between two groups (see
`Fetch sequencer pacing`_). The valid vectors are cleared
on the marker's edge t + 2, where it enters the write stage. This is the edge
of the last older group's bank write, and the clear overrides the valid bits
that this write would set. The first group after the marker samples its
bank on the same edge, so it reads cleared bits. It still takes the older
group's word from the held register, because the bank read meets that write,
but the forwarded valid bits are cleared. The first write of each register
after the marker is therefore reported as changed. The unit test
``invalidate between groups`` fails when the vectors are cleared one edge
later.

Coalescer
---------

The coalescer decodes each checked group on its way into its 16-entry input
queue. Everything that the decode produces is independent of the open run,
so the loop that joins the head group to the open run only selects among
decoded results. The packets are placed into the 8 dwords of a bundle in a
stage of its own, and the packer then fits bundles into beats.

These stages lengthen the credit loop between the aligner and the queue. The
8 credits of the plan no longer covered it, so the aligner holds 16. In a
unit synthesis at the slow corner the worst path of the coalescer fell from
1,683 ps to 788 ps with this change (commit 1a5a819).

Fetch sequencer pacing
----------------------

The sequencer counts work in units. A draw record is L units, a delta entry
is 1 unit, and the filter takes L units a cycle. Count and header reads are
not held back by the limiters. Each data burst (delta entries or draw
records) must pass the four limiters below before it is issued.

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - Limiter
     - Charge at issue
     - Release
     - Data burst issues while
   * - Rate
     - Argument burst: max(records x L, (beats - 1 + records that end in
       the last beat) x L). Delta burst: 1 unit for each entry, plus 3L for
       the descriptor's last delta burst. L more on the burst waiting to
       issue for each descriptor that has neither entries nor draws, and L
       for an invalidate marker.
     - L units a cycle
     - charge <= L, or <= 2L for an argument burst below a stride of
       8 dwords whose first beat ends no record
   * - Fabric
     - 1 for every beat of every burst, count and header included
     - 1 a cycle
     - charge <= 1
   * - Drain (argument bursts only)
     - Delta burst: 1 cycle for each entry, plus 2 for the descriptor's last
       delta burst. 1 for an invalidate marker.
     - 1 a cycle, and never above the outstanding units (plus 1 while a
       charged marker waits)
     - charge <= 1
   * - Window
     - Units of the burst
     - Units as the aligner extracts them
     - outstanding <= L x (R + 8) + 64

R is the round trip, measured on the count reads. The rate limiter lets a
burst issue when at most one filter cycle of charged work remains, so issue
never runs ahead of the filter. Its second term for argument bursts holds the
next burst until the records that end in a late beat have gone. A burst whose
first beat ends no record (where an argument section starts inside a record)
may go a cycle earlier, because that beat needs no filter cycle.

Every filter cycle must be charged, or each one that is not delays every
later draw of the stream. The extra 3L pays for the partial groups at both
ends of a delta section and for the cycle in which its first group passes
through the aligner's hold register. A descriptor without entries or draws
still takes a cycle for its end group. That cycle is charged on the burst
that still waits to issue when the walk reaches the descriptor, or at once
when none waits, so that it falls in stream order. The end group of a
descriptor with draws needs a cycle of its own only when its last records
are culled, and each of those was charged a cycle that the filter does not
spend.

An invalidate marker takes one filter cycle, which the sequencer charges
once, when the marker is requested, as L on the rate limiter and 1 on the
drain limiter. The aligner puts the marker into the first cycle with no
delta, draw or end work, and in a stream at full rate the charge opens such
a cycle a round trip later. A backlog ahead of the filter absorbs that gap,
so R + 24 cycles after the request the sequencer marks the marker due, and
on the next edge the aligner puts it ahead of the waiting work. By then every
burst issued before the request has reached the aligner, unless a backlog
holds it. R covers the round trip and the stages up to the aligner, and 24
the longest burst of 16 beats with the cycles of the hold register and the
window. The marker therefore delays only work issued after its charge, or
work that a backlog already holds back. Draws behind a delta section are
held by the drain limiter, whose clip to the outstanding units allows one
cycle more while a charged marker waits.

The fabric limiter is needed because the fabric returns one beat a cycle, so
count and header beats also delay the data behind them. Below a stride of
8 dwords the read port has idle beats, because a beat carries more than one
record. There a count or header read waits while the next argument burst
would be due before the fabric has returned the beats ahead of it (charge <=
L x (max(fabric charge, 1) + 1 for an early burst)), and takes an idle beat
instead, so that the data bursts of a stream of short descriptors keep their
slots. At larger strides, and ahead of delta bursts, count and header reads
go first.

The drain limiter charges every delta entry at one cycle, the rate when every
write meets another in a bank. No argument burst issues until that charge
has fallen to 1, so the draws never wait behind slow deltas in front of the
filter and their latency does not depend on the register pattern. When the
deltas are checked faster, a bubble of about min(0.75 E + 2, R) cycles
follows each descriptor's E delta entries.

Bursts are sized as follows:

- Delta bursts are up to 16 beats long.
- Argument bursts are up to 16 beats long at strides of 8 dwords or more.
- Below a stride of 8 dwords an argument burst is at most 2 beats long and
  ends after any beat in which two records end, so that it never brings more
  than three records.

Space in the return buffer is reserved for each beat before its burst is
issued, so ``axi_rready`` does not have to fall. The sizes behind these rules
are derived in `Read pacing`_ and `Short descriptors`_.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Macro
     - ``fakeregfile_128x64``, 16 instances
   * - Organization
     - Two-port, 128 x 64 bits, write mask per bit
   * - Size
     - 8.36 x 33.6 um, signal pins on the 33.6 um west edge on M4
   * - Supply pins
     - VDD and VSS stripes on M4
   * - Timing view
     - Typical Liberty only
   * - Read clock-to-output
     - 218 ps
   * - Input setup and hold
     - 50 ps each
   * - Simulation model
     - Written for the project. A read and a write of one address on one
       edge return unknown data.
   * - DRC and LVS
     - Black box (the kit has no GDS, so the flow sets ``GDS_ALLOW_EMPTY``)

Floorplan
---------

The outline is a rectangle at 1.6:1, long from west to east. It is sized to
52% utilization from the synthesized area (see `Area and outline`_). The
floorplan script finds the macros by query and places them in three columns.
The widths below are for the outline of the trial synthesis at L = 2.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - West
     - 30% (about 62 um)
     - R-channel input registers against the west pins, RB0 to RB3 along the
       south edge, fetch sequencer and descriptor queue in the north-west
       under the descriptor pins, register block under the register pins
   * - Middle
     - 40% (about 82 um)
     - Aligner at the west end, SB0 to SB3 along the north edge, SB4 to SB7
       along the south edge, filter lanes, crossbar and valid vectors in the
       band of about 62 um between them
   * - East
     - 30% (about 62 um)
     - Coalescer and packer, OF0 to OF3 along the south edge, output register
       against the east pins

Macros stand upright in back-to-back pairs, flush with the core edge. Each
pin edge faces the logic that it serves (R0 for logic to the west, MY for
logic to the east) and has a channel of at least 8 um. A row of four is two
pairs with three channels, one at each outer pin edge and one between the two
pairs, which needs 4 x 8.36 + 3 x 8 = 57.4 um. The west and east columns
leave channels of about 9.4 um, and the two inner pin edges share their
channel. Hold buffers at the macro inputs are placed in the channels.

Every 256-bit bus that crosses between columns runs from a register to a
register in one cycle, and its driving register is placed at the column
boundary.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layer
   * - West
     - Memory read
     - 311
     - M4
   * - East
     - Commands
     - 258
     - M4
   * - North
     - Descriptor, register, test, both clocks and both resets
     - 234
     - M5

The clock pins sit near the middle (``clk_core``) and the west end
(``clk_reg``) of the north edge. Both reset pins lie in the north-west span
with ``clk_reg``. The south edge has no pins. The west and east pins start 2 um above the south macro
row and stand at least 0.25 um apart, so that the input and output registers
against them sit in free rows rather than in the 10 um between the core edge
and the first macro of the row.

Clocks and power
----------------

Clock trunks run on M6 and M7 only, and leaves may use lower layers. The 32
macro clock pins hang on a branch of their own, tuned so that the macros lead
the registers that drive them (see `Macro clock lead`_). Transitions are at
most 80 ps on signal nets and 50 ps on clock nets at every corner, so the
trees use strong buffers at short spacing. Clock gates are ``ICGx*`` cells
inside ``clock_gate``, with SE tied to ``scan_en``.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5
     - Straps, which also cross the macros' M4 supply pins
   * - M6
     - Straps 0.288 um wide at a 5.4 um pitch
   * - M7
     - Straps 0.544 um wide at a 10.8 um pitch
   * - M8, M9
     - Mesh. Its straps are the block's supply pins.

Vias join M1 to M2, M2 to M5, and each layer from M5 to M9 to the next.
The M6 and M7 straps share their layers with the clock trunks.

Signals are routed on M1 to M7 only.

Timing
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Checks
     - Late derate on cells
   * - Slow
     - SS, 0.63 V, 100 C
     - Setup and hold
     - 1.05 x 1.06 = 1.113 (macros 1.10 x 1.06 = 1.166)
   * - Fast
     - FF, 0.77 V, 0 C
     - Hold
     - 1.05

Setup uncertainty is 35 ps and hold uncertainty 8 ps. OCV is 5% early and
late on cells and nets. The 15-year grade adds a 6% late cell derate on top
of OCV at the slow corner, applied by the constraint script. The macros have
only a typical view, so they carry 10% in place of 5% before the aging term.
LVT is the main flavour, and SLVT is held below 25% of the cells.

Test
----

Scan flops replace plain ones after the floorplan, by a project
script, and the chains are stitched by placement after global placement.
Chains do not mix clock domains (chains 0 to 6 on ``clk_core``, chain 7 on
``clk_reg``), so no lockup latch is needed. No chain ends on the first stage
of a synchronizer. The ASAP7 scan flop ``SDFHx1`` has only an inverted
output, so data inverts at each flop along a chain.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The first synthesis ran the ORFS Yosys flow for ASAP7 with LVT and SLVT cells
on the RTL of commit 88e2ae5, while the coalescer rework was still in
progress. Both runs contain the 16 macros (4,494 um2).

.. list-table:: Trial synthesis
   :header-rows: 1

   * - L
     - Cells
     - Flip-flops
     - Standard-cell area
   * - 4
     - 87,253
     - 13,329
     - 10,623 um2
   * - 2
     - 74,250
     - 12,256
     - 9,259 um2

The plan expects about 50,000 cells, so L = 2 is the nearest and is the
value that is built. Both counts are above the plan because of the valid
vectors (2,048 flops), the coalescer's 16-entry input queue, the aligner's
window and the 256-bit registers at the column boundaries. No function was
padded or cut to reach these figures.

The outline is set by the standard-cell area and the macro area at 52%
utilization and 1.6:1. The table gives the plan's estimate and the figure
from the trial synthesis at L = 2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Standard-cell area, plan
     - Estimate
     - about 8,000 um2
   * - Standard-cell area, trial synthesis at L = 2
     - From synthesis
     - 9,259 um2
   * - Macro area
     - 16 x 8.36 x 33.6
     - 4,494 um2
   * - Core area, plan
     - (8,000 + 4,494) / 0.52
     - 24,030 um2
   * - Core area, trial synthesis at L = 2
     - (9,259 + 4,494) / 0.52
     - about 26,450 um2
   * - Core outline, plan
     - sqrt(1.6 x area) by sqrt(area / 1.6)
     - 196 x 123 um
   * - Core outline, trial synthesis at L = 2
     - sqrt(1.6 x area) by sqrt(area / 1.6)
     - about 206 x 129 um

``flow/floorplan.py`` computes the final figure from the synthesized netlist
of each run. It rounds the core height to a row count at which the north
macros sit on the M4 tracks, so the final outline can differ from the table
by a few rows. At the trial size the macros take 17% of the core, and the
middle column keeps 129 - 2 x 33.6 = 61.8 um between its two macro rows for
the filter lanes, crossbar and 2,048 valid flops.

Latency
~~~~~~~

The latency limit is 16 cycles, counted as in *Conduit-ICG interface*,
section Throughput and latency. The table counts edges from the one at which
the R-channel input register accepts the beat that holds a record's last
dword, for a draw in a stream with ``cmd_ready`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - R-channel input register accepts the beat
   * - 1
     - Return buffer writes it
   * - 2
     - Return buffer samples the read address of that entry
   * - 3
     - Read data register (aligner window)
   * - 4
     - Records extracted and culled
   * - 5
     - Filter lane registers (F0), or 6 when an earlier survivor of the same
       beat goes first
   * - 6
     - Bank samples the read address (F1)
   * - 7
     - Result registered (F2)
   * - 8
     - Coalescer input queue takes the decoded group
   * - 9
     - Coalescer layout stage
   * - 10
     - Packets placed in the bundle
   * - 11
     - Packer closes the beat
   * - 12
     - Output register drives the east pins, with the output FIFO bypassed
   * - 13
     - Front end accepts the beat

Every draw enters F0 by edge 5, or 6 in the late case, whatever deltas come
before it, because the drain limiter holds argument reads behind slow deltas
(see `Fetch sequencer pacing`_). From F0 to acceptance at the command port a
draw stream takes 8 cycles, so the beat is accepted at edge 13, or 14 in the
late case. The output FIFO stays empty in such a stream, so the packer's beat
goes straight to the output register.

The testbench measures a worst latency of 15 cycles in the workload and
``stride20`` runs, and 16 in the streams of small descriptors of the
``random`` run (see `Testbench results`_), two more than the late case. No
cycle therefore remains under the limit. Any stage that timing closure adds
between the west pins and the command port must be paid for by removing one
elsewhere on that path. The workload run prints its longest latency
(``latency_cycles``), which sign-off compares with the limit, and every run
that checks latency fails on a draw above it.

Port budgets
~~~~~~~~~~~~

Outside delays are counted from the mean clock arrival at the port registers.
The inside budget is what remains of the period after the outside delay and
the 35 ps setup uncertainty. For an input it runs from the pin to the setup
of the input register, and for an output from the clock at the output
register to the pin. Cells inside carry the late derate of 1.113.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Inside budget (ps)
   * - Memory read
     - in
     - 1250 - 550 - 35 = 665
   * - Memory read
     - out
     - 1250 - 600 - 35 = 615
   * - Commands (``cmd_ready``)
     - in
     - 1250 - 625 - 35 = 590
   * - Commands
     - out
     - 1250 - 500 - 35 = 715
   * - Descriptor
     - in, out
     - 1250 - 450 - 35 = 765
   * - Register port
     - in, out
     - 10000 - 4000 - 35 = 5965
   * - Test (mode ``shift``)
     - in, out
     - 10000 - 4000 - 35 = 5965

Each port on ``clk_core`` is driven by a register or sampled into one with
at most a few gates between, and that register is placed at the pin edge.
``cmd_ready`` goes only to the skid register, not into the output FIFO's read
logic.

State-filter critical path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest path in the filter runs from a bank's read clock through the
forward multiplexer, the crossbar and the 32-bit compare into the result
flop. The cell figures are estimates for LVT cells at the slow corner (35 to
45 ps a gate at moderate load), and the macro figure rests on its typical-only
model.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay at the slow corner (ps)
   * - Macro read clock-to-output
     - 218 x 1.166 = 254
   * - Wire and two buffers from the bank row to the lane
     - about 90
   * - Forward multiplexer, 3:1, last level
     - about 40
   * - Crossbar, 8:1 (three levels)
     - about 120
   * - Compare (XOR and three levels of reduction) and valid bit
     - about 190
   * - Cells at the late derate
     - 440 x 1.113 = 490
   * - Setup of the result flop
     - about 20
   * - Path
     - 254 + 490 + 20 = 764
   * - Available
     - 1250 - 35 = 1215

This leaves about 450 ps. No credit is taken for the macro clock lead, which
would add about 115 ps. The forward selects are registered at the F1 edge
and both forwarded copies come from registers, so they are ready before the
bank data and only the last level of the multiplexer lies on the path.

Macro clock lead
~~~~~~~~~~~~~~~~

Macro inputs are driven straight from registers and need 50 ps of hold. The
macro branch of the tree is tuned so that the macros' clock arrives ahead of
the registers that drive them. At the fast corner the lead must cover the
following.

.. list-table::
   :header-rows: 1

   * - Term
     - Fast corner (ps)
   * - Macro hold
     - 50
   * - Hold uncertainty
     - 8
   * - OCV on the launch clock and data path
     - about 16
   * - Register minimum clock-to-output (``DFFHQNx1``, early derate)
     - about -25
   * - Shortest data path
     - about 0
   * - Lead needed
     - about 49

The branch is built for a lead of about 70 ps at the fast corner with OCV. The
remaining 20 ps covers the spread of arrivals across the 32 macro clock pins
and their driving registers, and a pin that still misses gets delay cells in
its channel. The lead comes from buffer delay, which is about 1.65 times
longer at the slow corner, so it grows to about 115 ps there. Paths into the
macros pay for it at the slow corner, leaving 1250 - 35 - 115 - 50 = 1050 ps
before derates, and no setup credit is taken on the read paths.

IR drop
~~~~~~~

Static drop must stay within 2.5% of the supply on each rail. At the typical
corner (0.7 V) this is 17.5 mV on VDD and 17.5 mV on VSS. The analysis counts
2 mW for each macro, 32 mW in all, or about 46 mA at 0.7 V, on top of the
standard cells.

In a hierarchy the limit is shared between the levels, because their drops
add. This block is one level and takes the whole 2.5%, measured from its
supply pins. The drop in the parent's grid is counted by the parent.

Read pacing
~~~~~~~~~~~

At a stride of 5 dwords a beat carries 1.6 records. The fabric can return one
beat a cycle while the filter takes one draw a cycle, so records pile up at
0.6 a cycle. If reads were paced by return-buffer space alone, up to 128
beats (about 200 draws) could wait, and the latency would grow with the length
of the descriptor.

A window alone does not fix this. Take a round trip T of 100 cycles and the
plan's window of T + 4 = 104 filter cycles. With nothing taken yet, the
sequencer issues 104 draws at once, which is 520 dwords, 65 beats, or about
33 two-beat bursts. One round trip later the 65 beats arrive in 65 cycles and
carry 104 draws, while the filter takes 65. The last draw finds 39 ahead of
it and leaves about 12 + 39 = 51 cycles after its beat.

The rate limiter removes the backlog. Below a stride of 8 dwords a two-beat
burst brings at most three records and is charged at least 3L units, and the
next burst waits until the charge is down to one filter cycle. Arrivals then
match the filter's rate, apart from the records within one burst.

The window sets the rate that can be reached. To keep the filter busy, work
must be in flight for the round trip, for the longest burst and for the
pipeline cycles up to F0 (5). At a stride of 8 dwords a 16-beat burst is 16
filter cycles, so the window must be at least T + 21 filter cycles. A window
of T + 4 gives only about (T + 4) / (T + 21) of full rate, 0.86 for
T = 100. The built window of L x (R + 8) + 64 units is R + 8 + 64 / L filter
cycles, which is R + 40 at L = 2 and R + 24 at L = 4. The same window lets
the filter restart at full rate after ``cmd_ready`` backpressure. At a
stride of 8 dwords, T + 21 beats fit the 128-beat return buffer for round
trips up to about 107 cycles, and the beat reservation keeps the larger
window from overrunning it.

Culled draws are read and charged like the others, so reads bring one record
a cycle whether it survives or not. When a share of the draws is culled, the
survivors reach the filter at less than one a cycle and the draw rate at the
command port falls by about that share. The ``stride20`` run shows this with
about 15% of its draws culled (860 draws a kilocycle).

No pacing meets both the requirement that culled draws cost no cycle and the
16-cycle latency when culls fall at random. A cull is known only when its
record arrives, a round trip after its read. To give the filter one survivor
a cycle with a share c culled, reads must bring 1 / (1 - c) records a cycle,
and the number of survivors among the records in flight varies. With
T = 100 and c = 0.2, the 125 records in flight hold 100 survivors on average,
with a standard deviation of sqrt(125 x 0.2 x 0.8) = 4.5. A read issued now
changes the backlog at the filter only a round trip later, so the backlog
drifts from what the pacing aims at by about that much. For no bubble in a
window of 300 cycles the pacing would have to aim at about three standard
deviations, some 13 survivors queued ahead of the filter. Each queued
survivor adds a cycle to the latency of the draws behind it, and a draw with
none queued ahead of it already takes 13 or 14 of the 16 cycles (see
`Latency`_), which leaves room for two or three. The design keeps the
latency bound and the pacing of R1, and the draw rate falls by about the
culled share (about 800 draws a kilocycle with 20% culled), which makes
``stride20`` a listed miss. Letting reads run ahead by the culls seen so far
took the worst latency to 28 to 30 cycles.

Holding ``axi_rready`` low, which the plan does not do, would keep the surplus
in the fabric, where the latency has not yet started, but by the following
reckoning it would not close the gap either. A cull is known at edge 4 of the
table in `Latency`_, so a ready output driven from a register acts about five
cycles after the records that called for it. In those five cycles about eight
records are accepted at a stride of 5 dwords, 6.4 survivors on average with a
standard deviation of sqrt(8 x 0.2 x 0.8) = 1.1. For no bubble over hundreds
of such intervals the queue ahead of the filter would have to hold about three
survivors, and the measured worst latency of 16 cycles leaves room for none. No
such design was built or simulated.

Short descriptors
~~~~~~~~~~~~~~~~~

Each descriptor costs a count beat and a header beat on the read port. At a
stride of 8 dwords a record fills a beat, so a stream of descriptors of D
draws needs D + 2 beats for D draws and cannot reach one draw a cycle. Below
that stride the surplus of records over beats pays for the two extra beats.
At a stride of 5 dwords, D draws need about 0.625 D + 3 beats (one for the
record that straddles the start), and 0.625 D + 3 <= D gives D >= 8 for the
read port.

The count of a descriptor is read when it enters the eight-entry queue. The
seven descriptors ahead of it must keep the filter busy for two round trips,
one for the count and one for the arguments, so 7 D >= 2 T. The block's own
stages add 14 cycles to the two reads: 4 from acceptance to the count read,
3 on each read, 2 from the count result to the header result, and 2 from
there to the first argument read. With T the fabric's latency after the
``AR`` handshake, the block therefore needs 7 D >= 2 T + 14.

.. list-table::
   :header-rows: 1

   * - Round trip T
     - Smallest D at one draw a cycle, 7 D >= 2 T
     - Smallest D measured
   * - 64 cycles
     - 19
     - 21
   * - 100 cycles
     - 29
     - 32

The sizes of the second column are not reached (0.91 draws a cycle at 19
draws and 64 cycles, 0.94 at 29 draws and 100 cycles), which is a listed
miss of the ``short_table`` run. At the sizes of the third column the
testbench measures one draw a cycle.

The ``short`` run uses descriptors of 32 draws at a stride of 20 bytes with a
memory latency of 50 cycles. It must sustain at least 0.95 draws a cycle, for
every offset of the buffers and for round trips of 48 to 52 cycles. The 5%
allows for the cycles lost where one descriptor's records end and the next
one's begin. With the buffers at the start of a 32-byte block no cycle is
lost. An argument buffer that starts inside a record loses one cycle a
descriptor, because its first beat ends no record.

Delta rates
~~~~~~~~~~~

With word w = ``r[10:1]`` the bank is ``(w[2:0] + w[5:3]) mod 8``. Words w
and w + k (k from 1 to 7) fall in one bank only when k = 7 and the pair
crosses a boundary of eight words. A group of up to four consecutive
registers spans at most three words, so runs do not meet in a bank. Registers
16 apart are eight words apart and fall in successive banks.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Writes a cycle
   * - Run of consecutive registers
     - L
   * - Registers 16 apart
     - L
   * - Registers 128 apart (``0x000``, ``0x080``, ``0x100``, ``0x180``, all
       in bank 0)
     - 1
   * - Scattered registers
     - L when the group's words fall in L banks, lower when they meet
   * - Draws
     - One draw a cycle at any L

The ``delta_rates`` run measures runs, registers 16 apart and scattered
registers whose words fall in distinct banks. Registers 128 apart are
measured by no run.

At L = 3 runs reach only 2.91 writes a cycle in the unit bench of the west
half, because a group never spans beyond the aligner's window of 8 entries.
L = 3 is not the chosen value.

Testbench results
-----------------

The top-level testbench gave the figures below at L = 2 on the RTL of commit
ebc6eea. The two misses are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 14 16

   * - Run
     - Figure
     - Required
     - Measured
     - Outcome
   * - workload
     - Draws a kilocycle at a stride of 32 bytes
     - 1,000
     - 1,000
     - pass
   * - workload
     - Worst latency in cycles
     - 16 at most
     - 15
     - pass
   * - ``stride20``
     - Draws a kilocycle, none culled
     - 1,000
     - 1,000
     - pass
   * - ``stride20``
     - Draws a kilocycle, about 15% culled
     - 1,000
     - 860
     - miss
   * - ``stride20``
     - Worst latency in cycles, with deltas ahead of the draws
     - 16 at most
     - 15
     - pass
   * - ``invalidate``
     - Worst latency in cycles of a stream of 2,000 draws with up to six
       shadow invalidates, round trips of 4 and 20 cycles
     - 16 at most
     - 14
     - pass
   * - ``invalidate``
     - ``clk_reg`` cycles to acknowledge a ``SHADOW_INVALIDATE`` write with
       ``cmd_ready`` high, inside a state-delta section, after
       backpressure and under streams of 64-entry descriptors, round trips
       of 9 to 100 cycles
     - 6 + (T + 32) / 8, rounded up, with T the fabric's latency
     - 21 at a round trip of 100 (bound 23), 11 at 20 (bound 13)
     - pass
   * - ``invalidate``
     - Worst latency in cycles of those streams of 64-entry descriptors
     - 16 at most
     - 16
     - pass
   * - ``resets``
     - ``clk_reg`` cycles to acknowledge a write after a register reset
       that abandons an invalidate, with ``cmd_ready`` low
     - 20 at most
     - 5
     - pass
   * - ``resets``
     - ``clk_reg`` cycles from the release of ``rst_reg_n`` to ``ENABLE`` = 0
       in the core, with a write offered at the release and ``cmd_ready`` low
     - 12 at most
     - 6
     - pass
   * - ``short``
     - Draws a kilocycle, descriptors of 32 draws, worst over buffer
       offsets and round trips of 48 to 52 cycles
     - 950
     - 969
     - pass
   * - ``short_table``
     - Draws a kilocycle at 19 draws and 64 cycles and at 29 draws and
       100 cycles
     - 990
     - 911
     - miss
   * - ``delta_rates``
     - Writes a kilocycle for runs, registers 16 apart and scattered
       registers in distinct banks
     - 2,000 (L a cycle)
     - 2,000 each
     - pass
   * - ``random``
     - Worst latency in cycles, streams of small descriptors with shadow
       invalidates, error beats and invalid descriptors, round trips of 1 to
       40 cycles, and of descriptors of up to 60 records
     - 16 at most
     - 16
     - pass
   * - ``random``
     - Worst latency in cycles, six descriptors that end without a charge
     - 16 at most
     - 15
     - pass
