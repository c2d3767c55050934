R23: release 1.4 built from a clean clone and judged at both grades
===================================================================

``make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8`` ran on a clean
clone of commit ``0eacfed`` with an empty build folder and an empty HOME. It
built both levels from the RTL and ran the lane's whole run at 1,000 MHz,
which passed every check but ``record``, because the command was given
without ``SIGNOFF_FLAGS=--record`` and the figures had moved since R20. The
same command with ``SIGNOFF_FLAGS=--record`` then ran in the same clone on the
layouts built, at commit ``fd920b0``, which adds the mode-switch sweep to the
own checks and changes no layout input. The lane passed at 1,000 MHz, and the
lane's 1,100 MHz run failed on power and drop, since the testbench cannot run
a workload at 909 ps. After commit ``47755c5``, which lists those items in
``signoff/pending`` and drops the 1,100 MHz locked run, the steps of ``make
signoff`` that follow the lane's 1,000 MHz run ran by hand in its order
(``visor_lane_1100``, the top's layout, ``visor_fsi``, ``visor_fsi_1100``,
``make signoff-locked``), each with ``--record``, in 90 minutes. The own
checks ran at the same commit with ``scripts/run_steps.sh``, in two groups
beside the runs. The flow and the sign-off runs took about 2 hours 30 minutes
in all, with other runs beside them for part of the time.

.. image:: images/r23_visor_fsi_final.png
   :width: 600

The lane's routed DEF (``3144a70bdc6d972c556b620c9a148fa9``) is the same file
as the trial T3 of R22. The top's DEF is ``52aa158edb043577037241cd060d83e4``.
Its placement equals T4's, and its clock tree differs from T4's, which was
built outside make without the router's clock-tree options (R22).

What changed from release 1.3
-----------------------------

- The constraints take the grade from ``VISOR_GRADE`` and the layout is built
  at 1,100 MHz (``2b38ac3``).
- The lane is synthesized at high effort with a late derate of 1.10: 24,130
  cells, 3,421 um2, placed at 57.4% (R20: 24,213 cells, 3,491 um2, 58.7%).
- The FEC output registers are held under their ports at placement
  (``08fe395``). The top places at 52.9%.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   SIGNOFF PASS visor_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

   signoff 1.6d: visor_lane_1100 (block, asap7)
   fail period/lclka: the workload test=workload runs lclka at 1 ns, and the
   mode func_a signs it off at 0.909 ns; pass the bench that period in
   power.workload [open: ...]
   SIGNOFF OPEN visor_lane_1100 (not signed off): 25 passed; open: power, ir

   signoff 1.6d: visor_fsi (block, asap7)
   PASS  goals        3 of 3 items passed
           power_mw 158.23 (at most 164.30)
   SIGNOFF PASS visor_fsi: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

   signoff 1.6d: visor_fsi_1100 (block, asap7)
   fail visor_lane: build/signoff/visor_lane_1100/report.json says OPEN [open]
   SIGNOFF OPEN visor_fsi_1100 (not signed off): 26 passed; open: power, ir,
   levels

   SIGNOFF PASS visor_lane-locked: 27 passed
   fail power_mw: 159.27 (at most 142.42) [open]
   SIGNOFF PARTIAL visor_fsi-locked (not signed off): 2 passed; open: goals

==========================  ===============  ===============  ===============  ===============
figure                      lane, 1,000 MHz  lane, 1,100 MHz  top, 1,000 MHz   top, 1,100 MHz
==========================  ===============  ===============  ===============  ===============
setup, SS, func_a           +78.0 ps         +26.5 ps         +111.8 ps        +20.8 ps
setup, SS, func_b           +232.3 ps        +230.6 ps        +111.8 ps        +20.8 ps
setup, SS, shift            +232.3 ps        +232.3 ps        +267.2 ps        +238.8 ps
hold, FF                    +11.4 ps         +11.4 ps         +14.2 ps         +14.2 ps
clock slew at registers     33.0 ps          33.0 ps          32.6 ps          32.6 ps
static drop, searching      0.350%           open             1.577%           open
static drop, locked         0.338%           -                1.446%           -
==========================  ===============  ===============  ===============  ===============

The worst setup paths at 1,100 MHz are the lane's correlator accumulate
(120 endpoints under 50 ps, worst +26.5 ps) and, at the top, the FIFO macros'
read data into the FEC output registers, which placement now holds at the
north edge (2 endpoints, +20.8 ps), with the lanes' report links behind
(+22.6 ps). No endpoint misses at either grade.

Hold cells and repair buffers at the top, by name
(``make cell-areas-visor_fsi CELL_STAGE=6_final``): 5,290 hold cells and
7,373 rebuffers, against 4,345 hold cells in R20 and 8,273 rebuffers in R13.
The hold cells come after placement, which stays at 52.9%. The final stage's
ECO repaired 56 slew and capacitance misses and routed 4,233 nets again.

SLVT share (``make check-cells``): lane 11.3%, top 4.0%, overall 9.7%.

Flat timing through both levels
-------------------------------

==========  ====================================  ====================================
check       1,000 MHz                             1,100 MHz
==========  ====================================  ====================================
setup, SS   +111.8 ps func_a and func_b,          +20.8 ps func_a and func_b,
            +240.7 ps shift                       +238.8 ps shift
hold, FF    +11.4 ps                              +11.4 ps
==========  ====================================  ====================================

Insertion and skew are the same at both grades: LCLKA 412.0 ps and 89.2 ps
(func_a), LCLKB 415.0 ps and 83.8 ps (func_b), FCLK 312.6 ps and 48.8 ps,
against 600 ps and 100 ps.

Power
-----

The bench's clocks run at 1,000 MHz. The 1,000 MHz grade's figures are the
sign-off runs'. The 1,100 MHz grade's sign-off runs cannot take power
(``signoff/pending``), so its figures are computed from the 1,000 MHz runs
in two ways: with the limits' macro power of the grade (4.4 mW and 2.2 mW,
8 x 0.4 + 8 x 0.2 = 4.8 mW more) on 1,000 MHz activity, and scaled to
1,100 MHz, where the energy of each cycle stays and the cycles come 10%
faster. Scaled power is the limits' macro power plus the leakage (the top's
cells and memories and four lanes) plus 1.1 times the rest.

==========  =============  ===============  ==========================  ==========================
state       lane, 1,000    block, 1,000     block, 1,100 on 1,000 MHz   block, 1,100 scaled
                                            activity
==========  =============  ===============  ==========================  ==========================
searching   15.94 mW       158.23 mW        163.03 mW                   173.83 mW
locked      4.78 mW        159.27 mW        164.07 mW                   174.97 mW
==========  =============  ===============  ==========================  ==========================

The search state uses the top's leakage of 2.091 mW and the lane's 0.037 mW:
52.8 + 2.239 + 1.1 x (158.232 - 48.0 - 2.239) = 173.83 mW. The locked state
uses 2.090 mW and 0.053 mW: 52.8 + 2.302 + 1.1 x (159.273 - 48.0 - 2.302) =
174.97 mW. The lane scaled is 17.53 mW searching and 5.26 mW locked. Against
release 1.3 (R20: 159.51 mW and 158.93 mW) the 1,000 MHz grade is -0.8% and
+0.2%, within the goals of 3%. The drop at 1,100 MHz was not measured; scaled
with the block's current it would be about 1.73% searching and 1.59% locked
at the top, and 0.39% at the lane, under 2.0% and 1.0%.

Own checks
----------

.. code-block:: text

   views                        pass    50 s
   fourstate                    pass     1 s
   proof-report                 pass     1 s
   formal                       pass   365 s
   check-floorplan-visor_lane   pass     2 s
   check-floorplan-visor_fsi    pass     3 s
   check-cells                  pass     2 s
   check-routed                 pass    20 s
   clock-report-grades          FAIL   156 s   (both grades, slew at one pin)
   scan-shift                   pass     3 s
   scan-shift-top               pass    15 s
   flat-timing-grades           pass  1650 s
   mode-switch                  pass   175 s
   mode-switch-sweep-grades     pass   391 s
   check-views-grades           pass at 1,100 MHz; at 1,000 MHz run again, pass
   timing-model-derate-grades   pass     1 s
   power-breakdown              pass     9 s
   power-breakdown-case         pass     0 s

The clock report holds 60 ps at every pin of the clock trees at TT and fails
at both grades on one pin, the write clock of the FIFO macro
``u_channel3.u_fifo.u_regfile_low.u_macro`` (74.3 ps at TT, 80.6 ps at SS,
71.1 ps at FF). The pin lies on the macro's inner edge, in the 2.2 um channel
between the two macros of the pair, and its leaf buffer (BUFx12f at 256.9,
90.7 um) stands west of the macro and drives it over 83 um of wire. The next
slowest pin is within 60 ps. The pin is also the latest line-clock macro pin
(415 ps at SS on the router's extraction), so a buffer in front of it would
push the skew through both levels past 100 ps (latest register 411.9 ps,
earliest 322.7 ps). Placing its driver at the channel's end, or routing the
net on the upper layers, is the fix; it is open in ``signoff/pending``.
Insertion and skew pass at both grades, and agree with flat timing within
0.3 ps.

The mode switch with traffic (seeds 1 to 3 at SS and FF, seed 1 at TT, at the
1,000 MHz grade's clocks) gave 488 ps at SS, 493 ps at TT and 492 ps at FF,
and a longest relock of 5.04 us against 82.26 us. The sweep over 32 phases
each way gave 487 ps at SS and 491 ps at FF at 1,000 MHz (limit 450 ps), and
442 ps and 446 ps at 1,100 MHz (limit 409 ps), each the line clock's low
phase at a lane's scan mux. The views check's largest difference is +48.3 ps
at the top and +27.8 ps at the lane at both grades, within 80 ps and 75.5 ps.
The power breakdown's totals equal the runs' ``power_mw`` in all four runs.

The release run (R24) started into ``build/signoff/visor_lane`` before the
check-views run at 1,000 MHz had read it, and emptied it, so that check failed
at once at 1,000 MHz. It ran again once R24's lane and top runs had ended, on
their folders, which hold the same layouts and extraction, and passed. The
mode switch, the sweep and the power breakdown read the lane's parasitics and
power from the same R24 folders, and the locked runs' figures from R23. The
own checks of this record ran at ``47755c5``, but for the views check at
1,000 MHz and the power breakdown, which ran at ``1bafe42`` (no change to
either check).

Not run here: the release bars (R24). The clock report's miss is open in
``signoff/pending``.
