Testbench at commit 656964d: read pacing and register reset
===========================================================

Three defects were shown at the ports on the RTL of commit 67a9f56. Draws
took more than 16 cycles with ``cmd_ready`` high and a fixed round trip,
descriptors of 32 draws at a stride of 20 bytes gave fewer than 0.95 draws a
cycle, and writes after a register reset waited for the command port behind
an abandoned invalidate. The RTL changes of commits f49e00b, a7cff9c and
656964d repair them. The bench got a check for each, chained into the
existing runs because sign-off takes twelve runs at most.

Causes
------

The rate limiter released L units every cycle, and a data burst issued only
while at most L units remained. Issue therefore ran exactly at the filter's
rate, so every filter cycle that no burst paid for delayed every later draw
of the stream. Such cycles were the invalidate marker, which took a group
slot ahead of waiting work, and the end group of a descriptor without
entries or draws. The first delta group of a section also passes through the
aligner's hold register, which the delta charge of 2L did not cover.

Count and header reads went ahead of a due argument burst and took a beat of
the fabric limiter each. The burst went one or two cycles late, the limiter
floored its charge at zero, and the lost cycles became a gap at the filter a
round trip later, two cycles for every 32-draw descriptor.

In the register block, the core started a command only while no invalidate
was requested. After a register reset the abandoned invalidate stayed
requested until the filter took it, so neither the reset values nor a later
write reached the core while ``cmd_ready`` was low.

Fixes
-----

- The marker goes only into a cycle with no delta, draw or end work, and the
  sequencer charges L when it is requested, and every 64 cycles while it
  waits, which opens such a cycle a round trip later.
- A descriptor without entries or draws is charged L on the burst that still
  waits to issue when the walk reaches it, so that the cycle falls in stream
  order. Charged at once, in commit f49e00b, the cycle was spent before that
  burst, and random streams of small descriptors still reached 17 and 18
  cycles.
- The last delta burst of a descriptor is charged 3L.
- Below a stride of 8 dwords a count or header read waits while the next
  argument burst would be due before the fabric has returned the beats ahead
  of it, and takes an idle beat instead. A burst whose first beat ends no
  record may issue one cycle early.
- A pending invalidate whose transfer was dropped blocks only a new
  invalidate, and only the transfer that owns the pending invalidate is
  acknowledged by its take. The configuration goes to the core after a reset
  ahead of an invalidate, snapshot or error clear.

Results
-------

``bash tb/run_bench.sh`` at L = 2 gave the figures below. The old RTL is that
of commit 67a9f56 with the same testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 12

   * - Check (run)
     - 67a9f56
     - 656964d
     - Limit
   * - Worst latency, 2,000 draws with 0 to 6 invalidates (``invalidate``)
     - 20 cycles
     - 14 cycles
     - 16
   * - Worst latency, six descriptors that end without a charge (``random``)
     - 17 cycles
     - 15 cycles
     - 16
   * - Worst latency, random streams of small descriptors (``random``)
     - 17 cycles (invalidate stream of seed 3)
     - 16 cycles
     - 16
   * - Worst draws a kilocycle, 32 draws, offsets and round trips 48 to 52
       (``short``)
     - 914
     - 969
     - 950
   * - Draws a kilocycle, 19 draws at 64 cycles and 29 at 100
       (``short_table``)
     - 874
     - 911
     - 990
   * - ``clk_reg`` cycles to acknowledge CONTROL, SNAPSHOT and ERROR_CLEAR
       after the register reset (``resets``)
     - 209
     - 5
     - 20
   * - Descriptor offered after the register reset (``resets``)
     - accepted
     - refused
     - refused
   * - ``clk_reg`` cycles from the release of ``rst_reg_n`` to ``ENABLE`` = 0
       in the core, with an invalidate, snapshot or error clear written at
       the release and ``cmd_ready`` low (``resets``)
     - over 230 (invalidate); 12, after the snapshot or error clear was
       acknowledged
     - 6, before the write is acknowledged
     - 12

The other runs give the figures of commit c252d8a: ``workload`` 1,000 draws
a kilocycle and 15 cycles, ``stride20`` 860 with about 15% culled (a listed
miss), ``delta_rates`` 2,000 writes a kilocycle for each pattern. Every log
passes the trace checker (``model/check_trace.py --lanes 2``).

Short descriptors at the derived sizes
--------------------------------------

The ``short_table`` run stays a listed miss. A descriptor's count is read
when it enters the eight-entry queue, and the seven descriptors ahead of it
must cover both reads. A trace at 19 draws and 64 cycles gave 142 cycles from
the acceptance of a descriptor to the aligner's start on it, against 133 for
the seven ahead: 4 cycles to the count read, 67 for the read, 2 to the header
result, 2 to the first argument read and 67 for that read. One draw a cycle
needs 7 D >= 2 T + 14, and the bench measures it from 21 draws at 64 cycles
and from 32 draws at 100 (31 give 996 draws a kilocycle).

Preview of coverage and mutants
-------------------------------

Coverage and mutants are judged only when every run passes. ``signoff run
signoff/conduit_icg.toml --only design,bench,coverage,mutants -j 4`` in a
separate working tree of commit 401b680, whose uncommitted ``design.json``
left out ``stride20`` and ``short_table``, gave 100% of lines and 99.65% of
branches, and caught 29 of 30 mutants (one of them by a hung run) and 20 of
20 in control logic. The one survivor is survivor 0 of `bench_checks.rst`,
which changes no output. These figures are a preview, not a sign-off result.

What is weak or unchecked
-------------------------

- The random streams are weak detectors. Run alone, about 2 seeds in 40 of
  each mix gave 17 cycles or more on the old RTL. In the chained ``random``
  run only the invalidate stream of seed 3 fails there, so the directed cases
  of ``invalidate`` and ``random`` carry the check.
- The latency is keyed by record block, so a later read of the same block
  would shorten the measured figure. The streams place their buffers in
  separate blocks.
- The figure of 12 ``clk_reg`` cycles for the reset values (*Conduit-ICG
  interface*, Resets) is a bound read from the RTL. The bench measures 6
  cycles with a write at the release and checks ``desc_ready`` low from 12
  cycles on, and in the case of an abandoned invalidate from 20 cycles on.
  On the old RTL the snapshot and error clear cases also gave 12, so only
  their ordering check (no acknowledge before ``ENABLE`` = 0 has reached the
  core) fails there.
- Only L = 2 was run.
