R25: release 1.4 signed off at both grades from a clean clone
=============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8
SYNTH_THREADS=8`` ran on a clean clone of commit ``65f5e60`` with an empty
build folder. It built both levels and ran the lane's whole runs at both
grades, which passed. Commit ``6f277f5``, pulled into the clone before the
lane's 1,100 MHz run started, takes the 1,100 MHz grade's rows off
``signoff/pending``, since sign-off fails a pending row under which nothing
fails. The top's first layout then failed the own clock report on two clock
pins of channel 1's FIFO macro (below), so the run was stopped during the
top's 1,000 MHz run. Commit ``eced0ec`` adds the stage that routes such nets
again, and the steps of ``make signoff`` that follow the lane's runs ran by
hand in its order in the same clone: the top's last stages, ``visor_fsi``,
``visor_fsi_1100``, ``make signoff-locked`` and the own checks, beside the
locked runs. The top's 1,100 MHz run first failed coverage and mutants on the
extra bench's overlap seeds, which still named the locked bench, and ran
again at ``52e9cd4``. The top's 1,100 MHz locked run stopped
``make signoff-locked`` on the limits' goals, which an ``--only`` run cannot
measure, and ran again with power and drop alone at ``7a25edd``. From the
start of the build to the last locked run took 3 hours, with one trial run
and the stopped runs in it.

.. image:: images/r25_visor_fsi_final.png
   :width: 600

The lane's routed DEF (``3144a70bdc6d972c556b620c9a148fa9``) is R23's. The
top's DEF is ``f0ea6e9431f7fa7b1f4b60c8180d83f7``. Its placement is R23's, and
it differs from the clock tree on.

What changed from R23
---------------------

- The 1,100 MHz configurations run on a bench of the grade
  (``tests/grade_1100``, written by ``scripts/grade_bench.py`` from the locked
  bench): LCLKB's and FCLK's half periods and FCLK's start scaled by 909/1000.
  With it, sign-off takes the grade's power and drop on its own activity, and
  the 1,100 MHz locked runs are back (``4695b68``, ``65f5e60``).
- The clock-tree stage moves the driver of channel 3's low FIFO write clock to
  the rows south of the pair's channel (``4f3e7e8``).
- A stage after the fill, ``6_2_clock_pins``, routes again each macro clock
  net whose wire is longer than twice its driver's distance and 20 um more,
  without the tree's double-spacing rule (``eced0ec``).

The clock report of R23 failed on channel 3's low FIFO write clock (74.3 ps
at TT), whose wire went round the pair for 83.4 um. With its driver moved, that
net has 29.0 um, and the first layout of this run failed instead on channel 1's
low FIFO macro: 88.5 ps at ``rclk`` and 83.7 ps at ``wclk``, on 96.0 um and
94.1 um of wire for 28.8 um and 27.6 um from their drivers. M6 over each FIFO
pair is full with the FIFO's own nets, and a clock net there keeps the tree's
double-spacing rule. The new stage found those two nets and no other:

.. code-block:: text

   clock_pins: u_channel1.u_fifo.u_regfile_low.u_macro/wclk on clknet_leaf_15__06561_, 27.6 um from its driver, 94.1 um of wire, a detour
   clock_pins: u_channel1.u_fifo.u_regfile_low.u_macro/rclk on clknet_0__06564_, 28.8 um from its driver, 96.0 um of wire, a detour
   clock_pins: 2 detours
   clock_pins: u_channel1.u_fifo.u_regfile_low.u_macro/wclk routed again, 28.7 um of wire
   clock_pins: u_channel1.u_fifo.u_regfile_low.u_macro/rclk routed again, 32.2 um of wire

On the final layout no macro clock net has more than 1.25 times its driver's
distance in wire, or more than 4.0 um over it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS visor_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS visor_lane_1100: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visor_fsi: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   SIGNOFF PASS visor_fsi_1100: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   SIGNOFF PASS visor_lane-locked: 27 passed
   fail power_mw: 159.11 (at most 142.42) [open]
   SIGNOFF PARTIAL visor_fsi-locked (not signed off): 2 passed; open: goals
   SIGNOFF PASS visor_lane_1100-locked: 27 passed
   SIGNOFF PARTIAL visor_fsi_1100-locked (not signed off): 2 passed (power, ir)

==========================  ===============  ===============  ===============  ===============
figure                      lane, 1,000 MHz  lane, 1,100 MHz  top, 1,000 MHz   top, 1,100 MHz
==========================  ===============  ===============  ===============  ===============
setup, SS, func_a           +78.0 ps         +26.5 ps         +128.8 ps        +37.8 ps
setup, SS, func_b           +232.3 ps        +230.6 ps        +154.2 ps        +84.2 ps
setup, SS, shift            +232.3 ps        +232.3 ps        +282.2 ps        +213.4 ps
hold, FF                    +11.4 ps         +11.4 ps         +12.8 ps         +12.8 ps
clock slew at registers     33.0 ps          33.0 ps          27.3 ps          27.3 ps
power, searching            15.94 mW         17.51 mW         158.27 mW        173.76 mW
power, locked               4.78 mW          5.25 mW          159.11 mW        174.67 mW
drop, searching, VDD / VSS  0.350 / 0.338%   0.385 / 0.371%   1.473 / 1.577%   1.619 / 1.732%
drop, locked, VDD / VSS     0.329 / 0.338%   0.362 / 0.372%   1.346 / 1.523%   1.477 / 1.673%
==========================  ===============  ===============  ===============  ===============

The top's hold is +15.3 ps in the functional modes and +12.8 ps in shift. At
1,100 MHz the top has six setup endpoints under 50 ps in func_a
(``scripts/path_classes.py``): five paths into the lanes' pins, the worst
+37.8 ps at ``u_lane0/scan_in[2]``, and one sequencer register (+48.8 ps). R23's worst class, the FIFO read data into the FEC output
registers (+20.8 ps), no longer has an endpoint under 50 ps. The lane's
worst remains the correlator accumulate, as in R23.

The 1,100 MHz power rests on the grade's own activity. It is within 0.3 mW of
the figures that R23 computed by scaling the 1,000 MHz runs (173.83 mW and
174.97 mW for the block, 17.53 mW and 5.26 mW for the lane). The 1,000 MHz
grade's block power is -0.8% against release 1.3 searching (R20: 159.51 mW)
and +0.1% locked (158.93 mW), within the goals of 3%. Release 1.3's locked
goal of 142.42 mW stays open.

Hold cells and repair buffers at the top (``make cell-areas-visor_fsi
CELL_STAGE=6_final``): 5,411 hold cells and 6,913 rebuffers, against 5,290 and
7,373 in R23 and 4,345 hold cells in R20. The placement, at 52.9%, is R23's.
The ECO stage repaired 87 slew and capacitance misses and routed 4,296 nets
again. SLVT share (``make check-cells``): lane 11.3%, top 4.6%, overall 9.9%.

Flat timing through both levels
-------------------------------

==========  ==========================================  ==========================================
check       1,000 MHz                                   1,100 MHz
==========  ==========================================  ==========================================
setup, SS   +117.5 ps func_a, +174.2 ps func_b,         +26.5 ps func_a, +83.2 ps func_b,
            +240.7 ps shift                             +213.4 ps shift
hold, FF    +11.4 ps                                    +11.4 ps
==========  ==========================================  ==========================================

Insertion and skew are the same at both grades: LCLKA 409.7 ps and 86.7 ps
(func_a), LCLKB 418.1 ps and 84.6 ps (func_b), FCLK 311.2 ps and 48.9 ps,
against 600 ps and 100 ps.

Own checks
----------

.. code-block:: text

   views            pass    54 s
   fourstate        pass     0 s
   proof-report     pass     2 s
   formal           pass   403 s
   check-floorplan-visor_lane pass     1 s
   check-floorplan-visor_fsi pass     3 s
   check-cells      pass     2 s
   check-routed     pass    19 s
   clock-report-grades pass   129 s
   scan-shift       pass     2 s
   scan-shift-top   pass    10 s
   flat-timing-grades pass  1630 s
   mode-switch      pass   189 s
   mode-switch-sweep-grades pass   365 s
   check-views-grades pass   114 s
   timing-model-derate-grades pass     1 s
   16 passed, 0 failed
   power-breakdown  pass     9 s
   power-breakdown-case pass     1 s

The clock report's slowest edge at any clock-tree pin is 57.8 ps at TT
(``clkbuf_leaf_0__06561_/A``) in every mode at both grades, against 60 ps; at
SS it is 69.5 ps in the functional modes and 70.3 ps in shift, reported only.
The mode switch with traffic gave 487 ps at SS, 492 ps at TT and 492 ps at FF
(seeds 1 to 3 at SS and FF, seed 1 at TT, at 1,000 MHz), with a longest relock
of 5.04 us against 82.26 us. The sweep over 32 phases each way gave 486 ps at
SS and 491 ps at FF at 1,000 MHz (limit 450 ps), and 441 ps and 446 ps at
1,100 MHz (limit 409 ps). The views check's largest difference is +49.5 ps at
the top and +27.8 ps at the lane, within the margin at both grades. The power
breakdown's totals equal the runs' ``power_mw`` at 1,000 MHz in both states.

Line reset test
---------------

The lane's mutant "``u_clock_mux.u_rst_a.stage`` is never reset" survived
the lane's whole runs here, as in R24's release draw. It keeps the A side of
each lane's clock mux on through a line reset, which no port shows while
LCLKA runs, since the lane's registers are held by ``s_rst`` then. The bench
``tests/line_reset/visor_line_reset_tb.sv`` stops LCLKA in test mode, resets
the line and switches to LCLKB: with the mutant the switch never ends and no
lane locks. ``make line-reset-test`` passes at seeds 1 to 3 and
``make line-reset-test-case`` sees every run fail on the mutated RTL. A run of
the lane's lock, design, bench and mutants checks with the bench as an extra
bench caught the mutant (28 of 30, control 20 of 20). The bench joined the
lane's configuration at ``02b7975``, after this run's lane runs, so their
mutant figures (27 of 30) are without it. A release counts the design bench
alone, so the mutant stays a survivor there.

Not run here: the release bars (R26).
