# Conduit-ICG

Conduit-ICG is the indirect command generator of a GPU command processor. It
takes indirect-draw descriptors from the command processor's microcontroller,
reads each descriptor's count, state-delta and argument buffers over a 256-bit
AXI4 read port, drops draws that draw nothing and register writes that would
not change the front end's 2,048-register state, and sends native register and
draw packets to the GPU front end. It is one flat ASAP7 block with 16 register
file macros, built for 800 MHz at the slow corner under a 15-year aging
derate.

![Routed layout](runs/routed_lanes2_seventeenth.png)

The block is **not signed off**. It has been laid out to GDS and a whole
sign-off run has been made on seventeen layouts (`runs/signoff_lanes2.rst`).
The seventeenth is of the committed RTL (commit ebc6eea, which puts the
shadow invalidate ahead of waiting work) and of the committed flow, whose
clock transition fix on the routed database (`make eco-clock`) shares each
clock net with a pin near the constraints' 50 ps clock-path transition
limit between its driver and copies of it, or swaps its driver in place to
SLVT. Its whole sign-off run ends in SIGNOFF OPEN with 24 checks passed and
none failed: the timing, transition, clock, DRC, LVS, routing, IR drop and
equivalence checks and the comparison of the final netlist with the RTL
pass. The project's clock report passes at both corners, with no clock path
pin over 50 ps (43.7 ps at worst at SS, 40.1 ps at FF) and the macro clock
lead of R8 met. Open are the bench's culled-draw rate at stride 20 and its
short-descriptor rate at the derivation's sizes, which hold back coverage,
mutants and the gate-level runs, and the project's own clock-wire check,
which the clock transition fix's reroute made worse. Hold at FF is +3.4 ps,
thinner than the sixteenth layout's +8.3 ps. The open items are listed
below and in `signoff/pending`.

## Targets and results

Figures from the sign-off command come from the run named in the last column.
`lanes2` is the seventeenth layout, of the RTL of commit ebc6eea and the
flow of the commit that carries this README, built by `make final` from an
empty build folder (`runs/signoff_lanes2.rst`, section Seventeenth layout).
Its sign-off run is `signoff run signoff/conduit_icg.toml -j 8
--record --out build/signoff/full` in the checkout, which wrote
`runs/signoff.csv`; `make signoff` makes the same run without `--record`.
Bench figures are of the RTL of commit ebc6eea with the testbench of the
commit that carries this README (`runs/bench_ebc6eea.rst`).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Draw rate, stride 32 bytes | 1,000 draws a kilocycle | 1,000 | bench `workload` |
| Latency, last record beat to draw beat | at most 16 cycles | 16 at worst (streams of small descriptors), 15 in `workload` and `stride20`, 14 with shadow invalidates; none left under the limit | bench `random`, `workload`, `stride20`, `invalidate` |
| Culled draws cost no cycle (stride 20 bytes) | 1,000 draws a kilocycle | 860 with about 15% culled (miss, listed) | bench `stride20` |
| Short descriptors, 32 draws, stride 20 bytes | 950 draws a kilocycle | 969 at worst over buffer offsets and round trips of 48 to 52 cycles | bench `short` |
| One draw a cycle at the derived sizes (19 draws at 64 cycles, 29 at 100) | 1,000 draws a kilocycle (990 judged) | 911 (miss, listed); one draw a cycle from 21 and 32 draws | bench `short_table` |
| `SHADOW_INVALIDATE` write with `cmd_ready` high, inside a state-delta section, after backpressure and in streams | a few cycles of each clock and about one read round trip: 6 `clk_reg` cycles plus T + 32 core cycles | 21 at a round trip of 100 (bound 23), 11 at 20 (bound 13) | bench `invalidate` |
| Writes and reset values after a register reset, `cmd_ready` low | a few cycles; reset values within 12 `clk_reg` cycles | writes beside an abandoned invalidate acknowledged in 5 cycles; `ENABLE` = 0 in the core 6 cycles after the release, ahead of a new invalidate, snapshot or error clear | bench `resets` |
| State writes a cycle at L = 2 | L = 2 | 2.0 for runs, registers 16 apart and scattered | bench `delta_rates` |
| Cells | about 50,000 planned | 83,742 after synthesis at L = 2 (83,657 on the RTL of 656964d) | sign-off, `lanes2` |
| Utilization at the floorplan | 52% | 52.6% | `make reports`, `lanes2` |
| Outline | 1.6:1, long west to east; die fixed at RTL freeze | die 217.296 x 137.430 um, core 212.976 x 133.110 um | sign-off goals, `lanes2` |
| Setup slack, SS, OCV and aging | not negative | +91.2 ps (`func`), +550.2 ps (`shift`) | sign-off, `lanes2` |
| Hold slack, SS, TT and FF | not negative | +17.1 ps (SS), +10.3 ps (TT), +3.4 ps (FF) | sign-off, `lanes2` |
| Transition, signal nets | 80 ps at every corner | no pin over at any corner (`make eco-slew` found nothing to change) | sign-off, `lanes2` |
| Transition, clock paths | 50 ps at every corner | no clock path pin over the limit in either mode: 43.7 ps at worst at SS (`clkbuf_leaf_182_clk_core_regs/A`), 39.7 ps at TT and 40.1 ps at FF (`macro_clkbuf_2_rep/A`), of 17,706 pins | `make clock-report` (SS and FF, `func`), `scripts/clock_report.tcl` run on its own (TT, and `shift` at each corner), `lanes2` |
| Port registers near the mean clock arrival | within 62.5 ps | 20.7 ps (sixteenth layout; the sign-off run of `lanes2` passes the check, its figure not read out here) | sign-off, sixteenth layout |
| Macro clock lead over the earliest driving register (R8) | about 70 ps at FF, at least 49 ps | +60.3 to +81.1 ps at FF, +94.4 to +128.0 ps at SS (pass) | `make clock-report`, `lanes2` |
| Clock trunks on M6 and M7 | M6 and M7 only | `clk_core` 49.1 um on M2 to M5 beyond pin access (fail, 56 problems, most on the nets that the clock transition fix routed again; 18.4 um on the sixteenth layout) | `make reports`, `lanes2` |
| Static IR drop | 2.5% a rail | 1.62% (11.3 mV) at worst | sign-off, `lanes2` |
| DRC, LVS, routing | clean | 0 DRC violations, LVS passes, routing has no violation | sign-off, `lanes2` |
| SLVT share of cells | at most 25% | 1.7% | `make reports`, `lanes2` |
| Power on the workload | | 132.3 mW at TT, most of it the macros' estimate | sign-off, `lanes2` |
| RTL against the final netlist | every register proved | passes; 16 of 44,829 compare points rest on random runs | sign-off, `lanes2` |

`FILTER_LANES` is 2. At 4 lanes the trial synthesis gave 87,253 cells and at 2
lanes 74,250, so 2 is nearest the planned 50,000. No function was cut or
padded to reach a size. The derivations are in `doc/specification.rst`.

## RTL freeze

The RTL is frozen at commit c252d8a. The outline that 52% utilization gave
at that commit is fixed from here on, and the flow keeps its core
(`FLOORPLAN_CORE_SIZE` in `flow/config.mk`).

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 217.296 | 137.430 | 29,863.0 |
| Core | 212.976 | 133.110 | 28,349.2 |

A later RTL change needs a reason from a report, a review or a failing test,
written in its commit. The first three changes, which change no function,
are in the sixth, seventh and eighth layouts. The last four change the
read pacing and the register handshake, and keep the outline:

| Commit | Change | Reason |
|---|---|---|
| 26027ca | Register arrays of four units declared as packed vectors | sign-off `rtl` report: synthesis renamed the arrays' bits, 614 RTL registers had no partner |
| 9745c33 | `command` kept in its two-bit encoding, `planned_kind` stored as one bit | sign-off `rtl` report: three RTL registers still had no partner, 1,467 registers unproved |
| b523e9b | Two addresses of `descriptor_queue` taken whole before their low bits are selected | failing test: Icarus Verilog rejects a part-select after a variable index into a packed array, which stopped the unit benches |
| f49e00b | Every filter cycle charged to the rate limiter, count and header reads in idle read-port beats below a stride of 8 dwords, the invalidate marker in a free cycle; commands start beside an abandoned invalidate | failing tests: draws took 17 to 20 cycles with shadow invalidates and unpaid end groups (bench `invalidate`, `random`), 32-draw descriptors gave 914 draws a kilocycle (`short`), writes after a register reset waited for `cmd_ready` (`resets`) |
| a7cff9c | The end group of a descriptor without entries or draws charged on the burst waiting ahead of it | failing test: random streams of small descriptors reached 17 and 18 cycles |
| 656964d | The configuration sent after a reset ahead of a waiting invalidate, snapshot or error clear | review of the register reset: an invalidate written just after the reset held `ENABLE` = 0 back while `cmd_ready` was low |
| ebc6eea | The invalidate marker's cycle charged once at the request, on the rate and drain limiters, and the marker put ahead of waiting work R + 24 cycles after the request | failing test: a `SHADOW_INVALIDATE` write waited for the end of a state-delta section or behind a backlog left by backpressure, 148 to 185 `clk_reg` cycles against 13 to 23 (bench `invalidate`) |

## Build and test

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Tcl (`tclsh`) and Python 3.11 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: unit benches, model tests, `signoff run --only lock,design,bench,mutants,coverage`, the bench logs replayed against the Python model, the flow through placement with its checks and their tests on broken copies, the reading of the router's violation reports and of the routing ECO's net list, and the trunk repair pass's pin windows and obstructions, on written cases (`make route-check-test`), and `signoff run --early` on the placed database. Its parts run four at a time (`CI_JOBS`), the benches beside the flow. It took 1,090 s from a clean checkout of commit 14bac4d on this machine, against an aim of 20 minutes (1,925 s at ed21204 with the trunk pass of the layout running beside it, 1,101 s at a906330 with the global route of the layout running beside it, 826 s at fc63772 with the bench's runs before the latency, short-descriptor and register reset checks, 832 s at 26d5943, 1,083 s at 73f9424 with a detailed route of another build running beside it, 946 s at dd45142, 978 s at bd783ff, 1,003 s at 765cb43, 1,636 s at 49e3959, with the parts one after another and the ORFS stage reports written at floorplan and placement); timing- and routability-driven global placement alone takes about 8 of them |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitching under `build/flow/lanes2/` |
| `make cts grt route drt-eco eco-clock eco-hold eco-slew final` | The later stages: clock tree, global route with the timing and transition repair, detailed route in passes with the clock trunk guides lifted to M6 and M7 and widened past the power straps (the clock trunks alone first, under routing obstructions on M2 to M5 outside a 0.5 um window at each trunk pin, then FIXED, `flow/drt_trunks.tcl`; the trunk nets left with lower-layer wire away from their pins routed again with a window of its own for each pin, and those left in a violation once more with the first pass's windows, `flow/drt_trunks_repair.tcl`; then every other net around them, `flow/drt_route.tcl`), the routing ECO (`flow/drt_eco.tcl`: the nets of `flow/drt_eco_nets.txt`, each with the finding that names it, routed again among the routed ones; the list names `net50619` of the sixteenth layout's corner spacing, and the fourteenth layout's list, `runs/eco/drt_eco_nets_fourteenth.txt`, runs with the flow of commit 67a9f56), the clock transition fix on the routed database (`flow/eco_clock.tcl`: each clock net with a pin over 85% of the 50 ps clock-path limit on the extracted parasitics shared between its driver and copies of it placed halfway towards its far sinks, or its driver swapped in place to SLVT where the driver's own output gives most of the slew, the changed clock nets routed again among the routed ones, and every clock path pin checked against the limit), the hold fix on the routed database (`flow/eco_hold.tcl`: where the extracted parasitics give a hold miss in the fast view, delay cells inserted with every other cell held and the changed nets routed again among the routed ones; its detailed route has not yet run, since no layout has had a miss there), the transition fix on the routed database (`flow/eco_slew.tcl`: drivers of pins still over the limit on the extracted parasitics swapped in place to a faster threshold voltage of the same layout, or else sized up with their nets routed again among the routed ones), final report and GDS |
| `make eco` | Not part of the build: a repair on the routed database (`flow/eco.tcl`) that routes every net again; on the third layout it raised the pins over the transition limit from 13 to 25; `make eco-slew` in the build swaps cells in place where that serves, and otherwise routes only the nets of the cells that it resizes, though the router's passes then cover the whole block |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run, the clock report, the cell, clock-wire and timing reports, the gate-level simulations and the hand-off views. The seventeenth layout's stages took 35,102 s at eight threads over two sessions (9,134 s for the last route pass, 5,571 s and 2,957 s for the trunk repair passes, 1.7 to 1.8 times the sixteenth layout's on this machine, 2,168 s for the routing ECO and 3,924 s for the clock transition fix), and its sign-off run 2,630 s. From an empty build folder, `make final` built the sixteenth layout in 18,030 s at eight threads (5,388 s for the last route pass, 3,041 s and 1,640 s for the trunk repair passes, 489 s for the transition fix, which changed nothing), with a CI run beside it for part of the time; the sign-off run took 2,202 s, with the project's own scripts beside it. The routing ECO of `net50619` and the later stages then took 2,450 s, and the second sign-off run 1,764 s. The fifteenth layout took 18,555 s, 2,978 s of them in a transition fix whose reroute of two nets took two router passes over the block. From a clean checkout of commit 1875e89, before the trunk repair passes, `make signoff` took 12,492 s at eight threads, with 994 s and 3,711 s for the trunk pass and the last route pass and 1,656 s for the routing ECO, and ended on the clock-wire check alone; the repair passes of commit 33fad0e took 2,781 s and 1,017 s more on its trunk pass database, and `make signoff` from a clean checkout has not been run with them. It gave the thirteenth layout's placement and trunk wires, and another route of 8,657 nets in the second pass, whose figures are within 0.7 ps of the first build's; that rebuild is the build's layout. From a clean checkout of commit 4a7f998, with the one-pass route, it rebuilt the eleventh layout exactly in 9,781 s |
| `make clock-report`, `make reports`, `make gate-reset`, `make gate-scan`, `make handoff` | The parts of `make signoff` on their own |
| `make clock-report-test`, `make reports-test`, `make gate-test` | The project's own scripts, each shown failing on a broken input |

The bench figures are judged by `signoff`. Where `signoff` measures nothing
(the floorplan and scan targets, the SLVT share, the clock trees by corner,
the clock wires by layer, the scan chains and the reset state of the netlist),
the project's own scripts stand in, and each is shown failing on a broken
input. `build/` is a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macro_models/` holds the register file model |
| `tb/` | Top-level self-checking testbench and its runner |
| `model/` | Python reference model and the trace checker for bench logs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings, floorplan, pins, power grid, scan and stage hooks |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `scripts/` | Floorplan and scan checker, clock, cell, clock-wire and timing reports, hand-off views, layout picture |
| `tests/` | Unit benches, model tests, gate-level simulations, flow checker tests and cases |
| `doc/` | Specification, interface, integration notes and the review table |
| `runs/` | Run table, run records and pictures |

## Status

Closed: the specification, interface, integration notes and review table;
the reference model; the RTL of every unit, frozen, with the seven later
changes above; the testbench (10 of its 12 runs pass, 14 of the 16 items of
the `bench` check), with a check for each mutation survivor that a preview
found; the latency of every draw within 16 cycles in the bench's streams with
shadow invalidates, unpaid end groups, error beats and invalid descriptors;
the short-descriptor rate of the `short` run over buffer offsets and round
trips; the wait of a shadow invalidate write with `cmd_ready` high, within
6 `clk_reg` cycles plus T + 32 core cycles in state-delta sections, after
backpressure and in streams; writes and the reset values after a register
reset that abandons an invalidate; the constraints by mode;
the flow to GDS; whole sign-off runs in both modes, on the last of which
every layout, timing and equivalence check passes, the RTL comparison and
the signal transition limit included; the macro
clock lead of R8, which the clock report holds at both corners (+60.3 ps at
worst at the fast corner, against
the 49 ps needed); the gate-level reset and scan shift simulations, the SLVT,
utilization, clock and aging timing reports, and the hand-off views.

Open, each in `signoff/pending` or `runs/`, and the known issues:

- Known issues, clock path transitions against the constraints' 50 ps limit
  on clock paths (`set_max_transition -clock_path`), which the sign-off run
  does not report: `conduit_icg:electrical:slew/func/SS`,
  `conduit_icg:electrical:slew/func/TT`,
  `conduit_icg:electrical:slew/func/FF` and
  `conduit_icg:electrical:slew/shift/SS`, with two more items of
  `conduit_icg:electrical` not named, were found on the sixteenth layout by a
  check against the constraints that is not one of the project's runs (28
  clock buffer inputs over the limit at SS, worst
  `clkbuf_leaf_185_clk_core_regs/A` 61.6 ps, 12 at TT and at FF). The
  project's extraction read the same 28 pins and figures on that layout's
  routed database. On the seventeenth layout, built with the clock
  transition fix (`flow/eco_clock.tcl`), the project's clock report finds
  no clock path pin over the limit: 43.7 ps at worst at SS, 39.7 ps at TT
  and 40.1 ps at FF, of 17,706 pins, the same in both modes (`make
  clock-report` for SS and FF in `func`; the report's script run on its own
  with the TT Liberty files and with the `shift` constraints,
  `runs/signoff_lanes2.rst`, section Seventeenth layout). `make
  clock-report` itself covers neither TT nor `shift`, and the check that
  found the items has not been run on this layout, so the items stay listed
  here until it passes. OpenSTA's transition check holds
  the clock tree's pins to the design's 80 ps, not to the clock-path limit
  (`scripts/clock_slew.tcl`), so the tree builder and the flow's transition
  repairs do not see the limit; the clock transition fix and the clock
  report apply it themselves (`runs/signoff_lanes2.rst`, section Clock path
  transitions).

- The `stride20` run misses the culled-draw rate (860 against 1,000 draws a
  kilocycle, with about 15% of its draws culled), and the `short_table` run
  misses one draw a cycle at the sizes that 7 D >= 2 T gives (911 draws a
  kilocycle at 19 draws and 64 cycles). The block's own stages add 14 cycles
  to the count and argument reads of a descriptor entering the eight-entry
  queue, so one draw a cycle needs 21 draws at 64 cycles and 32 at 100
  (`doc/specification.rst`, section Short descriptors). Because every run
  must pass first, `mutants` and `coverage` have not been judged, and
  `gatesim` fails on these two runs too, while every other run passes on
  both netlists from all four starts. A preview with both runs left out
  of `design.json` reached 100% of lines and 99.65% of branches and caught
  29 of 30 mutants and 20 of 20 in control logic; the survivor changes no
  output (`runs/bench_656964d.rst`).
- The `stride20` miss comes from the requirements themselves, as far as
  this design can tell: a cull is known only when its record arrives a round
  trip after the read, so reads issued for one survivor a cycle bring a
  random number of survivors, and no pacing keeps the filter's backlog both
  above zero (no bubble) and within the few cycles that the 16-cycle latency
  leaves. Letting reads run ahead on past culls took the worst latency to
  28 to 30 cycles. Holding `axi_rready` low to keep the surplus in the
  fabric would, by the reckoning in `doc/specification.rst` (section Read
  pacing), still need about three survivors queued where the latency leaves
  room for none; no such design was built.
- Clock trunks: 49.1 um of the `clk_core` trunk is on M2 to M5 beyond one
  gcell of a pin on the seventeenth layout (56 problems), against 7,140.5 um
  on M6 and M7, and none of the `clk_reg` trunk. About 31 um of it is on the
  nets that the clock transition fix routed again with the detailed router,
  which keeps them within their M6 and M7 guides only as far as it can
  (15.6 um on `clknet_4_4_0_clk_core_regs`, 4.2 um on
  `clknet_6_16_0_clk_core_regs`). The sixteenth layout had 18.4 um (26
  problems: 7.5 um one to two gcells from a pin, 7.7 um two to four, 3.2 um
  four to eight, none farther) and the fifteenth 11.4 um. The route stage routes the trunk
  nets alone first, under routing obstructions on M2 to M5 outside a 0.5 um
  window at each trunk pin (`flow/drt_trunks.tcl`), which leaves 108.5 um.
  Two repair passes then route again the 99 nets with lower-layer wire away
  from their pins, with windows cut apart so that no two join, which leaves
  1.8 um and 18 violations on 12 nets, and once more, with the first
  windows, those 12 nets, which takes 16.9 um back
  (`flow/drt_trunks_repair.tcl`). A trial on the
  fourteenth layout's cut pass database routed the nets left in violation
  with cut windows reaching 0.75 um in place of 0.50 um and left 5.8 um
  (`runs/trials/trunk_cut_wide.tcl`, no later stage run). The router takes no layer
  range for one net. Earlier trials: the one-pass
  route left 199 um on the eleventh layout, most of it joining two tree
  cells of one trunk net 1 to 6 gcells apart
  (`runs/trials/clock_wire_causes.py`); the tree builder's double-spacing
  rule kept on M6 and M7 only left 206 um
  (`runs/trials/ndr_lower_layers.tcl`); routing the trunk nets again on a
  routed database left more (`runs/trials/trunk_reroute.tcl`); routing them
  alone with no obstruction left 238 um (`runs/trials/trunk_first.tcl`);
  cutting the joined windows of all 253 trunk nets apart at once left
  88.5 um but violations that the router did not clear
  (`runs/trials/trunk_windows_cut.tcl`); gates driving their 32 registers
  directly give 57.1 ps of clock transition at the slow corner against
  50 ps (`runs/trials/gate_direct_drive.tcl`); one buffer beside each gate
  gives 37.7 to 44.4 ps (`runs/trials/gate_single_buffer.tcl`, not built);
  trunk pin windows of 0.25 um left 73.6 um and 79 spacing violations with
  the supplies (`runs/signoff_lanes2.rst`, section Trial: trunk pin windows
  of 0.25 um). The twelfth layout, the two-pass route without the routing
  ECO, failed the routing check on one corner spacing between two signal
  nets that the router had not reported; the routing ECO stage routes those
  two nets again.
- Hold at the fast corner is met with 3.4 ps on the seventeenth layout, from
  `current_beat[22]` to `current_beat[53]` in `record_aligner`: the clock
  transition fix gives the sinks that it moves to a copy of their driver an
  earlier clock, and took the worst hold slack from 8.3 ps (the sixteenth
  layout, from `delta_address[4]` to `delta_address[99]` in
  `descriptor_queue`) to 3.4 ps. The hold fix after it (`flow/eco_hold.tcl`)
  repairs only misses, so it changed nothing (2.3 ps
  on the fifteenth, at a scan link from QN straight to SI in
  `return_buffer`, 8.7 ps on the fourteenth), although the tree and global
  route repairs hold a 14 ps margin. This leaves little margin for a top
  that times this block flat. The tree stage inserted 6,090 hold buffers. On the
  ninth layout the endpoints under 5 ps were scan links of the same kind,
  with no cell to swap in place; a trial that held every other net as
  special in the routed database crashed in the router
  (`runs/trials/hold_special_nets.tcl`), and a stage that routes the changed
  nets in a copy read from DEF stopped with 8 violations left
  (`runs/trials/hold_eco/`). No hold repair ran on the fifteenth to
  seventeenth layouts; the hold fix's route step has run only up to its
  incremental global route, on a test database (`runs/signoff_lanes2.rst`,
  section Clock path transitions).
- Setup at SS is +91.2 ps on the seventeenth layout, +90.2 ps on the sixteenth, +77.6 ps on the
  fifteenth, +61.0 ps on the fourteenth, +57.4 ps on the eleventh, +39.7 ps on the ninth and +87.4 ps
  on the fifth: about 40 ps of the margin moves from one build to the next,
  with a new tree or a new synthesis.
- The design has one level, so flat timing across a hierarchy does not apply.
