R35: release 1.7, the release bars at both grades
=================================================

The sign-off command ran with ``--release`` on R34's layouts at commit
``f5a471a``, in R34's clean clone, on the four configurations of the two
grades, as ``make release`` does. Each run wrote to a folder of its own under
``build/signoff_release/``, so that none emptied the sign-off folders that
R34's locked runs and own checks read, and the runs compared their figures
with those that R34 had recorded in the clone's ``runs/signoff.csv``. The
lane's runs followed its R34 runs from 04:11 to 05:17, and the top's ran
from 04:59 to 06:10, each with ``-j 7``, beside R34's own checks.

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

Both grades pass the release bars at both levels, on R34's layouts, and the
record check finds every figure within its bound of R34's. With the extra
benches left out, as a release counts, both grades give the lane 86.7% of all
mutants and 85.0% of the control mutants, lines 96.8% and branches 95.0%, and
the top 96.7% and 95.0%, lines 98.4% and branches 97.9%. The survivors are R33's: at the lane mutants 6, 14, 23 and 25 of
all and 98 to 100 of the control draw, and at the top mutant 26 (the FIFO read
gate's enable held high, which ``make formal`` proves to change nothing at the
ports) and control mutant 95 (the lane's ``best_swap`` condition).

R34's record gives the rebuild of both DEFs in a second clean clone of
``f5a471a``.

The locked-state configurations were not run with the release bars. Release
1.3's locked goal is open (``signoff/pending``), and the locked figures are
R34's.
