First layout to GDS and whole sign-off run (``lanes2``)
=======================================================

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

Third layout, with the pins above the south macro row
-----------------------------------------------------

The second layout's transition failures sat mostly at the west and east
edges. The pin placer had put 256 of the 311 west pins and 250 of the 258
east pins within 30 um of the south edge, beside the 10 um between the core
edge and the first macro of the south row. The input registers, port buffers
and hold delay cells of those pins crowded that gap, legalisation pushed
them up to 31 um away, and weak delay cells then drove the long nets (for
``input1067/A``, a delay cell at x = 10 um drove the port buffer at
x = 31.5 um). Commit 7497e51 therefore starts the west and east pin spans
2 um above the macro row (37.76 um to 135.43 um) and keeps pins at least
0.25 um apart, which spreads them over the edge, 35 pins in each 10 um.

The same commit makes the clock-tree fixes of the global route stage
generic: a leaf that drives three or more macros splits off its furthest
macro (this tree had none), and each register on a port path more than
45 ps ahead of the mean clock arrival, in the slow view with placement
parasitics, gets a BUFx2 on its clock pin (two registers, the heads of two
scan chains, 50.5 and 47.9 ps ahead). Two rounds of legalisation and repair
end the stage. The detailed route stage lifts the guides of the clock trunk
nets off M2 to M5 (288 guides of 32 nets) before routing.

The whole flow ran again from synthesis (``make place``, ``make route``,
``make final``) on 8 threads: synthesis 95 s (82,898 cells, as before),
floorplan 95 s, placement and checks 794 s, clock tree 413 s, global route
1,923 s, detailed route and fill 3,360 s, final report and GDS 353 s.
Placement ended at +165.8 ps (ideal clocks, the placement check's report).
The tool's lines of the stages after it::

   # clock tree stage, repair by corner
   [INFO RSZ-0046] Found 4059 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5030 hold buffers.
   worst slack max 101.9
   # global route stage
   [INFO RSZ-0032] Inserted 480 hold buffers.
   worst slack max 91.2
   [INFO RSZ-0038] Inserted 353 buffers in 207 nets.
   grt: legalised, round 2, 23 pins over the transition limit
   worst slack max 79.5
   # detailed route stage, 55.7 minutes, peak memory 31.5 GB
   drt: 265 clock trunk nets, 279 guides of 30 nets lifted to M6 and M7
   [INFO DRT-0199]   Number of violations = 0.

The routed database, extracted with the kit's rules as sign-off extracts it,
had 13 pins over the transition limit (against 646 in the second layout) and
+88.2 ps of setup slack at the slow corner.

Repair on the routed database
-----------------------------

A repair stage on the routed database (``flow/eco.tcl``, commits 7497e51
and 7664494) extracted the routed parasitics, read them into both corners and
repaired transitions with a 20% margin, then hold and setup::

   eco: routed: pins over the transition limit in each view (both corners), fast, 13, slow, 13
   [INFO RSZ-0034] Found 497 slew violations.
   [INFO RSZ-0039] Resized 45 instances.
   [INFO RSZ-0038] Inserted 669 buffers in 456 nets.
   [INFO RSZ-0032] Inserted 208 hold buffers.
   eco: 877 cells added, 45 resized or moved, 1579 nets to route again

Legalising with every other cell held failed on two resized delay cells in
the trial on the second layout (DPL-0036), so the stage then lets every cell
move (780 um in all, 9.8 um at most here). Routing only the changed nets
among the routed ones failed twice: the global router left 803 gcell edges
over capacity around the routed wires (allowed with ``-allow_congestion``),
and the detailed router then reported pins not visited on nets that the
repair had not touched ("checkConnectivity break", 9,810 lines) and
crashed. A second session beside the route stage had run out of memory
(detailed routing peaks at 31.5 GB here). The stage was split into three
sessions, and its route step destroyed every signal wire and routed the
repaired placement again, globally (no overflow) and in detail (0
violations); the route step took 68 minutes. That route step started from the database that the
first attempt's repair step had saved, whose repair is the same as the
committed script's. On the new routing::

   eco: after the repair: pins over the transition limit in each view (both corners), fast, 25, slow, 25

25 against 13 before it: the new routing is not the one that the repair
read. The stage is therefore not part of the build (``make eco`` runs it),
and the third layout is the routed database of the route stage.

Sign-off of the third layout
----------------------------

``signoff run signoff/conduit_icg.toml -j 8 --record --out build/signoff/full``
on the third layout (route stage of commit 7497e51, final stage of the
commit that records it) gave::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst scan_out[6] 0.1206 ns (at most 0.08), scan_out[0] 0.1042 ns (at most 0.08)
           fail slew/func/TT: 2 pins over; worst scan_out[6] 0.1129 ns (at most 0.08), scan_out[0] 0.09097 ns (at most 0.08)
           fail slew/func/FF: 2 pins over; worst scan_out[6] 0.1089 ns (at most 0.08), scan_out[0] 0.08455 ns (at most 0.08)
           (and the same three in mode shift)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc, lvs, routing, ir, power, equiv, crossings, structure, sdc, constrained, exceptions
   OPEN  bench, coverage, mutants, gatesim, rtl (as before)
   SIGNOFF OPEN conduit_icg (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, rtl, electrical

Every failure is now on the pending list, and the electrical row there was
rewritten with this layout's figures. Figures of the run: setup slack
+88.2 ps at SS in ``func`` (+665.8 ps in ``shift``), hold +10.2 ps at SS and
+3.1 ps at FF, port registers within 55.8 ps of the mean clock arrival
(limit 62.5 ps), clock pin slew 25.1 ps at worst, static drop 1.21%
(8.48 mV), 132.8 mW, 514,256 um of wire. The hold margin at the fast corner
is thin: a top that times this block flat may see a few ps less.

The 13 pins over the limit at SS::

   scan_out[6]                0.1206    scan_out[0]                0.1042
   scan_out[1]                0.0923    scan_out[5]                0.0857
   cmd_data[164]              0.0837    cmd_data[128]              0.0832
   cmd_data[177]              0.0831    clkbuf_leaf_22_clk_core/Y  0.0816
   clkbuf_leaf_15_clk_core/Y  0.0814    clkbuf_leaf_16_clk_core/Y  0.0812
   _144959_/A                 0.0806    _145820_/D                 0.0801
   place50193/A               0.0801

The scan output buffers stand at the chain tails, which placement chose
after the pins were placed: ``scan_out_buffer_6`` sits at (194.8, 110.4) um
and drives 109 um to its pin at (113.0, 137.3) um. ``cmd_data[164]`` is
driven by a BUFx3 at (213.4, 31.3) um, 30 um below its pin. The three clock
leaves each drive the four clock pins of two macros (the split rule of the
global route stage takes leaves of three macros or more).
These are the next fixes: scan outputs buffered at their pins or chains
ending near them, and the macro leaves split at two.

The project's own scripts on the third layout: SLVT share 1.6% (1,541 of
97,294 counted cells); 52.3% utilization at the floorplan and 63.0% after
routing; the clock-wire report fails with 370 um of ``clk_core`` trunk on M2
to M5 against 6,457 um on M6 and M7 (952 against 6,147 in the second
layout), 81.5 um of it more than eight gcells from a pin, and ``clk_reg``
trunk has 5.2 um on M5; the aging timing report gives setup +88.2 ps and hold
+10.2 ps in ``func`` at the slow corner and hold +3.1 ps at the fast corner;
the clock report gives ``clk_core`` insertion of 145.1 to 212.7 ps at the
fast corner, port registers within 31.8 ps (fast) and 55.8 ps (slow) of the
mean, and a macro lead of -25.0 to +22.3 ps over the earliest driver at the
fast corner; the four-state reset simulation of the synthesized and final netlists and
the scan shift simulation of the final netlist pass, 8 chains and 13,925
scan flip-flops; ``make handoff`` wrote every view.

.. image:: routed_lanes2_third.png
   :width: 600

Fourth layout: register names kept, output ports buffered at their pins
-----------------------------------------------------------------------

Two RTL changes, each with its reason in its commit, took the ``rtl``
comparison from failing to passing. The sign-off ``rtl`` check run on the
synthesized netlist (a configuration that names ``1_synth.odb`` as the
layout, kept under ``build/``) gave, in turn:

.. list-table::
   :header-rows: 1

   * - RTL
     - RTL registers without a partner
     - Registers unproved
   * - c252d8a (third layout)
     - 614
     - 2,217 of 13,991
   * - 26027ca, register arrays as packed vectors
     - 3
     - 1,467 of 14,234
   * - 9745c33, ``command`` kept in its encoding, ``planned_kind`` as one bit
     - 0
     - 0 (16 of 44,787 compare points rest on the random runs)

The bench gave the same results on each (15 of 16 items, ``stride20`` the
listed miss), and the outline that 52% utilization gives is unchanged
(die 217.296 x 137.430 um). Synthesis gives 83,241 cells (13,910
flip-flops) against 82,898.

The global route stage of this layout (``flow/grt_pre.tcl``) puts a BUFx4 at
the pin of each output port whose driver stands more than 20 um away (54
ports here, the scan outputs among them), splits every macro clock leaf
that drives two macros or more (eight leaves), and repairs transitions with
a 20% margin instead of 10%. The whole flow ran from synthesis on 8 threads:
synthesis and floorplan about 4 minutes, placement and checks 880 s, clock
tree 372 s, global route 1,746 s, detailed route and fill 2,970 s, final
report and GDS 304 s. The tool's lines::

   # clock tree stage, repair by corner
   [INFO RSZ-0046] Found 4097 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5067 hold buffers.
   worst slack max 119.2
   # global route stage
   grt: buffered 54 output ports at their pins
   [INFO RSZ-0038] Inserted 1482 buffers in 773 nets.
   grt: legalised, round 2, 13 pins over the transition limit
   worst slack max 63.3
   # detailed route stage, peak memory 30.8 GB
   drt: 247 clock trunk nets, 376 guides of 31 nets lifted to M6 and M7
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/conduit_icg.toml -j 6 --record --out build/signoff/full``
on it gave::

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 6 pins over; worst clkbuf_regs_0_clk_core/A 0.09246 ns (at most 0.08), clkbuf_0_clk_core/A 0.09191 ns (at most 0.08)
           fail slew/func/FF: 2 pins over; worst clkbuf_leaf_7_clk_core/A 0.08145 ns (at most 0.08), clkbuf_leaf_8_clk_core/A 0.08112 ns (at most 0.08)
           (and the same two in mode shift)
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row conduit_icg:rtl: remove the row
   PASS  slack, clocks, drc, lvs, routing, ir, power, equiv, crossings, structure, sdc, constrained, exceptions
   OPEN  bench, coverage, mutants, gatesim (stride20, as before)
   SIGNOFF FAIL conduit_icg (not signed off): 22 passed; failed: rtl; open: bench, coverage, mutants, gatesim, electrical

The ``rtl`` comparison of the final netlist now passes, and its pending row
was removed. No scan or ``cmd_data`` output is over the transition limit
any more, and none at TT. The six pins over at SS are the clock port and
the inputs of its two root buffers, which the clock tree stage of this run
placed 52 and 69 um below the ``clk_core`` pin (``clk_core`` 89.6 ps,
``clkbuf_0_clk_core/A`` 91.9 ps, ``clkbuf_regs_0_clk_core/A`` 92.5 ps), two
leaf inputs on ``clknet_1_1_0_clk_core``, a trunk net that drives nine BUFx24
inputs over a 107 um span (81.5 and 81.1 ps), and ``_127828_/B2`` at
80.3 ps. Figures of the run: setup +87.6 ps at SS in ``func`` (+418.5 ps in
``shift``), hold +8.3 ps at SS and +6.0 ps at FF, port registers within
25.5 ps of the mean clock arrival, clock pin slew 21.6 ps, static drop 1.21%
(8.46 mV), 132.3 mW, 514,860 um of wire. The clock-wire report
(``scripts/clock_wires.tcl`` on this database) fails as before: 361 um of
``clk_core`` trunk on M2 to M5, 91.7 um of it more than eight gcells from a
pin.

Fifth layout: clock ports buffered at their pins, wide trunk shared
-------------------------------------------------------------------

The fifth layout starts from the clock tree database of the fourth (same RTL
9745c33, same placement and tree) and runs the global route stage again with
two more fixes of commit 988eefc: a BUFx24 at the pin of each clock port whose
roots stand more than 20 um away (``clk_core`` 69.6 um, ``clk_reg``
33.6 um), and a copy of the driver of each clock trunk net that drives eight
or more buffers over more than 80 um (``clknet_1_1_0_clk_core``: seven of its
nine buffers to ``clkbuf_1_1_0_clk_core_copy``). ``make grt`` took 1,445 s,
detailed route and fill 2,736 s, final report and GDS 313 s. The tool's
lines::

   # global route stage
   grt: clknet_1_1_0_clk_core spans 107.1 um over 9 buffers, 7 of them to clkbuf_1_1_0_clk_core_copy at (158.0, 115.1)
   [INFO RSZ-0032] Inserted 961 hold buffers.
   [INFO RSZ-0038] Inserted 1480 buffers in 773 nets.
   grt: legalised, round 2, 2 pins over the transition limit
   worst slack max 65.8
   # detailed route stage, 45.4 minutes, peak memory 31.5 GB
   drt: 250 clock trunk nets, 346 guides of 31 nets lifted to M6 and M7
   [INFO DRT-0199]   Number of violations = 0.
   # final report
   max slew violation count 0
   worst slack max 90.59

``signoff run signoff/conduit_icg.toml -j 8 --record --out build/signoff/full``
on it gave::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row conduit_icg:electrical: remove the row
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 16 of 44787 compare points rest on 20000 random cycles (u_run_coalescer.queue_entry[1100], ...)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc, lvs, routing, ir, power, equiv, crossings, structure, sdc, constrained, exceptions, macros, corners, parasitics
   OPEN  bench, coverage, mutants, gatesim (stride20, as before)
   SIGNOFF FAIL conduit_icg (not signed off): 23 passed; failed: electrical; open: bench, coverage, mutants, gatesim

No pin is over the transition limit at any corner in either mode, so the
electrical pending row was removed; with it gone, the only failures are the
four checks that the ``stride20`` miss holds back. Figures of the run: setup
+87.4 ps at SS in ``func`` (+420.2 ps in ``shift``), hold +15.9 ps at SS,
+14.1 ps at TT and +5.7 ps at FF, port registers within 40.9 ps of the mean
clock arrival (limit 62.5 ps), clock skew 58.1 ps, clock pin slew 21.7 ps,
static drop 1.21% (8.47 mV), 132.4 mW, 515,450 um of wire and 981,795 vias,
99,249 placed cells (64.0% of the core with taps).

The project's own scripts on this layout (``make clock-report reports
gate-reset gate-scan handoff``): SLVT share 1.8% (1,807 of 99,249 counted
cells); 52.4% utilization at the floorplan and 63.6% after routing; the
clock-wire report fails with 368 um of ``clk_core`` trunk on M2 to M5
against 6,244 um on M6 and M7, 92.6 um of it more than eight gcells from a
pin, and 8.1 um of ``clk_reg`` trunk on M4 and M5; the aging timing report
gives setup +87.4 ps and hold +15.9 ps in ``func`` at the slow corner and
hold +5.7 ps at the fast corner, with no transition or capacitance
violation; the clock report gives ``clk_core`` insertion of 145.6 to
188.9 ps at the fast corner (232.7 to 290.7 ps at the slow), port registers
within 27.3 ps (fast) and 40.9 ps (slow) of the mean, and a macro lead of
-42.7 to +16.6 ps over the earliest driver at the fast corner (the split of
the leaves at two macros delays the macros that it moves); the four-state
reset simulation of the synthesized and final netlists and the scan shift
simulation of the final netlist pass (8 chains); ``make handoff`` wrote every
view.

After this run, commit b523e9b rewrote two lines of ``descriptor_queue`` so that
Icarus Verilog compiles the unit benches (the same logic: the selected
address is taken whole before its low bits are used). The layout is of the
RTL before that commit. ``signoff run signoff/conduit_icg.toml --only
lock,design,bench,rtl,electrical --out build/signoff/fix`` on the committed
RTL gave::

   PASS  lock, design
   OPEN  bench        15 of 16 items passed (stride20, as before)
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL conduit_icg (not signed off): 4 passed; open: bench

and ``make unit`` passes every unit bench again. A whole run on the committed
files, ``signoff run signoff/conduit_icg.toml -j 6 --out build/signoff/final``
(the fifth layout, the RTL of this commit, the pending list without the
electrical row), ended::

   PASS  electrical, slack, clocks, corners, parasitics, drc, lvs, routing, ir, power, equiv, rtl, crossings, structure, sdc, constrained, exceptions, macros, placement, size, grid, design, lock, goals
   PASS  record       23 of 23 items passed
   OPEN  bench, coverage, mutants, gatesim (stride20, as before)
   SIGNOFF OPEN conduit_icg (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: routed_lanes2_fifth.png
   :width: 600

Clock trunks routed again
-------------------------

A trial on the fifth layout's ``5_2_route.odb``, with the script
``runs/trials/trunk_reroute.tcl`` (not part of the build): every clock trunk
net with wire on M2 to M5 more than one gcell pitch from all of its pins
(152 nets) lost its wire and kept its lifted guides, and the detailed router
routed the design again with the other nets' wires kept. It ran 3,566 s at
four threads with a peak of 28 GiB, and every pass of the router covered the
whole design::

   reroute: 152 trunk nets leave M6 and M7 away from their pins
   [INFO DRT-0199]   Number of violations = 596.
   [INFO DRT-0199]   Number of violations = 200.
   [INFO DRT-0199]   Number of violations = 189.
   [INFO DRT-0199]   Number of violations = 0.

``scripts/clock_wires.tcl`` on the result, against the fifth layout:

.. list-table::
   :header-rows: 1

   * - Trunk wire off M6 and M7, gcell pitches from the nearest pin
     - Fifth layout (um)
     - Routed again (um)
   * - 0 to 1 (pin access)
     - 443.9
     - 454.0
   * - 1 to 2
     - 97.8
     - 113.9
   * - 2 to 4
     - 85.1
     - 126.6
   * - 4 to 8
     - 100.8
     - 98.2
   * - over 8
     - 92.6
     - 92.0
   * - Problems reported
     - 298
     - 337

The router leaves the lifted guides at the same kind of places as before, so
the trial was not taken into the flow. Global route leaves M6 at 9.35% and
M7 at 1.46% of their capacity in the sixth layout's global route stage, so a
shortage of tracks on M6 and M7 across the block does not explain it; local
blockages near the pins were not examined. The longest piece,
28.7 um of ``delaynet_4_clk_core`` on M5, runs north from the input of
``clkbuf_leaf_22_clk_core``, which stands just north of the return buffer
macros.

Sixth layout: the committed RTL, with a transition fix on the routed database
-----------------------------------------------------------------------------

The sixth layout is the first of the RTL at its current commit (b523e9b and
later, with the Icarus rewrite of ``descriptor_queue``), built from synthesis
with ``make final`` and the flow of commit db80f2c. Synthesis gave 83,148
cells (13,910 flip-flops); the outline is unchanged. Stage times: synthesis
87 s, placement 781 s, clock tree 409 s, global route 2,401 s, detailed route
3,008 s (peak 31.1 GB), final report 346 s. The tool's lines::

   # global route stage
   grt: clk_core reaches its furthest root 69.3 um from the pin, clk_core_port_drive at the pin
   grt: 2 clock ports buffered at their pins, 0 trunk nets shared with a copy
   grt: legalised, round 2, 0 pins over the transition limit
   worst slack max 35.4
   # detailed route stage
   drt: 253 clock trunk nets, 338 guides of 31 nets lifted to M6 and M7
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/conduit_icg.toml -j 8 --out build/signoff/full`` on it
(through ``make signoff``) ended::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _146381_/A2 0.08232 ns (at most 0.08)
           fail slew/shift/SS: 1 pins over; worst _146381_/A2 0.08232 ns (at most 0.08)
   FAIL  record       22 of 23 items passed
           fail setup_slack_ns: 0.048318, recorded as 0.08743 (within 0.025)
   SIGNOFF FAIL conduit_icg (not signed off): 23 passed; failed: electrical, record; open: bench, coverage, mutants, gatesim

Every other check passed as on the fifth layout. The pin is the only load of
``net42575``, a 36 um net from ``place42576`` (BUFx2) at (111.1, 49.7) to
``_146381_`` at (110.5, 85.3); global route had left it under the limit with
its 20% margin on estimated parasitics. Setup at SS in ``func`` is +48.3 ps
against +87.4 ps on the fifth layout, which the ``record`` check compares
with the recorded figure. ``make signoff`` was stopped in its gate-level
reset simulation; the project's own scripts are reported below for the
layout after the fix.

The fix is the stage ``make eco-slew`` (``flow/eco_slew.tcl``), which sizes
up the driver on the extracted parasitics and routes its nets again among
the routed ones. Two versions failed before the committed one:

- one session that extracted, resized, removed and replaced the fill cells and
  routed the filled database (``5_route.odb``): the detailed router reported
  ``checkConnectivity break`` on 9,944 nets that the stage had not touched and
  crashed with a segmentation fault after 1,317 s;
- the same session on the database before fill: 1,765,736 violations at 70% of
  the router's first pass and 36 GB of memory, stopped.

The committed stage extracts and plans in one session, routes in a second
that reads the database again and extracts nothing, and counts in a third,
all before fill. Its lines::

   eco_slew: routed, slow view: 1 pins over the transition limit
   eco_slew:   _146381_/A2 82.3 ps (limit 80.0 ps)
   eco_slew: place42576 on net42575 as BUFx3_ASAP7_75t_L, worst pin at 0.756 of its limit
   eco_slew: 1 cells resized, wires of 2 nets deleted: _078504_ net42575
   [INFO DRT-0199]   Number of violations = 417.
   [INFO DRT-0199]   Number of violations = 416.
   [INFO DRT-0199]   Number of violations = 416.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco_slew: rerouted, slow view: 0 pins over the transition limit
   eco_slew: rerouted, fast view: 0 pins over the transition limit
   worst slack max 48.2

The cell kept its place; the route session took 2,190 s at eight threads
(peak 30.0 GB, every pass of the router over the whole block).

After the fix, ``make signoff`` (stage ``final`` and the whole sign-off run
``signoff run signoff/conduit_icg.toml -j 8 --out build/signoff/full``, then
the project's own scripts) gave::

   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 16 of 44787 compare points rest on 20000 random cycles (u_run_coalescer.queue_entry[1100], ...)
   FAIL  record       22 of 23 items passed
           fail setup_slack_ns: 0.048196, recorded as 0.08743 (within 0.025)
   SIGNOFF FAIL conduit_icg (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim

and ``signoff run signoff/conduit_icg.toml -j 8 --record --out
build/signoff/final``, which writes ``runs/signoff.csv``, ended::

   SIGNOFF OPEN conduit_icg (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +48.2 ps at SS in ``func`` (+662.6 ps in
``shift``), hold +15.1 ps at SS, +14.5 ps at TT and +5.5 ps at FF, port
registers within 30.8 ps of the mean clock arrival, clock skew 66.3 ps, clock
pin slew 24.1 ps, static drop 1.56% (10.94 mV), 132.5 mW, 510,528 um of wire
and 979,054 vias, 98,886 placed cells (63.9% of the core with taps).

The project's own scripts on this layout: SLVT share 1.9% (1,843 of 98,886
counted cells); 52.4% utilization at the floorplan and 63.4% after routing;
the clock-wire report fails with 433 problems: 508 um of ``clk_core`` trunk
on M2 to M5 more than one gcell pitch from a pin (58.4 um of it more than
eight) against 6,117 um on M6 and M7, and no ``clk_reg`` trunk off M6 and
M7; the aging timing report gives setup +48.2 ps and hold +15.1 ps in
``func`` at the slow corner and hold +5.5 ps at the fast corner, with no
transition or capacitance violation; the clock report gives ``clk_core``
insertion of 147.9 to 191.4 ps at the fast corner (237.7 to 303.9 ps at the
slow), port registers within 19.9 ps (fast) and 30.8 ps (slow) of the mean,
and a macro lead of -43.3 to +24.3 ps over the earliest driver at the fast
corner; the four-state reset simulation of the synthesized and final
netlists and the scan shift simulation of the final netlist pass (8 chains);
``make handoff`` wrote every view.

.. image:: routed_lanes2_sixth.png
   :width: 600

Seventh layout: trunk guides widened past the power straps
----------------------------------------------------------

The build folder of the sixth layout was not kept, so ``make signoff`` was
started again from synthesis on the committed files (RTL b523e9b, flow
aad22b8). Synthesis gave 83,148 cells and 13,910 flip-flops, as for the
sixth layout (sign-off's count; the flow's own synthesis report counts
83,164). The
global route stage ended with the same lines as the sixth layout's
(``worst slack max 35.4``; ``drt: 253 clock trunk nets, 338 guides of 31
nets lifted to M6 and M7``), and its detailed route took 3,767 s with no
violation. That run was stopped in the transition fix stage, and this
database was kept only for the probe below.

``runs/trials/trunk_probe.tcl`` on its ``5_2_route_drt.odb`` (before the
transition fix) read where the trunk wire off M6 and M7 lies. A gcell is
0.57 um, narrower than a pair of power straps (0.672 um on M6, 1.248 um on
M7). None of the 291 pieces more than one gcell from a pin lay inside a guide
of its own layer. Of the 177.8 um more than four gcells from a pin, 147.0 um
lay in gcells that a strap of the layer its guide had been lifted to (M7 for
M3 and M5, M6 for M2 and M4) crosses; the longest pieces (M5 at x = 91.068,
58.428, 37.020 and 69.324 um, M4 at y = 89.196 and 40.572 um) lie within a
strap of ``flow/pdn.tcl``. The global router had given most trunk nets M6 and
M7 guides already (only 31 of 253 nets had guides to lift), in gcell rows and
columns that a strap covers, so the detailed router found no free track in
the guide and went down to M4 or M5.

``flow/drt_pre.tcl`` now widens every trunk guide on M6 three gcells
(1.71 um) up and down, and every one on M7 three gcells left and right, which
clears a strap pair. The detailed route of the same global route then took
3,319 s at eight threads (peak 31.7 GB) and ended with no violation, 510,539
um of wire and 978,484 vias. ``scripts/clock_wires.tcl`` on the two
``5_2_route_drt.odb`` databases, before the transition fix:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` trunk wire off M6 and M7, gcell pitches from the nearest pin
     - Guides as before (um)
     - Guides widened (um)
   * - 0 to 1 (pin access)
     - 447.8
     - 512.5
   * - 1 to 2
     - 104.9
     - 122.1
   * - 2 to 4
     - 79.9
     - 68.8
   * - 4 to 8
     - 119.3
     - 12.3
   * - over 8
     - 58.4
     - 10.6
   * - On M6 and M7
     - 6,252.6
     - 6,415.7
   * - Problems reported
     - 291
     - 245

The wire more than four gcells from a pin fell from 177.7 um to 22.9 um. The
check still fails: what is left lies mostly one to four gcells from a pin,
where the router comes down from M6 or M7 beside the pin and runs on M3 or M5
to it, and ``clk_reg`` now has 0.5 um on M5 beyond pin access (none before).

The transition fix stage then found the same pin as on the sixth layout and
made the same fix; its router passes again covered the whole block (2,116 s)::

   eco_slew: routed, slow view: 1 pins over the transition limit
   eco_slew:   _146381_/A2 82.4 ps (limit 80.0 ps)
   eco_slew: place42576 on net42575 as BUFx3_ASAP7_75t_L, worst pin at 0.757 of its limit
   [INFO DRT-0199]   Number of violations = 430.
   [INFO DRT-0199]   Number of violations = 428.
   [INFO DRT-0199]   Number of violations = 428.
   [INFO DRT-0199]   Number of violations = 0.
   eco_slew: rerouted, slow view: 0 pins over the transition limit
   eco_slew: rerouted, fast view: 0 pins over the transition limit
   worst slack max 52.4

Those passes moved clock trunk wire again. ``scripts/clock_wires.tcl`` on the
final database (``make reports``) fails with 427 problems: 391.4 um of
``clk_core`` trunk on M2 to M5 more than one gcell from a pin (170.4 um one
to two gcells, 167.9 um two to four, 45.4 um four to eight, 10.6 um over
eight) against 6,254.3 um on M6 and M7, and 2.9 um of ``clk_reg`` trunk on M4
and M5. The sixth layout's final database had 508 um (433 problems). The
widened guides therefore hold at detailed route, and the wire far from pins
stays low after the fix stage, but the fix stage's whole-block passes undo
part of the gain near pins. A fix stage that routes only the resized nets and
leaves the trunks alone was not written.

``make signoff`` (stage ``final`` 411 s, then ``signoff run
signoff/conduit_icg.toml -j 8 --out build/signoff/full`` and the project's own
scripts) ended::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 16 of 44787 compare points rest on 20000 random cycles (u_run_coalescer.queue_entry[1100], ...)
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN conduit_icg (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/conduit_icg.toml -j 8 --record --out
build/signoff/final``, which writes ``runs/signoff.csv``, ended::

   SIGNOFF OPEN conduit_icg (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +52.2 ps at SS in ``func`` (+662.5 ps in
``shift``), hold +13.7 ps at SS, +10.6 ps at TT and +1.8 ps at FF, port
registers within 31.7 ps of the mean clock arrival, clock skew 66.2 ps, clock
pin slew 23.9 ps, static drop 1.56% (10.94 mV), 132.6 mW, 510,562 um of wire
and 978,507 vias, 98,886 placed cells (63.9% of the core with taps).

Hold at the fast corner is +1.8 ps against +5.5 ps on the sixth layout. The
worst hold path is a scan link in both modes, from
``u_state_filter.f0_draw_arguments[7]`` (clock at 165.1 ps through
``clkbuf_6_12_0``) to ``u_record_aligner.lane_value[63]/SI`` (clock at
196.7 ps through ``clkbuf_6_9_0``), with 14.2 ps of reconvergence credit and
8.0 ps of uncertainty (``timing_func_fast.txt`` of ``make reports``).

The project's own scripts on this layout: SLVT share 1.9% (1,843 of 98,886
counted cells); 52.4% utilization at the floorplan and 63.4% after routing;
the clock-wire report fails as above; the aging timing report gives setup
+52.2 ps and hold +13.7 ps in ``func`` at the slow corner and hold +1.8 ps at
the fast corner, with no transition or capacitance violation; the clock
report gives ``clk_core`` insertion of 148.7 to 193.4 ps at the fast corner
(238.8 to 304.9 ps at the slow), port registers within 20.6 ps (fast) and
31.7 ps (slow) of the mean, and a macro lead of -43.6 to +24.6 ps over the
earliest driver at the fast corner; the four-state reset simulation of the
synthesized and final netlists and the scan shift simulation of the final
netlist pass (8 chains); ``make handoff`` wrote every view.

.. image:: routed_lanes2_seventh.png
   :width: 600

Eighth layout: the transition fix swaps the driver in place
-----------------------------------------------------------

The seventh layout's transition fix resized one buffer and then let the
detailed router route its two nets again, and the router's passes covered
the whole block and moved clock trunk wire (213 um of ``clk_core`` trunk off
M6 and M7 beyond pin access before the fix, 391 um after it). The fix stage
(``flow/eco_slew.tcl``) now first tries the driver in a faster threshold
voltage at the same drive strength. In ASAP7 the LVT and SLVT layouts of a
cell differ only in their implant layers (``BUFx2`` in the kit's L and SL
LEFs: the same outline and pin shapes; only ``LVTN``/``LVTP`` against
``SLVTN``/``SLVTP`` in the obstructions), so the stage swaps the master in
place after checking that the outline and pin shapes agree, and no wire is
routed again. A swap is taken when every pin of the net is within 95% of its
limit on the extraction that the plan read; a resize, whose net is routed
again, still needs 90%. The 95% covers the difference between the flow's
extraction and sign-off's, which on the sixth layout's one pin over the
limit was 82.3 ps against 82.32 ps. The shape check was run on the kit's
LEFs in a scratch session: ``BUFx2`` L against SL and ``INVx2`` L against SL
agree, ``BUFx2`` against ``BUFx3`` does not.

Only the fix stage and what follows it changed: the stamps of synthesis to
detailed route are keyed by content, so the seventh layout's
``5_2_route_drt.odb`` (flow cb87838) was the input. ``make eco-slew``
(plan 165 s, fix 11 s, count 177 s) ended::

   eco_slew: routed, slow view: 1 pins over the transition limit
   eco_slew:   _146381_/A2 82.4 ps (limit 80.0 ps)
   eco_slew: place42576 on net42575 as BUFx2_ASAP7_75t_SL in place, worst pin at 0.905 of its limit
   eco_slew: place42576 swapped in place from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   eco_slew: 1 cells swapped in place, no wire routed again
   eco_slew: after the fix, slow view: 0 pins over the transition limit
   eco_slew: after the fix, fast view: 0 pins over the transition limit
   worst slack max 52.2

A first run of the same stage, before the count's label was changed from
"rerouted", gave the same lines. The stage took 6 minutes against 41 on the
seventh layout.

``make signoff`` from the fix stage (``final`` 399 s, then ``signoff run
signoff/conduit_icg.toml -j 8 --out build/signoff/full`` and the project's
own scripts) ended::

   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 1006 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN conduit_icg (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/conduit_icg.toml -j 8 --record --out
build/signoff/final``, which writes ``runs/signoff.csv``, ended::

   SIGNOFF OPEN conduit_icg (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +52.7 ps at SS in ``func`` (+662.5 ps in
``shift``), hold +13.9 ps at SS, +10.6 ps at TT and +1.8 ps at FF (the same
scan link as on the seventh layout), port registers within 31.4 ps of the
mean clock arrival, clock skew 66.0 ps, clock pin slew 23.9 ps, static drop
1.56% (10.94 mV), 132.6 mW, 510,539 um of wire and 978,484 vias (the
detailed route's own figures), 98,886 placed cells.

``scripts/clock_wires.tcl`` on the final database (``make reports``) still
fails, with 245 problems against 427: 213.4 um of ``clk_core`` trunk on M2 to
M5 more than one gcell from a pin (122.1 um one to two gcells, 68.8 um two to
four, 12.3 um four to eight, 10.6 um over eight, counted over both clocks)
against 6,415.7 um on M6 and M7, and 0.5 um of ``clk_reg`` trunk on M5. These
are the detailed route's figures, now kept to the end.

A probe of where the remaining pieces start (a scratch script on this final
database, not kept) counted the trunk nets' pins and whether wire more than
one gcell from the pin leaves it: 211 of 1,446 pins have such wire. A pin
under an M6 or M7 strap has it a little more often, but most such pins lie
under no strap, so moving the tree's buffers off the straps would not clear
the check. Pins of the 138 trunk nets with the tree builder's non-default
rule (double spacing) have it at 98 of 472 pins (21%), pins of the 115 nets
without it at 113 of 974 (12%). Of the 291 pieces more than one gcell from a
pin that ``runs/trials/trunk_probe.tcl`` listed on the seventh layout's
detailed route, 107 lay in no guide of their net and the rest in gcells
whose guides were on other layers only, so the detailed router leaves the
guides near pins, and guides alone cannot hold the wire there.

The project's own scripts on this layout: SLVT share 1.9% (1,844 of 98,886
counted cells); 52.4% utilization at the floorplan and 63.4% after routing;
the aging timing report gives setup +52.7 ps and hold +13.9 ps in ``func``
at the slow corner and hold +1.8 ps at the fast corner, with no transition
or capacitance violation; the clock report gives ``clk_core`` insertion of
148.1 to 192.8 ps at the fast corner (238.1 to 304.0 ps at the slow), port
registers within 20.4 ps (fast) and 31.4 ps (slow) of the mean, and a macro
lead of -43.8 to +24.4 ps over the earliest driver at the fast corner; the
four-state reset simulation of the synthesized and final netlists and the
scan shift simulation of the final netlist pass (8 chains); ``make
handoff`` wrote every view.

.. image:: routed_lanes2_eighth.png
   :width: 600

Trial: double spacing on M6 and M7 only
---------------------------------------

Not part of the build. On the eighth layout, pins of the trunk nets that
carry the tree builder's non-default rule (double spacing on M1 to M7) had
trunk wire more than one gcell from them twice as often as the others, which
suggested that the wider spacing drives the router off the via stack beside
a pin. ``runs/trials/ndr_lower_layers.tcl`` ran the route stage again from
the same global route, with that rule's spacing on M1 to M5 set to each
layer's own and the double spacing kept on M6 and M7. It ended with 0
violations in 53 minutes 48 seconds, and ``scripts/clock_wires.tcl`` on its
``5_2_route.odb`` read:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` trunk wire off M6 and M7
     - Eighth layout (um)
     - Trial (um)
   * - M2 / M3 / M4 / M5, beyond pin access
     - 38.2 / 86.3 / 25.1 / 63.8
     - 40.7 / 91.7 / 19.7 / 53.7
   * - Total beyond pin access
     - 213.4
     - 205.8
   * - Problems reported (both clocks)
     - 245
     - 233

The 7.6 um less is within what any new route moves, and the check fails as
before, so the rule is not the cause and the trial was not taken into the
flow.
