Conduit-ICG design review
=========================

The plan of Conduit-ICG was reviewed before design work started. The review
used only the requirements and the plan, worked concrete cases through the
plan and recomputed its budgets, and each finding below comes with the case
that fails. Findings R1 to R11 come from that review. Findings S1 to S6 were
found later in the plan and held for the plan as written. Each fix is now
part of *Conduit-ICG specification* or *Conduit-ICG integration notes*.

Runs named below are runs of the top-level testbench, whose ``random`` run
covers seeds 1 and 2 and the latency streams. A serious finding must stay
covered by at least one run or by a sign-off check. The last column gives the
bench's outcome on the RTL of commit 1a5a819 at L = 2 (on commit ebc6eea for
R1 and R6), and the outcome of the layout run ``lanes2`` where a row names
it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - With reads paced by return-buffer space, records queue in front of the
       filter. At a stride of 20 bytes draw 13 of a descriptor takes 17
       cycles and a long descriptor over 200. Deltas ahead of draws at L = 2,
       or deltas that meet in a bank, do the same.
     - serious
     - The fetch sequencer paces reads by the filter's progress, holds
       argument bursts until the deltas ahead could drain at one entry a
       cycle, and keeps argument bursts to two beats below a stride of
       8 dwords. ``axi_rready`` stays high.
     - ``stride20`` run (L = 2, deltas ahead of the draws), ``delta_rates``
       run, workload run (``latency_cycles``), ``invalidate`` run (streams
       with shadow invalidates), ``random`` run (streams of small
       descriptors)
     - ``stride20`` passes latency (15 cycles), and its culled-draw rate is
       a listed miss. ``delta_rates`` and workload pass. The streams of
       ``invalidate`` and ``random`` pass at 14 and 16 cycles.
   * - R2
     - Forwarding matched on register index misses two registers of one
       word. At L = 4 a run from ``0x011`` to ``0x018`` splits between
       ``0x014`` and ``0x015``, the second group reads the word on the edge
       that the first group writes it, and the compare sees unknown data.
     - serious
     - Forward whole words, matched on bank and word address. The last lane
       that writes each half of a word sets it, and the word is written
       whole.
     - ``state_filter`` unit test ``run across shared words``, ``words`` run
     - Both pass.
   * - R3
     - An invalidate between two writes of 7 to ``0x020`` in consecutive
       groups clears the valid bits before the first write sets its bit
       again, so the second write is dropped although the front end's state
       was invalidated.
     - serious
     - The invalidate enters the filter as a marker in a group slot, and a
       word forwarded across it carries cleared valid bits.
     - ``state_filter`` unit test ``invalidate between groups``,
       ``invalidate`` run, ``random`` run
     - All pass, both seeds.
   * - R4
     - A core reset with reads outstanding. The fabric still owes beats,
       which the block would take as the next descriptor's count and records
       and which could overrun the return buffer. ``axi_arvalid`` can also
       fall before its handshake.
     - serious
     - The core reset is also the reset of the AXI read interface, and the
       fabric's port is reset with it. Owed beats are not drained because no
       flop of the block survives its own reset.
     - ``resets`` run, with the memory model reset with the core
     - ``resets`` passes.
   * - R5
     - A core reset between two beats of one packet leaves the front end
       parsing from the middle of a packet. With seven-dword draws, five of
       seven beat boundaries fall inside a packet.
     - serious
     - No packet crosses a beat boundary. The packer pads with ``NOP``
       dwords, a draw closes its beat, and runs are split at seven values.
     - ``resets`` run, and the testbench's check in all runs that each beat
       parses alone
     - ``resets`` passes.
   * - R6
     - With one descriptor of look-ahead, short descriptors wait for their
       count. Four draws each with a 100-cycle round trip give 0.08 draws a
       cycle.
     - serious
     - An eight-entry descriptor queue whose counts and headers are read
       ahead. The specification derives the smallest descriptor that keeps
       one draw a cycle.
     - ``short`` and ``short_table`` runs
     - ``short`` passes with 969 draws a kilocycle against 950, at worst
       over buffer offsets and round trips of 48 to 52 cycles.
       ``short_table`` misses one draw a cycle at the derivation's sizes
       (911 draws a kilocycle), a listed miss.
   * - R7
     - With the bank taken from ``r[3:1]``, registers ``0x040``, ``0x050``,
       ``0x060`` and ``0x070`` all fall in bank 0, so four lanes check one
       delta a cycle.
     - serious
     - Bank ``(r[3:1] + r[6:4]) mod 8`` at address ``r[10:4]``. Runs and
       registers 16 apart spread over the banks, and a draw's base pair
       stays in one word.
     - ``delta_rates`` run
     - ``delta_rates`` passes.
   * - R8
     - A macro clock lead built from buffer delay at the slow corner shrinks
       to about 30 ps at the fast corner, and OCV takes 16 ps of it. Macro
       inputs driven from registers then miss hold by 7 to 15 ps on several
       hundred pins.
     - serious
     - The macro branch leads its driving registers by about 70 ps at the
       fast corner with OCV. Pin channels are sized for the delay cells that
       remain, and no setup credit is taken on the read path.
     - Clock tree report of macro and register arrivals at the slow and fast
       corners, sign-off hold at the fast corner
     - Passes. The macro clock pins leave the tree builder's sinks and hang
       on a branch of their own (``flow/macro_clock.tcl``), tapped on the
       register tree or on the clock port's own net, ahead of the tree's root
       buffer, with a repeater beside the tap for a group more than 60 um
       away. On the final database of the sixteenth layout the macros lead
       their earliest driver by +61.0 to +77.7 ps at the fast corner and
       +92.4 to +122.1 ps at the slow corner, and the clock report passes at
       both corners; sign-off hold at the fast corner passes (+8.3 ps), and
       no pin is over the transition limit (``runs/signoff_lanes2.rst``,
       Sixteenth layout; +54.4 ps on the fifteenth layout, +52.4 ps on the
       fourteenth, +53.0 ps at worst on the eleventh). On the ninth layout, tapped on the register tree alone, the
       four ``output_fifo`` macros led by 43.0 to 46.0 ps only.
   * - R9
     - The latency table counted stages, not edges, and showed four spare
       cycles where there were fewer.
     - minor
     - The table counts edges.
     - Workload run (``latency_cycles``)
     - Passes, 15 cycles.
   * - R10
     - The throughput figure included the count and header beats of each
       descriptor, so two descriptors of 1,000 draws gave at most 998 draws
       per 1,000 cycles.
     - minor
     - ``draws_per_kcycle`` is counted over a 1,000-cycle window inside one
       descriptor's draw stream.
     - Workload run (``draws_per_kcycle``)
     - Passes, 1,000.
   * - R11
     - One clock gate for 64 valid bits drives about 30 fF of clock pins and
       misses the 50 ps clock transition at the slow corner.
     - minor
     - One clock gate for each 32 valid bits.
     - Sign-off clock transition check at every corner
     - The register clock pins behind the gates pass, 26.4 ps at worst (run
       ``lanes2``, sixteenth layout). Higher in the same tree, 28 clock
       buffer inputs of the sixteenth layout were over the 50 ps limit at
       SS, which the sign-off run does not report; on the seventeenth
       layout, with the clock transition fix, the project's clock report
       finds no clock path pin over it at SS or FF (43.7 ps at worst), and
       its script run on its own none at TT (39.7 ps) (README, known
       issues).
   * - S1
     - A write is not forwarded to the group two behind it, which reads the
       bank on the edge that writes the word and gets unknown data.
     - serious
     - Each bank's write register is kept one more cycle. Each bank's read
       address is compared with the groups one and two ahead, and the
       younger match wins.
     - ``state_filter`` unit test ``forward two groups behind``, ``words``
       run
     - Both pass.
   * - S2
     - A reset asserted asynchronously into synchronous-reset flops reaches
       them on different edges. A core reset alone in mid-traffic can tear a
       command beat.
     - serious
     - Both edges of each reset are synchronized with plain flops, so the
       internal reset changes only on its clock.
     - ``resets`` run, sign-off timing of the reset paths
     - ``resets`` passes, and sign-off timing of the reset paths passes in
       both modes (run ``lanes2``).
   * - S3
     - The read window does not limit the arrival rate, so at short strides
       draws exceed 16 cycles. At a stride of 8 dwords the window of the
       round trip plus four is too small for full rate.
     - serious
     - A rate limiter charges each burst the filter work that it brings. The
       window covers the round trip, the longest burst and the pipeline up
       to the filter.
     - ``stride20`` run with a 100-cycle latency, ``backpressure`` run,
       workload run
     - As for R1. ``backpressure`` passes.
   * - S4
     - The valid vectors are cleared on the edge after the last older
       group's write, so the first group after an invalidate still reads the
       old valid bits.
     - serious
     - The clear is made on the edge of the last older group's write and
       overrides the bits that the write would set.
     - ``state_filter`` unit test ``invalidate between groups``,
       ``invalidate`` run
     - Both pass.
   * - S5
     - State writes with no surviving draw after them stay in the packer
       until later traffic arrives.
     - serious
     - An end-of-descriptor flag closes the open run and sends the open beat.
     - ``registers`` run
     - ``registers`` passes.
   * - S6
     - A write to ``ADDRESS_HIGH`` can redirect descriptors that are already
       queued, and an early ``reg_ack`` lets the next descriptor start with
       the old value.
     - serious
     - Address bits 39:32 are stored with each descriptor at acceptance, and
       the write is acknowledged only after the core holds the new value.
     - ``registers`` run
     - ``registers`` passes.
