R31: release 1.5, the release bars at both grades
=================================================

``make release SIGNOFF_CORES=6`` ran on R30's layouts at commit ``53a2225``,
in a second clone of that commit whose build folder held copies of R30's
``build/visor_lane`` and ``build/visor_fsi`` folders and whose
``runs/signoff.csv`` held the figures that R30 had recorded. It ran beside
R30's locked runs and own checks, which read R30's sign-off folders, so that
neither run emptied a folder that the other read. It runs the sign-off command
with ``--release`` on the four configurations of the two grades: nothing may
be open, the figures are compared with the record, and extra benches do not
count for coverage and mutants. It took 2 hours 2 minutes.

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

Both grades pass the release bars at both levels, on R30's layouts, and the
record check finds every figure within its bound of R30's. With the extra
benches left out, as a release counts, both grades give the lane 86.7% of all
mutants and 85.0% of the control mutants, lines 96.8% and branches 95.0%, and
the top 96.7% and 95.0%, lines 98.4% and branches 97.8%. The lane's four
survivors of all mutants are the two of R30's draw, mutant 14
(``u_clock_mux.u_rst_a.stage`` never reset), which the line reset test
catches as an extra bench, and bit 2 of the schedule's ``entry_last``
inverted, which the lane testbench catches as an extra bench. Its three control
survivors are two conditions of the report buffer and ``best_swap`` held at 1.
The top's are R30's two.

The locked-state configurations were not run with the release bars. Release
1.3's locked goal is open (``signoff/pending``), and the locked figures are
R30's.
