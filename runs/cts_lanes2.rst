Clock tree of lanes2 (failed)
=============================

The stock clock tree ran on the placed ``lanes2`` database (commit 1a5a819,
``make cts``), followed by the project's hook, which sources the SDC again
with the tree built and repairs timing at the slow and fast corners with a
10 ps hold margin. The flow's SDC leaves ``scan_en`` free, so shift paths get
hold repair too.

The run stopped in legalization::

   [INFO RSZ-0032] Inserted 14745 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Hold repair started from a worst hold slack of -56 ps, on scan inputs such as
``u_record_aligner.error_mode/SI``, and needed 14,745 buffers for about 12,300
flip-flops, against the few hundred that a tree with small skew would need.
The setup repair before it ended at -48 ps (``u_register_block.command``
paths) with 236 violating endpoints.

Diagnosis: every scan link is a direct wire from one flop's QN to the next
flop's SI, so any skew between neighbours in a chain shows up as a hold miss.
The stock tree does not balance the 64 gated branches of the shadow's valid
vectors against the free branches, and the 32 macro clock pins hang on the
same tree. The buffers could not all be legalized in the rows near the
valid-vector logic, which is already the densest part of the middle column.

The fixes for the next run are the clock work that the plan already calls
for: trunks on M6 and M7 with the macro clock pins on their own branch, the
gated branches balanced against the free ones, chains ordered within a leaf
cluster where possible, and room for hold cells in the pin channels. A second run on the same placed database changed only the tree builder's
options (``-sink_clustering_enable -balance_levels``) and the hold margin
(0 ps). Setup then had no violation after the tree, and hold repair started
from 2,789 failing endpoints instead of 5,514, with a worst slack of -119 ps
on the R-channel input registers (``u_return_buffer.input_data[197]/D``)::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2789 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9757 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

The input registers at the west edge are clocked well after the mean arrival
that the port budgets count from, so the zero minimum input delay fails hold
there, and their hold buffers crowd the west edge beside the return buffer's
macros, where 253 cells found no legal site.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup after the tree
     - Hold endpoints failing
     - Worst hold (ps)
     - Hold buffers
     - Result
   * - Stock
     - -48 ps, 236 endpoints
     - 5,514
     - -56
     - 14,745
     - legalization failed
   * - Balanced levels
     - met
     - 2,789
     - -119
     - 9,757
     - legalization failed
   * - Balanced levels, clock wires estimated on M5
     - met
     - 2,352
     - -80
     - 8,118
     - legalization failed

A third run (``lanes2_ctstry3``, placed database of ``lanes2_final``, commit
c252d8a) kept those options and estimated the clock wires on M5
(``set_wire_rc -clock -layer M5`` before the tree), because the platform's
default clock estimate is about 2.7 times M5's resistance. Hold repair then
started from 2,352 endpoints with a worst slack of -80 ps on a scan input
(``u_state_filter.read_address[18]/SI``), inserted 8,118 buffers, about 3.5
for each failing endpoint, and legalization failed again. The repair works
with plain buffers because the platform bars the HB delay cells, which would
need about a third as many cells.

The next run needs the port registers' clock pulled to the mean arrival (a
branch of their own), the macro clock pins on their own branch as the plan
says, and room for hold cells at the west edge. It also needs the HB delay cells freed for hold repair. None of these was
tried in this session.

Clock tree by corner (``lanes2_cts5``)
-------------------------------------

The fourth and fifth runs (placed database of ``lanes2_final``, commit
c252d8a) changed how the repair reads the derates. OpenSTA keeps one set of
derates for every corner, and the flow loads both corners in one session, so
the fast corner's capture clocks carried the slow corner's 11% aging derate
and hold repair chased misses that the fast corner does not have. The repair
now reads the constraints in the fast corner's view for hold and in the slow
corner's view for setup (``flow/repair_timing.tcl``). The HB delay cells are
freed for hold repair, and clock wires are estimated on M5.

A first look at the tree alone (``lanes2_cts4``, macro clock pins held off the
tree) gave 1,013 hold endpoints at the fast corner with a worst slack of
-43.5 ps, against 2,352 with the slow set of derates. Most were AXI and
descriptor input registers, whose zero minimum input delay counts from the
mean arrival while 5% OCV on about 200 ps of insertion separates the early
reference from the late capture clock, and scan links from early gated
flip-flops to later free ones.

With the macros on the tree, ``lanes2_cts5`` legalized::

   [INFO RSZ-0046] Found 3844 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4803 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   worst slack max 31.9

The endpoint count includes the 10 ps hold margin. The tree at the fast corner
(estimated parasitics, ``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast corner
     - Slow corner
   * - clk_core insertion, min / mean / max (ps)
     - 158.0 / 204.4 / 225.9
     - 262.6 / 334.3 / 373.5
   * - Flip-flops behind clock gates, mean (ps)
     - 192.3
     - 320.4
   * - clk_reg insertion, mean (spread) (ps)
     - 67.0 (3.9)
     - 113.5 (3.8)
   * - Port registers, furthest from the mean (ps)
     - -42.3
     - not read
   * - Macro lead over the earliest driver, min / mean / max (ps)
     - -24.4 / -3.0 / +34.0
     - -44.1 / -0.2 / +65.2

The tree builder balances the macro clock pins against the registers, so the
macros have no lead, and the hold margin at their inputs comes from delay
cells in the pin channels. Three ways of building the lead of R8 after the
tree were tried on the tree alone and dropped: buffer chains fed from tree
nets chosen by arrival, moving each macro's pins up its own branch, and a
buffer for each macro fed from higher up its branch. The corner macros are
about 150 um from the clock root, and none of the three gave more than 40 ps
of lead on every macro (the best gave 4 to 40 ps, some gave far later
clocks when several macros shared a delay net). R8's lead is therefore not
built, and it is listed as open in the review table.
