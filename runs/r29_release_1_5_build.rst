R29: release 1.5 built in a clean clone and judged at 1,000 MHz
================================================================

Release 1.5's flow built both levels in a clean clone of commit ``e9e3060``
(the flow of ``d1fcaaf``, whose later change touches only the placed-lane
check), with an empty build folder, by
``make final-lane lane-views final-top PNR_THREADS=8 SYNTH_THREADS=8``. The
whole sign-off runs of both levels followed by hand in that clone, each
``signoff run CONFIG -j 8``: the lane and the top at 1,000 MHz, then the top and
the lane at 1,100 MHz.
This is not the release run: that is one uninterrupted ``make signoff`` on a
clean clone at the release commit, followed by ``make release``, and neither
has been made.

The lane's routed DEF is ``bd6ae264e534f64a6d130eac566770a2`` and the top's
``40244e6b454f35167c15150e4cce1229``.

Layout
------

==================================  =================  ===================
figure                              lane               top
==================================  =================  ===================
spare clusters                      2                  20
spare flops, gates, tie cells       6, 32, 4           40, 240, 40
utilization at placement            57.5% (57.4%       52.5% (51.8%
                                    without spares)    without spares)
spare cell area                     5.4 um2            45.2 um2
control cells within 30 um          766 of 766,        11,653 of 11,653,
                                    worst 24.85 um     worst 26.06 um
hold cells                          872                1,919 (R25: 5,411)
repair buffers (``rebuffer*``)      -                  7,633 (R25: 6,913)
final ECO                           sized one net's    nothing to repair
                                    driver, 2 nets     (setup +22.3 ps,
                                    routed again       hold +14.0 ps)
==================================  =================  ===================

Sign-off at 1,000 MHz
---------------------

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   PASS  equiv        5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS visor_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The lane's setup is +95.4 ps and its hold +12.2 ps, and it takes 16.05 mW in
the search state (R25: +78.0 ps, +11.4 ps, 15.94 mW).

.. code-block:: text

   signoff 1.6d: visor_fsi (block, asap7)
   PASS  lvs          7 of 7 items passed
   PASS  crossings    15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       21 of 23 items passed
           fail cell_area_um2: 3592.4, recorded as 3950.9 (within 79)
           fail wire_length_um: 4.6021e+05, recorded as 4.7531e+05 (within 9.51e+03)
   SIGNOFF FAIL visor_fsi (not signed off): 29 passed; failed: record

Every check of the design passes at the top. The record check compares the
run's figures with R25's in ``runs/signoff.csv``, and the top's cell area and
wire length moved with the hold cells that the trim takes out; the release
run records them anew with ``--record``. The top's setup is +129.2 ps and its
hold +14.0 ps, and the block takes 158.2 mW in the search state (R25:
+128.8 ps, +15.3 ps, 158.27 mW), under the goal of 1% over R25. The mutant
run's score is 96.7% (90.0% on control), as in R26.

Sign-off at 1,100 MHz
---------------------

The lane's whole run at 1,100 MHz ends SIGNOFF PASS (28 passed), with setup
+17.0 ps (R25: +26.5 ps), hold +12.2 ps and 17.64 mW in the search state
(R25: 17.51 mW).

The top's whole run at 1,100 MHz (``signoff/visor_fsi_1100.toml``) ran before
the lane's at that grade, against the order of ``make signoff``, so its power,
drop and levels checks stopped for want of the lane's report. Every other
check of the design passed: setup +38.2 ps (R25: +37.8 ps) and hold +14.0 ps,
with electrical, equivalence, crossings, gate-level simulation, drc, lvs and
mutants. Its record check failed as at 1,000 MHz.

Own checks run
--------------

In the clone: ``make check-spares`` and ``make check-spares-case`` (both levels
pass, and every edited copy fails with its cause), ``make check-cells``,
``make check-floorplan-visor_lane`` and ``-visor_fsi``, and
``make scan-shift-top`` (all 20 chains return their patterns). Flat timing at
1,000 MHz (``make flat-timing-grades``, its 1,000 MHz part, with the script of
``7f6be26``, which takes the spare flops' tied clock pins apart) passed every
session:

=======  =====================  ==============  ===========================
mode     setup at SS            hold at FF      insertion and skew at SS
=======  =====================  ==============  ===========================
func_a   +108.0 ps              +12.6 ps        LCLKA 413.6 / 87.1 ps,
                                                FCLK 292.5 / 50.5 ps
func_b   +205.4 ps              +12.6 ps        LCLKB 416.4 / 82.5 ps
shift    +240.7 ps              +12.6 ps        -
=======  =====================  ==============  ===========================

At 1,100 MHz the func_a and func_b sessions passed too: setup +17.0 ps and
+114.4 ps at SS, hold +12.6 ps at FF. The shift sessions at 1,100 MHz and the
clock report had not ended when the session stopped. The first flat run, with
the script before that change, stopped on the 64 spare flops as unclocked
registers. Continuous
integration passed 16 of 16 steps at ``d1fcaaf`` in 18.9 minutes.

Not run
-------

The top's power and drop at 1,100 MHz, the locked-state runs, flat timing in
shift at 1,100 MHz, the clock report, the views check, the mode switch and its sweep, and the power
breakdown were not run on this build, so the spares' leakage has not been
reported apart yet.
