R11: release 1.0, the release bars on both levels
=================================================

Release 1.0 is the layout of R10, from commit ``2cbba81``. After ``make
signoff`` (R10) had built both levels from a clean clone with an empty build
folder, the sign-off command ran with ``--release`` on the lane and then on
the top, where nothing may be open and extra benches do not count:

.. code-block:: text

   signoff run signoff/visor_lane.toml --release -j 6 --out build/signoff/release_lane
   signoff run signoff/visor_fsi.toml --release -j 6 -D lane_run=build/signoff/release_lane \
     --out build/signoff/release_top

Both ran in a second clone of the same commit beside the project's usual
place, so that the lock check compared the limits files with their locked
copies, on the build folder of R10 (a link) and with the ``runs/signoff.csv``
that R10 wrote. The top's run drew each lane's power from the lane's release
run. The two runs took 40 minutes together with 6 cores each, beside the own
checks of R10.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
       pass visor_lane : build/signoff/release_lane/report.json says PASS
   PASS  record       23 of 23 items passed
   SIGNOFF PASS visor_fsi: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Under the release bars only the design's own bench counts, so the coverage and
mutant figures are those of the top's testbench:

=========================  ===================  ===================  ==========
figure                     lane                 top                  bar
=========================  ===================  ===================  ==========
lines                      96.7%                98.4%                90%
branches                   94.8%                97.7%                90%
mutants                    90% (27 of 30)       96.7% (29 of 30)     85%
control mutants            85% (17 of 20)       90% (18 of 20)       70%
=========================  ===================  ===================  ==========

Without the lane's own bench, three of the lane's mutants survive: the buffered
check report's send condition at 0 and bit 2 of the schedule's
``entry_last[candidate]`` inverted, which the lane's bench catches, and slot
6's ``last_slot`` load value, which ``make formal`` proves to change nothing at
the ports. The lines that the top's bench leaves in ``visor_lane_report`` are
those of the buffered check report, which only a held link reaches.

Own checks
----------

The own checks are those of R10: 12 of 14 pass, and the top's utilization at
placement (53.3%) and the views check (input setup up to 114.8 ps more
optimistic in the top's views at SS in mode A) fail. Both are listed in the
README.

Not run
-------

The ``-case`` targets and ``make test`` were not run in the clone; CI runs the
test command on the release commit.
