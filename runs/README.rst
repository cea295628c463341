Conduit-ICG runs
================

Each row is one run of the flow on the full design. The testbench's runs are
recorded in `bench_ebc6eea.rst` for the RTL of the invalidate wait repair, in
`bench_656964d.rst` for the RTL of the read pacing and register reset
repairs and in `bench_c252d8a.rst` for the RTL before them, and its
checks for the mutation survivors, with a preview of coverage and mutants, in
`bench_checks.rst`. Slack is at the slow
corner in mode ``func`` with OCV, the aging derate and uncertainty, in ps. A
dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, L = 4
     - 88e2ae5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,623 cells, 4,494 macros
     - `trial_synthesis.rst`
   * - Trial synthesis, L = 2
     - 88e2ae5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,259 cells, 4,494 macros
     - `trial_synthesis.rst`
   * - ``lanes2`` placement
     - 1a5a819
     - global and detailed placement
     - +173.9
     - 0
     - -
     - -
     - -
     - 16,804 (59% of the core)
     - `place_lanes2.rst`
   * - ``lanes2_final`` placement
     - c252d8a
     - global and detailed placement
     - +171.6
     - 0
     - -
     - -
     - -
     - 59.1% of the core
     - `place_lanes2.rst`
   * - ``lanes2`` clock tree
     - 1a5a819
     - clock tree, failed in legalization
     - -48 (during repair)
     - -
     - -56 (scan inputs)
     - -
     - -
     - -
     - `cts_lanes2.rst`
   * - ``lanes2`` clock tree, balanced levels
     - 1a5a819
     - clock tree, failed in legalization
     - 0 violations after the tree
     - 0
     - -119 (AXI input registers)
     - -
     - -
     - 17,346 before hold repair (61%)
     - `cts_lanes2.rst`
   * - ``lanes2_ctstry3`` clock tree, clock wires on M5
     - c252d8a
     - clock tree, failed in legalization
     - 0 violations after the tree
     - 0
     - -80 (scan inputs)
     - -
     - -
     - 17,332 before hold repair (61%)
     - `cts_lanes2.rst`
   * - ``lanes2_cts4`` clock tree alone, macro clock pins off the tree
     - fec7077
     - clock tree, stopped after the tree to read hold
     - -
     - -
     - -43.5 (fast corner, 1,013 endpoints before repair)
     - -
     - -
     - -
     - `cts_lanes2.rst`
   * - ``lanes2_cts5`` clock tree repaired by corner
     - fec7077
     - global route (detailed route cut off at the end of a session)
     - +7.2 (after global route)
     - 0
     - met with a 10 ps margin after 4,803 and 485 hold buffers
     - 0
     - -
     - -
     - `cts_lanes2.rst`
   * - ``lanes2`` to GDS, whole sign-off run
     - d7b240e (RTL c252d8a)
     - GDS, sign-off FAIL on transitions and one port register
     - +21.6 (sign-off)
     - 0
     - +4.2 (sign-off, fast corner)
     - 0
     - 0
     - 13,256 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` second layout, repairs in the global route stage
     - a12e7fa (RTL c252d8a)
     - GDS, sign-off FAIL on transitions only
     - +13.1 (sign-off)
     - 0
     - +5.9 (sign-off, fast corner)
     - 0
     - 0
     - 13,300 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` third layout, west and east pins above the south macro row
     - 7497e51 (RTL c252d8a)
     - GDS, sign-off OPEN, every failure listed (13 pins over the transition limit at SS)
     - +88.2 (sign-off)
     - 0
     - +3.1 (sign-off, fast corner)
     - 0
     - 0
     - 13,368 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` third layout with the routed-database repair (``make eco``)
     - 7664494 (RTL c252d8a)
     - detailed route of the repaired placement; not taken, 25 pins over the transition limit against 13
     - -
     - -
     - -
     - 0
     - 0
     - 877 cells added
     - `signoff_lanes2.rst`
   * - ``lanes2`` fourth layout, register names kept, output ports buffered at their pins
     - 988eefc (RTL 9745c33)
     - GDS, sign-off FAIL on the stale ``rtl`` pending row only (6 pins over the transition limit at SS, listed)
     - +87.6 (sign-off)
     - 0
     - +6.0 (sign-off, fast corner)
     - 0
     - 0
     - 13,519 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` fifth layout, clock ports buffered, wide trunk shared
     - 988eefc (RTL 9745c33)
     - GDS, sign-off with ``electrical`` and ``rtl`` passing; open: bench, coverage, mutants, gatesim
     - +87.4 (sign-off)
     - 0
     - +5.7 (sign-off, fast corner)
     - 0
     - 0
     - 13,529 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` sixth layout, committed RTL, transition fix on the routed database
     - 4e7573f (RTL b523e9b)
     - GDS, sign-off OPEN, every layout check passing; open: bench, coverage, mutants, gatesim
     - +48.2 (sign-off)
     - 0
     - +5.5 (sign-off, fast corner)
     - 0
     - 0
     - 13,484 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` seventh layout, clock trunk guides widened past the power straps
     - cb87838 (RTL b523e9b)
     - GDS, sign-off OPEN, every layout check passing; open: bench, coverage, mutants, gatesim
     - +52.2 (sign-off)
     - 0
     - +1.8 (sign-off, fast corner)
     - 0
     - 0
     - 13,484 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` eighth layout, transition fix by a threshold voltage swap in place
     - d4af998 (RTL b523e9b)
     - GDS, sign-off OPEN, every layout check passing; open: bench, coverage, mutants, gatesim
     - +52.7 (sign-off)
     - 0
     - +1.8 (sign-off, fast corner)
     - 0
     - 0
     - 13,484 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` ninth layout, macro clock branch of R8
     - bd9af64 (RTL b523e9b)
     - GDS, sign-off OPEN, every layout check passing; open: bench, coverage, mutants, gatesim
     - +39.7 (sign-off)
     - 0
     - +3.3 (sign-off, fast corner)
     - 0
     - 0
     - 13,310 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` tenth layout, a trial: macro branch on the clock port's net, 14 ps hold margin (reverted)
     - f0fcc08, 7ea6900 (RTL b523e9b)
     - GDS, sign-off FAIL: electrical (two clock repeater inputs at 82.4 ps against 80 ps); open: bench, coverage, mutants, gatesim
     - +56.6 (sign-off)
     - 0
     - +8.0 (sign-off, fast corner)
     - 0
     - 0
     - 13,604 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` eleventh layout, macro branch on the clock port's net with the repeaters beside the tap, 14 ps hold margin
     - e1282dd (RTL b523e9b)
     - GDS, sign-off OPEN, every layout check passing; open: bench, coverage, mutants, gatesim
     - +57.4 (sign-off)
     - 0
     - +8.9 (sign-off, fast corner)
     - 0
     - 0
     - 13,591 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` trial on the eleventh layout's global route: clock trunks routed alone first (not taken)
     - e7c15e8 (`trials/trunk_first.tcl`)
     - detailed route of the 253 trunk nets alone; 237.9 um of ``clk_core`` trunk off M6 and M7 beyond one gcell, against 199.4 um
     - -
     - -
     - -
     - -
     - 0 (trunk nets only)
     - -
     - `signoff_lanes2.rst`
   * - ``lanes2`` rebuilt by ``make signoff`` from a clean checkout (same layout as the eleventh)
     - 4a7f998
     - GDS, whole sign-off run and own scripts, 9,781 s; DEF of ``6_final.odb`` the same byte for byte
     - +57.4 (sign-off)
     - 0
     - +8.9 (sign-off, fast corner)
     - 0
     - 0
     - 13,591 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` twelfth layout, a trial: clock trunks routed alone first under obstructions outside pin windows, then FIXED (not taken)
     - 31c532f (RTL b523e9b); reverted in bd783ff
     - GDS, sign-off FAIL: routing (one corner spacing on M3 between two signal nets); open: bench, coverage, mutants, gatesim; 112.8 um of ``clk_core`` trunk off M6 and M7 beyond one gcell, against 199.4 um
     - +60.7 (sign-off)
     - 0
     - +8.5 (sign-off, fast corner)
     - 0
     - 0 (DRC deck); 1 (routing check)
     - 13,591 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` thirteenth layout: the twelfth with the routing ECO (``make drt-eco``) on its two nets
     - 0baf4cd (RTL b523e9b)
     - GDS, sign-off OPEN, 24 passed; open: bench, coverage, mutants, gatesim; 112.8 um of ``clk_core`` trunk off M6 and M7 beyond one gcell, against 199.4 um on the eleventh
     - +60.7 (sign-off)
     - 0
     - +8.5 (sign-off, fast corner)
     - 0
     - 0
     - 13,591 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` thirteenth layout rebuilt by ``make signoff`` from a clean checkout
     - 1875e89 (RTL b523e9b)
     - GDS, whole sign-off run and own scripts, 12,492 s; placement and trunk wires the same, 8,657 nets routed otherwise; sign-off OPEN, 24 passed; open: bench, coverage, mutants, gatesim
     - +60.8 (sign-off)
     - 0
     - +9.2 (sign-off, fast corner)
     - 0
     - 0
     - 13,591 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` fourteenth layout: the rebuilt thirteenth's trunk pass with the two trunk repair passes and every later stage
     - 33fad0e (RTL b523e9b)
     - GDS, whole sign-off run and own scripts; sign-off OPEN, 24 passed; open: bench, coverage, mutants, gatesim; 22.0 um of ``clk_core`` trunk off M6 and M7 beyond one gcell, against 112.8 um
     - +61.0 (sign-off)
     - 0
     - +8.7 (sign-off, fast corner)
     - 0
     - 0
     - 13,591 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` fifteenth layout: RTL of the read pacing and register reset repairs, built from an empty build folder
     - baac391 (RTL 656964d)
     - GDS, whole sign-off run and own scripts; sign-off OPEN, 24 passed; open: bench, coverage, mutants, gatesim; 11.4 um of ``clk_core`` trunk off M6 and M7 beyond one gcell, against 22.0 um
     - +77.6 (sign-off)
     - 0
     - +2.3 (sign-off, fast corner)
     - 0
     - 0
     - 13,628.9 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` sixteenth layout: RTL of the invalidate wait repair, built from an empty build folder
     - 99407fb (RTL ebc6eea)
     - GDS, whole sign-off run and own scripts; sign-off FAIL, 23 passed; failed: routing (one corner spacing on M5 that the router did not report); open: bench, coverage, mutants, gatesim; 18.4 um of ``clk_core`` trunk off M6 and M7 beyond one gcell, against 11.4 um
     - +90.2 (sign-off)
     - 0
     - +8.3 (sign-off, fast corner)
     - 0
     - 0
     - 13,659.0 (standard cells)
     - `signoff_lanes2.rst`
   * - ``lanes2`` sixteenth layout with the routing ECO of ``net50619`` (the layout of the build)
     - 4da7d3a (RTL ebc6eea)
     - GDS, whole sign-off run, clock report and reports; sign-off FAIL, 23 passed; routing has no violation and fails only on its stale pending row, since removed; open: bench, coverage, mutants, gatesim
     - +90.2 (sign-off)
     - 0
     - +8.3 (sign-off, fast corner)
     - 0
     - 0
     - 13,659.0 (standard cells)
     - `signoff_lanes2.rst`
