R33: release 1.6, the release bars at both grades
=================================================

The sign-off command ran with ``--release`` on R32's layouts at commit
``9f0a279``, in R32's clean clone, on the four configurations of the two
grades, as ``make release`` does. Each run wrote to a folder of its own under
``build/signoff_release/``, so that none emptied the sign-off folders that
R32's locked runs and own checks read, and the runs compared their figures
with those that R32 had recorded in the clone's ``runs/signoff.csv``. The
lane's runs ran beside the top's, each with ``-j 7``, from 22:20 to 23:40, beside R32's own checks.

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   signoff 1.6d: visor_fsi (block, asap7)
   SIGNOFF PASS visor_fsi: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

   signoff 1.6d: visor_lane_1100 (block, asap7)
   SIGNOFF PASS visor_lane_1100: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

   signoff 1.6d: visor_fsi_1100 (block, asap7)
   SIGNOFF PASS visor_fsi_1100: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

In each of the four runs ``PASS  record  23 of 23 items passed``.

Both grades pass the release bars at both levels, on R32's layouts, and the
record check finds every figure within its bound of R32's. With the extra
benches left out, as a release counts, both grades give the lane 86.7% of all
mutants and 85.0% of the control mutants, lines 96.8% and branches 95.0%, and
the top 96.7% and 95.0%, lines 98.4% and branches 97.9%. The survivors are
R31's: at the lane mutants 6, 14, 23 and 25 of all and 98 to 100 of the
control draw, and at the top mutant 26 (the FIFO read gate's enable held high,
which ``make formal`` proves to change nothing at the ports) and control
mutant 95 (the lane's ``best_swap`` condition).

A second clean clone of ``9f0a279`` with an empty build folder rebuilt both
levels with ``make PNR_THREADS=8 SYNTH_THREADS=8`` to their routed DEFs. They
are ``bd6ae264e534f64a6d130eac566770a2`` (lane) and
``f78ade8cc936c6832f34f951dc1427f9`` (top), the same as R32's, so the release
rebuilds from its commit.

The locked-state configurations were not run with the release bars. Release
1.3's locked goal is open (``signoff/pending``), and the locked figures are
R32's.
