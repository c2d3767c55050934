R24: release 1.4, the release bars at both grades
=================================================

``make release SIGNOFF_CORES=8`` ran in the clone and build folder of R23,
brought to commit ``1bafe42``, with an empty HOME. That commit adds to R23's
the RTL assertions that wait for their resets (only assertion code, with both
levels' synthesized netlists byte for byte the same), the proof
``read_request``, the release target that runs every release run and gives
each verdict, and documents. It runs the sign-off command with ``--release``
on the four configurations of the two grades: nothing may be open, and extra
benches do not count for coverage and mutants. It took 71 minutes, with a
CI run and own checks beside it.

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   PASS  coverage     3 of 3 items passed, 795 s
   PASS  bench        17 of 17 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   signoff 1.6d: visor_fsi (block, asap7)
   PASS  bench        18 of 18 items passed, 301 s
   PASS  power        6 of 6 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_fsi: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

   signoff 1.6d: visor_lane_1100 (block, asap7)
   FAIL  power        4 of 5 items passed, 690 s
           fail period/lclka: the workload test=workload runs lclka at 1 ns, and
           the mode func_a signs it off at 0.909 ns [open: ...]
   SIGNOFF FAIL visor_lane_1100 (not signed off): 26 passed; failed: power, ir

   signoff 1.6d: visor_fsi_1100 (block, asap7)
   FAIL  power        5 of 6 items passed, 786 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail visor_lane: build/signoff/visor_lane_1100/report.json says FAIL [open: ...]
   SIGNOFF FAIL visor_fsi_1100 (not signed off): 27 passed; failed: power, ir,
   levels

The 1,000 MHz grade passes the release bars at both levels. The 1,100 MHz
grade fails them on the rows that ``signoff/pending`` lists, since a release
allows nothing open: power and drop at both levels, and the top's levels
check, which reads the lane's run.

With the lane's own testbench left out, as a release counts, the lane's
mutant score is 86.7% of all mutants and 85.0% of the control mutants
(R21: 90.0% and 85.0%), lines 96.8% and branches 95.0%. The new survivor is
mutant 14, the lane's mux reset synchronizer ``u_clock_mux.u_rst_a.stage``
never reset. It is not among R21's survivors. Since R21 the RTL's assertions
have changed to wait for the reset that clears their registers, and whether
R21's draw held this mutant, or one of the old assertions caught it, was not
checked. No bench test catches it now, and it is listed as open. The other
six survivors are R21's.
At the top the figures are R23's: 96.7% and 90.0%, lines 98.4% and branches
97.8%.

The locked-state configuration was not run with the release bars. Its goal of
release 1.3 is open (``signoff/pending``), and its figures are R23's.
