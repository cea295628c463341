First layout to GDS and whole sign-off run (``lanes2``)
=====================================================

The run ``lanes2`` took the RTL of commit c252d8a through every stage of the
flow, from synthesis on a clean build folder, with the flow files of commit
d7b240e (the clock tree and route hooks of fec7077, and the final report
reading the parasitics into both corners). FILTER_LANES is 2 and the flow ran
on 8 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 110
     - 82,898 cells, the same count as the runs of c252d8a
   * - Floorplan, macros, taps and grid
     - 117
     - die 217.296 x 137.430 um, core 212.976 x 133.110 um
   * - Placement, scan stitch and checks
     - 1,019
     - 8 chains, 13,925 scan flip-flops
   * - Clock tree and repair by corner
     - 390
     - 3,844 hold endpoints before repair, 4,803 hold buffers, setup +32.1 ps
   * - Global route
     - 1,066
     - no overflow, 663,160 um, 182 repair buffers, 485 hold buffers, setup +7.2 ps
   * - Detailed route, fill
     - 3,232
     - 0 violations, 504,613 um, 964,440 vias, 0 antenna violations
   * - Final report, GDS
     - 368
     - worst setup slack +24.6 ps at the slow corner

The tool's own lines at the end of detailed routing and of the final report::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 24.62
   clk_core period_min = 1225.38 fmax = 816.07

Sign-off
--------

``signoff run signoff/conduit_icg.toml -j 8 --record --out build/signoff/full``
ran every group in modes ``func`` and ``shift`` in 14 minutes::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  macros       7 of 7 items passed
   OPEN  bench        15 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  mutants      0 of 1 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 423 pins over; worst cmd_data[51] 0.271 ns (at most 0.08)
           fail slew/func/FF: 22 pins over; worst cmd_data[51] 0.2485 ns (at most 0.08)
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.062956 ns (at most 0.0625),
           u_state_filter.g_valid[1].g_block[3].bits[9]$_SDFFE_PP0P_/CLK at 0.2461, mean 0.3091
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL conduit_icg (not signed off): 21 passed; failed: clocks, electrical;
   open: bench, coverage, mutants, gatesim, rtl

Every run of the bench passed on the synthesized and on the final netlist
except ``stride20``, which misses its culled-draw rate on the RTL already.
The OPEN checks are listed in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - Setup slack, mode ``func`` (ps)
     - +21.6
     - +205.6
     - +283.0
   * - Hold slack, mode ``func`` (ps)
     - +11.9
     - +12.8
     - +4.2
   * - Mean clock arrival at the ``clk_core`` port registers (ps)
     - 309.1
     - 229.0
     - 188.5
   * - Port register furthest from that mean (ps)
     - -63.0
     - -48.8
     - -41.8

The IR drop was 1.68% on VDD and 1.57% on VSS against 2.5%, and the power on
the workload 132.6 mW at the typical corner, of which 103.0 mW is the macros'
estimate. The DRC deck ran 258 rules with no violation.

The worst setup path in mode ``func`` at the slow corner starts at
``cmd_ready``, whose 625 ps input delay counts from the mean clock arrival,
and passes the port's hold cell and the output FIFO's skid select::

   0.9650 v input external delay
   1.0591 v hold55697/Y (HB4xp67_ASAP7_75t_L)
   1.0970 v input1305/Y (BUFx2_ASAP7_75t_L)
   1.3975 v _096044_/Y (OA211x2_ASAP7_75t_L)
   1.4447 v u_output_fifo.cmd_data[93]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.5199 ^ u_output_fifo.cmd_data[93]$_DFFE_PP_/CLK
   0.0216   slack (MET)

The worst hold path at the fast corner is a scan link between two tag
registers of the return buffer, +4.2 ps.

Causes of the two failures
--------------------------

Most of the slew failures are nets driven by the HB delay cells that hold
repair put in after the last ``repair_design`` of the global route stage.
These cells drive like an x0.67 buffer, and some of them sit at an input port
with a long net to the port buffer. The rest are the east output ports,
driven over 60 um from buffers that placement left in the logic, and four
macro clock leaves of ``clk_core`` that drive three or four macro clock pins
each, up to 1.5 ps over the limit at the slow corner. The clock check fails
on one gated register of the shadow valid bits, 0.46 ps beyond the 62.5 ps
that 5% of the period allows.

The project's own reports on this layout (``make reports`` on a copy of the
final database) gave an SLVT share of 1.6% (1,542 of 96,153 counted cells)
and 52.3% utilization at the floorplan. The clock-wire report failed: the
``clk_reg`` tree is on M6 and M7, but ``clk_core`` has 928 um of trunk
wire on M2 to M5 against 6,164 um on M6 and M7, of which 413 um lies within
one routing cell of a pin.

The global router's source (read, not stepped through) applies the clock
layer range only to clock nets that reach no register clock pin, and the
clock pins of clock gates and macros are likely counted as such, so the nets
that feed the 64 clock gates and the macro leaves were routed as leaves. A
fresh global route of the clock tree database with ``set_routing_layers
-clock M6-M7`` (an experiment, not part of the flow) also left 3 of the 179
clock nets that drive only buffers with no guide on M6 or M7, for example
``clknet_2_0_0_clk_core_regs``, whose five pins lie close together. No fix
was tried in this session.

Transition repair on the routed database
----------------------------------------

A repair stage on the routed database was tried first. It extracted the
routed parasitics, buffered the 260 nets over the limit (343 buffers, with
the delay cells held), split the four macro clock leaves, delayed the port
register by one buffer and repaired hold again (216 delay cells). The
incremental global route of the 2,206 changed nets then spent over 25
minutes in maze routing without finishing, twice, also with a full global
route ahead of it, which routed no net because every net already had wires.
The stage was dropped and the same repairs moved into the global route stage,
ahead of detailed routing. There the delay cells cannot be held
(``set_dont_touch`` on them stopped ``repair_design`` with RSZ-3006 when it
tried to buffer a net that feeds one), so every delay cell that drives a net
longer than 15 um gets a BUFx4 after it instead, which keeps its delay.

Second layout, with the repairs in the global route stage
---------------------------------------------------------

The second layout kept the synthesis, placement and clock tree of the first
(their stamps did not change) and reran global routing, detailed routing and
the final stage with the global route hook of commit a12e7fa. Its
repair runs in this order, with the tool's lines of each step::

   # timing by corner, as before
   [INFO RSZ-0046] Found 614 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 609 hold buffers.
   worst slack max 6.5
   # delay cells that drive nets over 15 um, then transitions
   grt: buffered 21 delay cells that drive nets over 15 um
   [INFO RSZ-0034] Found 223 slew violations.
   [INFO RSZ-0038] Inserted 331 buffers in 218 nets.
   # hold in the fast view, then transitions again
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO RSZ-0034] Found 44 slew violations.
   worst slack max -17.2
   # setup in the slow view, hold in the fast view
   [INFO RSZ-0033] No hold violations found.
   worst slack max 2.1

A first try of this order without the last setup repair ended the stage at
-17.2 ps and was stopped at the start of detailed routing. Global routing
had no overflow in either try.

The second layout's sign-off run (``--record``, the same command) gave::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 646 pins over; worst input1067/A 0.4266 ns (at most 0.08)
           fail slew/func/FF: 137 pins over; worst cmd_data[5] 0.2563 ns (at most 0.08)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc, lvs, routing, ir, power, equiv, crossings, structure
   OPEN  bench, coverage, mutants, gatesim, rtl (as before)
   SIGNOFF FAIL conduit_icg (not signed off): 22 passed; failed: electrical

Setup slack at the slow corner was +13.1 ps and hold +11.1 ps at the slow and
+5.9 ps at the fast corner. The port register check now passes (60.2 ps
against 62.5 ps). The transition failures grew: the repairs in the global
route stage work on estimated parasitics, and the routed nets from the input
ports through their delay cells are longer than estimated. The worst pin,
``input1067/A``, is driven by a delay cell at its port. Transitions remain
open, and the next step is a working repair on the routed database.

The project's own scripts on the second layout: SLVT share 1.6% (1,538 of
96,646 counted cells); 52.3% utilization at the floorplan and 62.8% after
routing; the clock-wire report fails with 952 um of ``clk_core`` trunk on M2
to M5 against 6,147 um on M6 and M7 (``clk_reg`` is clean); the aging timing
report gives setup +13.1 ps in ``func`` at the slow corner; the clock report
gives ``clk_core`` insertion of 144.2 to 207.5 ps at the fast corner with a
macro lead of -31.1 ps at worst; the reset and scan shift simulations of the
final netlist pass, 8 chains and 13,925 scan flip-flops; ``make handoff``
wrote every view.

.. image:: routed_lanes2.png
   :width: 600
