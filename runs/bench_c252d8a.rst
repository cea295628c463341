Testbench at commit c252d8a
===========================

``signoff run signoff/conduit_icg.toml --only lock,design,bench,mutants`` at
commit c252d8a (FILTER_LANES = 2) gave::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   figures: bench_draws_per_kcycle=1000 bench_latency_cycles=15 bench_short_draws_per_kcycle=969

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - 1,000 draws a kilocycle, worst latency 15 cycles
   * - stride20
     - fail (listed)
     - 1,000 draws a kilocycle without culls, 860 with about 15% culled, worst latency 15
   * - words, invalidate, resets, errors, backpressure, registers
     - pass
     -
   * - short
     - pass
     - 969 draws a kilocycle (limit 950), worst latency 14
   * - delta_rates
     - pass
     - 2,000 writes a kilocycle for runs, registers 16 apart and scattered
   * - random, seeds 1 and 2
     - pass
     -

The short-descriptor run failed at 941 before this commit. The last argument
burst of each descriptor carried an extra filter cycle of charge for a
possible END group, which was counted twice when the last records were
culled, and it cost a cycle of read issue at every descriptor boundary.
Removing it gave 969.

The culled-draw rate of stride20 is the one miss. Reads are paced at one
record a cycle, culled ones included, because a cull is known only when its
record arrives. With 20% of records culled at random and a 100-cycle round
trip, about 125 records are in flight whose culls are unknown, and the number
of survivors among them varies by about 4.5 (one standard deviation). Zero
gaps need a queue of survivors that never runs empty, while the latency limit
leaves room for one or two waiting survivors. Experiments that let the pacing
run ahead on past culls (not committed) gave these figures:

.. list-table::
   :header-rows: 1

   * - Pacing
     - Culled rate
     - Worst latency
   * - As committed
     - 860
     - 15
   * - Balance may run 4 units ahead
     - 956
     - 30
   * - Same, with a return-buffer backlog gate
     - 830 to 913
     - 28 to 29

Because ``mutants``, ``coverage`` and ``gatesim`` need every run to pass, none
of them has judged the design yet. ``model/check_trace.py`` passed on the
logs of all 12 runs, so the bench's scoreboard, the Python model and the RTL
agree on every stream.
