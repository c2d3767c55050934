R21: release 1.3, the release bars on both levels
=================================================

``make release SIGNOFF_CORES=8`` ran in the clone and build folder of R20
(commit ``9308f08``), right after its ``make signoff``, with an empty HOME. It
runs the sign-off command with ``--release`` on ``signoff/visor_lane.toml`` and
``signoff/visor_fsi.toml``: nothing may be open, and extra benches do not count
for coverage and mutants. It took 41 minutes, with a CI run beside it.

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   PASS  bench        17 of 17 items passed, 817 s
   PASS  coverage     3 of 3 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1108 s
           survivor 6 (all): rtl/visor_lane_report.sv:86 ... send_check_held stuck at 0
           survivor 23 (all): rtl/visor_lane_schedule.sv:179: bit 2 of 'entry_last[candidate]' inverted
           survivor 25 (all): rtl/visor_lag_slot.sv:53 ... last_slot
           survivor 98, 99, 100 (control): the report link's store and send conditions, best_swap
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   signoff 1.6d: visor_fsi (block, asap7)
   PASS  slack        72 of 72 items passed
   PASS  bench        18 of 18 items passed, 737 s
   PASS  coverage     3 of 3 items passed, 819 s
   PASS  power        6 of 6 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  mutants      2 of 2 items passed, 1355 s
           survivor 26 (all): rtl/visor_regfile_64x64.sv:30 ... u_read_gate.en stuck at 1 at pin ren_in
           survivor 96, 110 (control): best_swap's condition, a lag slot's window[4]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS visor_fsi: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

With the lane's own testbench left out, as a release counts, the lane keeps
its bars at 90.0% of all mutants and 85.0% of the control mutants (R20 gave
the same), with six survivors. Survivors 23 and 98 to 100 are caught by the
lane's testbench, which a release does not count (R20). At the top the
figures are R20's: 96.7% and 90.0%, lines 98.4% and branches 97.7%.

The configurations of the locked state were not run with the release bars.
The locked goal is open (``signoff/pending``, R20), and the other figures of
those runs are R20's.
