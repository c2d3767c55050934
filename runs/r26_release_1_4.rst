R26: release 1.4, the release bars at both grades
=================================================

``make release SIGNOFF_CORES=8`` ran in the clone and build folder of R25,
brought to commit ``2031ec3``, which adds R25's recorded figures to
``runs/signoff.csv`` and changes no layout input. It runs the sign-off command
with ``--release`` on the four configurations of the two grades: nothing may
be open, the figures are compared with the record, and extra benches do not
count for coverage and mutants. It took 72 minutes, with a CI run beside it.

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   PASS  coverage     3 of 3 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   signoff 1.6d: visor_fsi (block, asap7)
   PASS  power        6 of 6 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 1174 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS visor_fsi: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

   signoff 1.6d: visor_lane_1100 (block, asap7)
   PASS  power        5 of 5 items passed, 852 s
   PASS  ir           2 of 2 items passed, 906 s
   SIGNOFF PASS visor_lane_1100: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

   signoff 1.6d: visor_fsi_1100 (block, asap7)
   PASS  power        6 of 6 items passed, 629 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS visor_fsi_1100: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both grades pass the release bars at both levels, on R25's layouts. The
figures equal R25's: setup +78.0 ps and +26.5 ps at the lane and +128.8 ps and
+37.8 ps at the top (func_a, SS, 1,000 and 1,100 MHz), hold +11.4 ps and
+12.8 ps, block power 158.27 mW and 173.76 mW in the search state.

With the extra benches left out, as a release counts, both grades give the
lane 86.7% of all mutants and 85.0% of the control mutants, lines 96.8% and
branches 95.0%, and the top 96.7% and 90.0%, lines 98.4% and branches 97.8%.
The lane's seven survivors are R24's, among them mutant 14
(``u_clock_mux.u_rst_a.stage`` never reset), which the line reset test
catches as an extra bench (R25). The top's three are R21's.

The locked-state configurations were not run with the release bars. Release
1.3's locked goal is open (``signoff/pending``), and the locked figures are
R25's.
