Conduit-ICG integration notes
=============================

Conduit-ICG sits in the GPU command processor between the command processor's
microcontroller, the memory fabric and the GPU front end. It takes
descriptors from the microcontroller on its north edge, reads memory through
the fabric on its west edge and sends command beats to the front end on its
east edge. Its ports, registers and reset behaviour are given in
*Conduit-ICG interface*. This page tells you how to connect the block in the
GPU top.

Clocks
------

Connect ``clk_core`` to the memory fabric's command clock (800 MHz). The
fabric's AXI port and the block then run on one clock, so the read port needs
no crossing. Make sure that the clock tree of the GPU top balances the
block's ``clk_core`` pin against the fabric's port registers. The block's
Liberty views give its clock insertion delay for that purpose.

Connect ``clk_reg`` to the register bus clock (100 MHz). It is asynchronous to
``clk_core``, and the block makes the crossings between the two inside. A
write that the core must take crosses with a four-phase handshake, so a
write of ``CONTROL`` is acknowledged about 4 ``clk_reg`` cycles after its
request. Allow for this in the microcontroller's register access time.

In scan shift both clocks must run at 10 ns.

Resets
------

``rst_core_n`` and ``rst_reg_n`` can be driven from asynchronous reset
sources, because the block synchronizes both edges of each. The length of a
reset and the clocks during it are given in *Conduit-ICG interface*, section
Resets.

The core reset is also the reset of the AXI read interface. AXI has one reset
for both sides of an interface, so you must reset the fabric's port to this
block with ``rst_core_n``, and its outstanding reads to this block must be
dropped. The block does not drain beats that are still owed across its own
reset, because no flop of the block survives that reset to count them. A
fabric port that keeps returning beats after the reset would feed them to the
next descriptor.

The register reset can be asserted alone, for example by a register bus
reset, and traffic in the core continues through it.

AXI fields without ports
------------------------

The block issues only one kind of read. Tie the read address fields below at
the GPU top.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``ARSIZE``
     - 5 (32 bytes)
   * - ``ARBURST``
     - INCR
   * - ``ARID``
     - 0
   * - ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``
     - The fabric's defaults

``RID`` is not used, because all reads use one ID and data returns in
request order.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - Memory read port (``axi_*``)
   * - East
     - Command port (``cmd_*``)
   * - North
     - Descriptor port (``desc_*``), register port (``reg_*``), test ports
       (``scan_*``), both clocks and both resets

The south edge has no pins. On the west and east edges the pins lie between
2 um above the south macro row (37.76 um from the die's south edge) and 2 um
below the north edge, at least 0.25 um apart, so that the bottom 37.76 um of
both edges carries none. The north-west pins lie within the west 30% of the
north edge. The pin placer orders the pins within these spans; the placed
order is in the hand-off LEF. Signal pins are on M4 (west and east) and M5
(north), and the block routes signals only up to M7. M8 and M9 over the block
hold its supply mesh, so keep your signals off the block on those layers.

The supply pins are the block's VDD and VSS straps on M9 and M8. Connect
your grid to them from above.

The block is held to a static drop of 2.5% on each rail, measured from its
supply pins. Your grid's drop up to those pins adds to it, so your budget
for the chip must count that drop separately and leave the block its share.

Port timing
-----------

The block was closed against the outside delays below, counted from the mean
clock arrival at the block's port registers. Your logic on the other side of
each port must fit in them. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Memory read
     - west
     - ``clk_core``
     - 550 ps
     - 600 ps
   * - Commands
     - east
     - ``clk_core``
     - 625 ps
     - 500 ps
   * - Descriptor
     - north
     - ``clk_core``
     - 450 ps
     - 450 ps
   * - Register port
     - north
     - ``clk_reg``
     - 4 ns
     - 4 ns
   * - Test (scan shift)
     - north
     - both
     - 4 ns
     - 4 ns

Scan
----

The chains are described in *Conduit-ICG interface*, section Scan, and
their lengths are listed in the run record of the final netlist. The scan
flop has only an inverted output, so data inverts at each flop along a chain,
and your test patterns must allow for that. ``scan_en`` also drives the test
enable of each clock gate, so gated flops shift with the others.

Hand-off views
--------------

``make handoff`` writes the views below under ``build/handoff/`` from the
final database, and ``make signoff`` builds them after the whole sign-off
run. Each Liberty view is written in an OpenROAD session that has only its
own corner loaded, from a copy of the constraints without
``set_driving_cell``, so that the clock port's driver is not counted into
every arc and the fast view keeps the fast corner's clock-to-output. The
kit has one set of extraction rules, so the two parasitic views are the same
extraction, and the constraint views carry the slow corner's derates.

.. list-table::
   :header-rows: 1

   * - View
     - Path
   * - Layout
     - ``build/handoff/conduit_icg.gds``
   * - Abstract
     - ``build/handoff/conduit_icg.lef``
   * - Timing, slow corner
     - ``build/handoff/conduit_icg_slow.lib``
   * - Timing, fast corner
     - ``build/handoff/conduit_icg_fast.lib``
   * - Final netlist
     - ``build/handoff/conduit_icg.v``
   * - Parasitics, slow corner
     - ``build/handoff/conduit_icg_slow.spef``
   * - Parasitics, fast corner
     - ``build/handoff/conduit_icg_fast.spef``
   * - Constraints, mode ``func``
     - ``build/handoff/conduit_icg_func.sdc``
   * - Constraints, mode ``shift``
     - ``build/handoff/conduit_icg_shift.sdc``
   * - Timing report, slow corner with the aging derate (``make reports``)
     - ``build/flow/lanes2/reports/timing_func_slow.txt``
   * - Clock wires by layer (``make reports``)
     - ``build/flow/lanes2/reports/clock_wires.txt``

The macros inside the block have only a typical timing model, so the Liberty
views and the timing figures for paths through the macros are estimates.
The macros are black boxes in the GDS, so run DRC and LVS of the GPU top with
them treated the same way.
