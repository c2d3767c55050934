R16: release 1.2, the release bars on the lane and the ECO's top
================================================================

Release 1.2 is the ECO's layout of R15, from commit ``d7e288a``. After ``make
signoff`` (R15) had built release 1.1 and the ECO from a clean clone with an
empty build folder, ``make release-eco SIGNOFF_CORES=8`` ran the sign-off
command with ``--release`` on the lane and then on the ECO's top, in the same
clone and build folder, where nothing may be open and extra benches do not
count:

.. code-block:: text

   signoff run signoff/visor_lane.toml --release -j 8
   signoff run signoff/visor_fsi-eco.toml --release -j 8

The clone stood beside the locked limits, so the lock check compared them, and
the record check compared every figure with the ``runs/signoff.csv`` that R15
wrote. The two runs took 42 minutes, beside the last ECO checks of R15.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_fsi-eco: 31 passed; not applicable: antenna, rebuilt,
   faults

Under the release bars only the design's own bench counts:

=========================  ===================  ===================  ==========
figure                     lane                 ECO's top            bar
=========================  ===================  ===================  ==========
lines                      96.7%                98.4%                90%
branches                   94.8%                97.7%                90%
mutants                    90% (27 of 30)       100% (30 of 30)      85%
control mutants            85% (17 of 20)       90% (18 of 20)       70%
=========================  ===================  ===================  ==========

The lane's figures and survivors are those of R14. The ECO's top is judged on
the patched bench and RTL, with the same coverage and mutant bars as the top
of release 1.1.

Own checks
----------

The own checks and ECO checks are those of R15: all 22 pass, and
``signoff/pending`` is empty, so release 1.2 is signed off.

Not run
-------

The ``-case`` targets of the own checks and ``make test`` were not run in the
clone. CI runs the test command on the documents commit of the release.
