R14: release 1.1, the release bars on both levels
=================================================

Release 1.1 is the layout of R13, from commit ``0cc4fbc``. After ``make
signoff`` (R13) had built both levels from a clean clone with an empty build
folder, ``make release SIGNOFF_CORES=8`` ran the sign-off command with
``--release`` on the lane and then on the top, in the same clone and build
folder, where nothing may be open and extra benches do not count:

.. code-block:: text

   signoff run signoff/visor_lane.toml --release -j 8
   signoff run signoff/visor_fsi.toml --release -j 8

The clone stood beside the locked limits, so the lock check compared them, and
the record check compared every figure with the ``runs/signoff.csv`` that R13
wrote. The top's run drew each lane's power from the lane's release run. The
two runs took 45 minutes.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 1362 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_fsi: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Under the release bars only the design's own bench counts, so the coverage and
mutant figures are those of the top's testbench:

=========================  ===================  ===================  ==========
figure                     lane                 top                  bar
=========================  ===================  ===================  ==========
lines                      96.7%                98.4%                90%
branches                   94.8%                97.7%                90%
mutants                    90% (27 of 30)       100% (30 of 30)      85%
control mutants            85% (17 of 20)       90% (18 of 20)       70%
=========================  ===================  ===================  ==========

At the top, the two control mutants that survive are the lane's
``best_swap`` condition and a lag slot's ``window[4]`` inverted, each proved
by ``make formal`` to change nothing at the block's ports.

Without the lane's own bench, three of the lane's 30 mutants survive: the
buffered check report's send condition at 0 and slot 6's ``last_slot`` load
value, which ``make formal`` proves to change nothing at the ports, and bit 2
of the schedule's ``entry_last[candidate]`` inverted, which the lane's bench
catches. Three of its 20 control mutants survive as well (the report's
``store_search`` condition held at 1, ``send_search_new`` inverted and
``best_swap`` held at 1), and the lane's bench catches all three in R13. The
lines that the top's bench leaves in ``visor_lane_report`` are those of the
buffered check report, which only a held link reaches.

Own checks
----------

The own checks are those of R13: all 15 pass, and ``signoff/pending`` is
empty, so release 1.1 is signed off.

Not run
-------

The ``-case`` targets and ``make test`` were not run in the clone. CI runs the
test command on the release's documents commit, whose run time is in the
README.
