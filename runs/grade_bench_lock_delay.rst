Lock delay of the 1,100 MHz grade's bench
=========================================

The testbench's scoreboard checks that ``fec_lock`` rises soon enough after
the confirming training word. The bound is ``lock_delay_ns()`` in the
testbench classes:

.. code-block:: text

   // FCLK edges are counted as 1 ns, and the FEC side samples at the falling edge.
   return (DECISION_CYCLES + LOCK_LINE_EDGES) * line_period_ns + LOCK_FCLK_EDGES + 1.0;

The line part follows the line clock of the run, but the FCLK part is a fixed
5 ns: four FCLK edges and the falling-edge sample at 1 ns each. The grade's
bench scaled the clock constants of the top-level bench and compiled the
locked classes unchanged, so at the grade's FCLK of 908 ps it still allowed
5 ns. Against the locked bench at 1,000 MHz that is 10% more FCLK time. The
scoreboard's ``audit`` uses the same bound for a lock that is held too long.

Fix
---

``scripts/grade_bench.py`` now also writes the grade's classes,
``tests/grade_1100/visor_tb_pkg.sv``. They are the locked classes with the
FCLK part as ``(LOCK_FCLK_EDGES + 1.0) * 0.909``, which is the 1 ns scaled by
909/1000 and rounded to the picosecond, as the clock constants are. The
grade's design files (``designs/visor_fsi_1100.json`` and
``designs/visor_lane_1100.json``) and the top's 1,100 MHz configurations
name them. The configurations give them to the overlap runs of the extra
bench through ``bench_package`` in ``[vars]``, which the 1,000 MHz
configurations set to the locked classes. The lane's own extra benches keep
the locked classes, because they call neither ``lock_rose`` nor ``audit``.

====================  ============  ===================  ==================
mode (line period)    before        after                locked bench at
                                                         1,000 MHz
====================  ============  ===================  ==================
A (0.909 ns)          44.996 ns     44.541 ns            49.000 ns
B (1.212 ns)          58.328 ns     57.873 ns            63.696 ns
====================  ============  ===================  ==================

In mode A the grade's bound is now exactly 909/1000 of the locked one.

The generator's check (``python3 scripts/grade_bench.py --check``) compares
every committed file with what the script writes, and fails by name when the
committed classes keep 1 ns an edge, when a grade design file compiles the
locked classes, or when a grade configuration gives them to its extra bench.
``make grade-bench-case`` edits a copy of the inputs for each of six cases,
and each case failed with its message (commit ``3cef2cc``):

.. code-block:: text

   grade_bench: FAIL 'localparam real FCLK_HALF = 0.499;' found 0 times in the locked bench, not once
   grade_bench: FAIL the lock delay 'return (DECISION_CYCLES + LOCK_LINE_EDGES) * line_period_ns + LOCK_FCLK_EDGES + 1.0;' found 0 times in the locked classes, not once
   grade_bench: FAIL tests/grade_1100/visor_fsi_tb.sv differs from what tb/visor_fsi_tb.sv gives
   grade_bench: FAIL tests/grade_1100/visor_tb_pkg.sv counts FCLK edges as 1 ns in the lock delay, not 0.909 ns
   grade_bench: FAIL designs/visor_fsi_1100.json compiles tb/visor_tb_pkg.sv, whose lock delay counts FCLK edges as 1 ns
   grade_bench: FAIL signoff/visor_fsi_1100-locked.toml gives its extra benches tb/visor_tb_pkg.sv, not tests/grade_1100/visor_tb_pkg.sv
   grade-bench-case: all six cases fail

The fourth case is release 1.4's state, the locked classes in the grade's
place. The case target itself was seen to fail once on an edit that the
check passes, and once on a case that fails with another message.

Runs on the RTL
---------------

``make bench-grade`` ran at commit ``3cef2cc``. After the six cases and
``--check``, it ran the sign-off command on the grade's bench in 140 s:

.. code-block:: text

   signoff run signoff/visor_fsi_1100.toml --only lock,design,bench --out build/signoff/visor_fsi_1100.bench -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 136 s
   SIGNOFF PARTIAL visor_fsi_1100 (not signed off): 3 passed; not run: coverage, mutants, ...

All twelve runs of the bench ended ``BENCH PASS`` with the grade's classes in
the build. The same checks of ``signoff/visor_lane_1100.toml`` (17 of 17
bench items, 158 s) and the coverage check of
``signoff/visor_fsi_1100.toml`` (3 of 3 items, 98.4% of lines and 97.8% of
branches, 290 s), which also runs the extra bench's three overlap runs on the
grade's classes, passed on the same sources. The coverage check of
``signoff/visor_fsi.toml`` passed too (3 of 3 items, 300 s), with its extra
bench built from the locked classes through ``bench_package``.

To see how near the design comes to the bound, a copy of the grade's classes
that prints the delay at each lock (not committed) ran in the simulator of
``make sim`` through ``scripts/run_bench.sh``:

==========  ======  ===============  ======================================
grade       locks   longest delay    least margin
==========  ======  ===============  ======================================
1,100 MHz   189     16.454 ns        28.714 ns (15.827 of 44.541 ns)
1,000 MHz   188     17.976 ns        31.727 ns (17.273 of 49.000 ns)
==========  ======  ===============  ======================================

The line part of the bound (44 line cycles) is a worst case that no run
reaches, so the bound stays loose in both grades. Only its FCLK part was the
fault.

Not checked, and one miss
-------------------------

- The gate-level runs, power and mutants of the grade were not run on the new
  classes. The next whole sign-off run of each level at 1,100 MHz runs them.
- In the simulator of ``make sim``, run ``+test=resets,check_clear,fifo_resets``
  of the grade's bench fails, with the old classes as with the new:
  ``after the line and FCLK reset in the first synchronizer stage cycle: lanes
  0001 not locked after 3084 cycles`` at 40,735.7 ns, and then its frame is
  not delivered. Lane 0 locks at 43,140.2 ns. The other eleven runs pass,
  all twelve pass there at 1,000 MHz, and sign-off's Verilator build passes
  this run (R25 at 1,000 MHz, the run above at 1,100 MHz). The cause was not examined. Sign-off does not run
  that simulator, and no make target runs the grade's bench in it.
- The scoreboard's frame-span check allows ``FRAME_WORDS * line_period_ns +
  8.0`` ns and is not scaled either. Whether its 8 ns stands for FCLK edges was
  not examined, so it is left as locked.
