Testbench at commit ebc6eea: invalidate wait
============================================

On the RTL of commit 656964d a ``SHADOW_INVALIDATE`` write could wait far
longer than one read round trip with ``cmd_ready`` high. The RTL change of
commit ebc6eea repairs it, and the ``invalidate`` run got a test of the wait,
``test_invalidate_wait``, chained after its other parts.

Cause
-----

The aligner took the invalidate marker only in a cycle with no delta, draw
or end work, and the sequencer charged L on the rate limiter at the request
and again every 64 cycles, to open such a cycle a round trip later. The
charge opens a free cycle only when issue runs exactly at the filter's pace.
In a state-delta section the filter takes fewer than L units in some cycles,
and writes that meet in a bank go one a cycle, so a backlog up to the window
builds ahead of the filter and absorbs every charge until the section ends.
After backpressure the window's backlog stays ahead of the filter for the
rest of the stream, and each charge removed one cycle of it.

Fix
---

- The sequencer charges the marker's cycle once, at the request, as L on the
  rate limiter and 1 on the drain limiter. While the charged marker waits,
  the drain count may be one cycle above the outstanding units.
- R + 24 cycles after the request the sequencer raises ``invalidate_due``,
  and the aligner then puts the marker ahead of the waiting work. Every burst
  issued before the request has reached the aligner by then unless a backlog
  holds it, so the marker delays only work issued after its charge or work
  that is already held back.
- The repeat charge every 64 cycles is removed.

Results
-------

``bash tb/run_bench.sh`` at L = 2, with the testbench of commit 477da0f. The
old RTL is that of commit 656964d with the same testbench. Waits are in
``clk_reg`` cycles, and the bound is 6 + (T + 32) / 8, rounded up, for a
round trip T in core cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
     - 656964d
     - ebc6eea
   * - Section of 3,000 consecutive registers, round trip 20
     - 13
     - 165
     - 11
   * - Section of 1,500 writes in one shadow bank, round trip 20
     - 13
     - 162
     - 11
   * - Section of consecutive registers, round trip 100
     - 23
     - 185
     - 21
   * - Section in one shadow bank, round trip 100
     - 23
     - 182
     - 21
   * - 1,000 cycles of backpressure, stride 5 and 8 dwords, round trip 20
     - 13
     - 148
     - 11
   * - Invalidates back to back under 16 descriptors of 64 entries, round
       trips 9 to 28
     - 12 to 14
     - up to 47, 22 of 57 writes over
     - 5 to 12
   * - Worst draw latency in those streams (cycles)
     - 16
     - 16
     - 16
   * - Run ``invalidate``
     -
     - FAIL, 28 errors
     - PASS

On the old RTL every error of the run is a wait over its bound. The
scoreboard, the trace and the latency checks pass on both. The other runs of
the bench give the figures of `bench_656964d.rst` on the new RTL:
``workload`` 1,000 draws a kilocycle and 15 cycles, ``stride20`` 860 (miss),
``short`` 988 and 969, ``short_table`` 911 (miss), ``random`` 15 and 16
cycles, ``resets`` 5 and 6 cycles. The ``invalidate`` run takes about 5 s in
place of 2 s. ``python3 model/check_trace.py`` passes on its log (15
segments, 23,260 beats). The 30 scenarios of the west unit bench pass at
L = 2, 3 and 4.

A display added to the aligner for one run, and not kept, counted 35 markers
put ahead of waiting work in the ``invalidate`` run, 29 of them in the
streams whose latency is judged.

Not covered
-----------

- The margins are small: 2 ``clk_reg`` cycles in the sections and after
  backpressure, 1 in the streams. One more cycle in the register crossing
  would fail the new RTL.
- In the sections and after backpressure every write has a new value, so
  the stream is the same wherever the invalidate falls, and its position is
  not checked there. The streams of 64-entry descriptors show it.
- The failure of the streams on the old RTL depends on runs of descriptors
  without draws, which the shuffle gives. At a round trip of 25 only 2 of 11
  writes fail.
- The committed bench builds the design at its default of L = 2 only. A
  copy of the RTL with the default set to 4, not kept, ran the twelve runs
  at L = 4. The same ten pass, ``stride20`` and ``short_table`` miss with
  860 and 911 draws a kilocycle, ``delta_rates`` gives 4,000 writes a
  kilocycle, and the invalidate waits are those at L = 2 (11 at a round
  trip of 20, 21 at 100) with draws at 16 cycles at worst in the streams.
  The trace check of the ``invalidate`` log passes at L = 4.
