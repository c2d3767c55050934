Runs
====

Each run that decided something has a record beside this table. Setup figures
are at SS in func_a with the 5% derates, hold at FF; placement figures use ideal
clocks.

====  ======  =====================  ==========  =========  ========  =========  =========  ==============
run   level   stage reached          WNS         TNS        hold      overflow   DRC        cell area um2
====  ======  =====================  ==========  =========  ========  =========  =========  ==============
R01   lane    synthesis, LAGS 6-10   -158 ps     -12.6 ns   -         -          -          3,477 (LAGS 7)
R02   lane    placement, LAGS 8      -2.2 ps     -2.2 ps    -         -          -          4,196
R02   top     placement              +49.0 ps    0          -         -          -          2,924
R03   lane    placement, LAGS 7      -38.7 ps    -57.9 ps   -         -          -          3,886
R03   top     placement              +6.1 ps     0          -         -          -          3,441
R04   lane    GDS, whole sign-off    +30.0 ps    0          +11.5 ps  0          0          4,004
R05   top     GDS, whole sign-off    +104.6 ps   0          +13.8 ps  0          0          3,581
R06   top     GDS, partial sign-off  +95.5 ps    0          +12.2 ps  0          0          3,662
R07   lane    GDS, SIGNOFF PASS      +30.0 ps    0          +11.5 ps  0          0          4,004
R08   top     GDS, SIGNOFF PASS      +95.5 ps    0          +12.2 ps  0          0          3,662
R09   top     GDS, partial sign-off  +108.0 ps   0          +11.7 ps  0          -          3,640
R10   lane    GDS, SIGNOFF PASS      +37.0 ps    0          +11.8 ps  0          0          3,991
R10   top     GDS, SIGNOFF PASS      +71.6 ps    0          +3.4 ps   0          0          3,733
R11   lane    release, SIGNOFF PASS  +37.0 ps    0          +11.8 ps  0          0          3,991
R11   top     release, SIGNOFF PASS  +71.6 ps    0          +3.4 ps   0          0          3,733
R13   lane    GDS, SIGNOFF PASS      +37.0 ps    0          +11.8 ps  0          0          3,991
R13   top     GDS, SIGNOFF PASS      +65.6 ps    0          +10.9 ps  0          0          3,669
R14   lane    release, SIGNOFF PASS  +37.0 ps    0          +11.8 ps  0          0          3,991
R14   top     release, SIGNOFF PASS  +65.6 ps    0          +10.9 ps  0          0          3,669
R15   lane    GDS, SIGNOFF PASS      +37.0 ps    0          +11.8 ps  0          0          3,991
R15   top     ECO, SIGNOFF PASS      +65.6 ps    0          +11.0 ps  0          0          3,669
R16   lane    release, SIGNOFF PASS  +37.0 ps    0          +11.8 ps  0          0          3,991
R16   top     release, SIGNOFF PASS  +65.6 ps    0          +11.0 ps  0          0          3,669
R17   lane    GDS, SIGNOFF PASS      +37.0 ps    0          +11.8 ps  0          0          3,991
R17   top     ECO, SIGNOFF PASS      +65.6 ps    0          +11.0 ps  0          0          3,669
E1    top     ECO, partial sign-off  +65.6 ps    0          +11.0 ps  0          0          -
R18   lane    GDS, whole sign-off    +37.0 ps    0          +11.8 ps  0          0          3,991
R18   top     GDS, whole sign-off    +80.1 ps    0          +6.4 ps   0          0          3,719
R19   top     trials, partial        see record  -          -         -          -          -
R20   lane    GDS, SIGNOFF PASS      +37.0 ps    0          +11.8 ps  0          0          3,991
R20   top     GDS, SIGNOFF PASS      +49.9 ps    0          +15.2 ps  0          0          3,893
R21   lane    release, SIGNOFF PASS  +37.0 ps    0          +11.8 ps  0          0          3,991
R21   top     release, SIGNOFF PASS  +49.9 ps    0          +15.2 ps  0          0          3,893
G1    lane    timing at 1,100 MHz    -54.0 ps    -8.03 ns   +11.8 ps  -          -          3,991
G1    top     timing at 1,100 MHz    -25.1 ps    -114.2 ps  +15.2 ps  -          -          3,893
R22   lane    trials at 1,100 MHz    +26.5 ps    0          +11.4 ps  0          -          -
R22   top     trials at 1,100 MHz    +34.1 ps    0          +12.1 ps  0          -          -
R23   lane    GDS, SIGNOFF PASS      +78.0 ps    0          +11.4 ps  0          0          3,901
R23   top     GDS, SIGNOFF PASS      +111.8 ps   0          +14.2 ps  0          0          3,991
R23   lane    1,100 MHz, OPEN        +26.5 ps    0          +11.4 ps  0          0          3,901
R23   top     1,100 MHz, OPEN        +20.8 ps    0          +14.2 ps  0          0          3,991
R24   lane    release, SIGNOFF PASS  +78.0 ps    0          +11.4 ps  0          0          3,901
R24   top     release, SIGNOFF PASS  +111.8 ps   0          +14.2 ps  0          0          3,991
R24   lane    1,100 MHz, FAIL        +26.5 ps    0          +11.4 ps  0          0          3,901
R24   top     1,100 MHz, FAIL        +20.8 ps    0          +14.2 ps  0          0          3,991
R25   lane    GDS, SIGNOFF PASS      +78.0 ps    0          +11.4 ps  0          0          3,901
R25   top     GDS, SIGNOFF PASS      +128.8 ps   0          +12.8 ps  0          0          3,951
R25   lane    1,100 MHz, PASS        +26.5 ps    0          +11.4 ps  0          0          3,901
R25   top     1,100 MHz, PASS        +37.8 ps    0          +12.8 ps  0          0          3,951
R26   lane    release, SIGNOFF PASS  +78.0 ps    0          +11.4 ps  0          0          3,901
R26   top     release, SIGNOFF PASS  +128.8 ps   0          +12.8 ps  0          0          3,951
R26   lane    1,100 MHz release,     +26.5 ps    0          +11.4 ps  0          0          3,901
              SIGNOFF PASS
R26   top     1,100 MHz release,     +37.8 ps    0          +12.8 ps  0          0          3,951
              SIGNOFF PASS
R27   top     R25's layout, classes  see record  -          -         -          -          -
R28   both    trials, partial        see record  -          -         -          -          -
R29   lane    GDS, SIGNOFF PASS      +95.4 ps    0          +12.2 ps  0          0          3,922
R29   top     GDS, all but record    +129.2 ps   0          +14.0 ps  0          0          3,592
R29   lane    1,100 MHz, PASS        +17.0 ps    0          +12.2 ps  0          0          3,922
R30   lane    GDS, SIGNOFF PASS      +95.4 ps    0          +12.2 ps  0          0          3,922
R30   top     GDS, SIGNOFF PASS      +133.2 ps   0          +0.8 ps   0          0          3,573
R30   lane    1,100 MHz, PASS        +17.0 ps    0          +12.2 ps  0          0          3,922
R30   top     1,100 MHz, PASS        +42.2 ps    0          +0.8 ps   0          0          3,573
R31   lane    release, SIGNOFF PASS  +95.4 ps    0          +12.2 ps  0          0          3,922
R31   top     release, SIGNOFF PASS  +133.2 ps   0          +0.8 ps   0          0          3,573
R31   lane    1,100 MHz release,     +17.0 ps    0          +12.2 ps  0          0          3,922
              SIGNOFF PASS
R31   top     1,100 MHz release,     +42.2 ps    0          +0.8 ps   0          0          3,573
              SIGNOFF PASS
R32   lane    GDS, SIGNOFF PASS      +95.4 ps    0          +12.2 ps  0          0          3,922
R32   top     GDS, SIGNOFF PASS      +119.8 ps   0          +12.1 ps  0          0          3,776
R32   lane    1,100 MHz, PASS        +17.0 ps    0          +12.2 ps  0          0          3,922
R32   top     1,100 MHz, PASS        +28.8 ps    0          +12.1 ps  0          0          3,776
R33   lane    release, SIGNOFF PASS  +95.4 ps    0          +12.2 ps  0          0          3,922
R33   top     release, SIGNOFF PASS  +119.8 ps   0          +12.1 ps  0          0          3,776
R33   lane    1,100 MHz release,     +17.0 ps    0          +12.2 ps  0          0          3,922
              SIGNOFF PASS
R33   top     1,100 MHz release,     +28.8 ps    0          +12.1 ps  0          0          3,776
              SIGNOFF PASS
R34   top     first build, locked    see record  -          -         -          -          -
              power only
R34   lane    GDS, SIGNOFF PASS      +95.4 ps    0          +12.2 ps  0          0          3,922
R34   top     GDS, SIGNOFF PASS      +120.4 ps   0          +11.9 ps  0          0          3,606
R34   lane    1,100 MHz, PASS        +17.0 ps    0          +12.2 ps  0          0          3,922
R34   top     1,100 MHz, PASS        +29.4 ps    0          +11.9 ps  0          0          3,606
R35   lane    release, SIGNOFF PASS  +95.4 ps    0          +12.2 ps  0          0          3,922
R35   top     release, SIGNOFF PASS  +120.4 ps   0          +11.9 ps  0          0          3,606
R35   lane    1,100 MHz release,     +17.0 ps    0          +12.2 ps  0          0          3,922
              SIGNOFF PASS
R35   top     1,100 MHz release,     +29.4 ps    0          +11.9 ps  0          0          3,606
              SIGNOFF PASS
====  ======  =====================  ==========  =========  ========  =========  =========  ==============

Records:

- ``r01_first_synthesis.rst``: cell counts per LAGS and the choice of 7.
- ``r02_first_placement.rst``: both levels placed at LAGS 8; the top at 28.5%.
- ``r03_floorplan_lags7.rst``: both floorplans from the sum of their parts; the
  top at 50.1%, lane paths timed at the top.
- ``r04_lane_first_signoff.rst``: the lane routed to GDS and its first whole
  sign-off run (SIGNOFF OPEN).
- ``r05_top_first_signoff.rst``: the top routed to GDS on the routed lane's views
  and its first whole sign-off run (IR drop and slew missed).
- ``r06_top_grid_outline.rst``: dense M8 and M9 straps and a FIFO mesh take the
  top's drop from 4.65% to 1.36%, a narrower spine gives 52.7% at placement,
  and the last stage becomes an ECO that sees the scan enable tree's slew.
- ``r07_lane_signoff_pass.rst``: the lane's whole run passes once two
  assertions skip the edges whose history holds power-up values.
- ``r08_top_signoff_pass.rst``: the top's whole run passes on the signed-off
  lane, with flat timing, mode switch and scan shift on the routed netlists.
- ``mutant_proofs.rst``: two bench tests that catch surviving mutants of R08,
  and proofs that two others change nothing at the top's ports. For R10's
  three survivors, the test ``fec_hold`` and the proofs ``report_link`` and
  ``slot_window``. Later the proofs ``read_gate`` (release 1.3) and
  ``read_request`` (the read request's ``set_valid`` term, release 1.4).
- ``r09_fixed_outline_even_chains.rst``: both outlines and all pins fixed in
  the settings (same DEF outline and pins as R07 and R08), and the top's chains
  even at 1,007 flops with one lock-up latch; partial sign-off of the top.
- ``views_check_r08.rst``: the Liberty views of R07 and R08 against flat
  timing, and the mode switch at SS, TT and FF.
- ``r10_closure_rebuild.rst``: both levels rebuilt from a clean clone after the
  layout review, whole runs SIGNOFF PASS, 12 of 14 own checks passing.
- ``r11_release_1_0.rst``: the release bars on both levels, on the layouts of
  R10.
- ``r12_training_cross_scan.rst``: the training words correlated against each
  other at every overlapping offset in the reference model, and the search
  threshold chosen from it. No layout was built.
- ``views_check_r10.rst``: the parasitics and timing views of R10's layouts
  written again, with the block's derates and on sign-off's wires, against
  flat timing; the views check passes at both levels.
- ``r13_release_1_1_rebuild.rst``: both levels rebuilt from a clean clone
  for release 1.1, whole runs SIGNOFF PASS and all 15 own checks passing; the
  top placed at 52.2% with its cell areas by kind against R10, and the
  locked-state power on the new layouts.
- ``r14_release_1_1.rst``: the release bars on both levels, on the layouts of
  R13.
- ``eco_thresh_bench.rst``: the bench of the THRESH ECO patch on its copy of
  the sources (12 runs pass) and its two new tests on the release 1.1 RTL,
  where each fails on a lane locked to an ID that it does not carry. No
  layout was built.
- ``eco_thresh_trial.rst``: the layout ECO of THRESH's reset value tried end to
  end on a build of the top with release 1.1's scripts: three gates, eight
  nets, equivalence with the patched RTL, a partial sign-off and the own
  checks on the ECO's layout.
- ``eco_thresh_release_1_1.rst``: the same ECO on release 1.1's top, built
  from scratch: three gates, eight nets, slack before and after in every mode
  and corner from partial sign-off runs, the frozen table's two reset nets, and
  the own checks on the ECO's layout.
- ``r15_eco_thresh.rst``: release 1.2's ECO of THRESH's reset value, built
  from a clean clone on release 1.1's routed top, with the whole sign-off run
  of the lane and the ECO's top, every own check and ECO check, and slack
  before and after at every mode and corner.
- ``r16_release_1_2.rst``: the release bars on the lane and the ECO's top, on
  the layouts of R15.
- ``r17_eco_checks_rebuild.rst``: release 1.2 rebuilt from a clean clone with
  the ECO stage's check of the final routing and its four failing cases, and
  the design rules of every tile where the ECO's GDS differs from release
  1.1's; the same files and figures as R15.

- ``r18_power_baseline.rst``: release 1.2's ECO folded into the RTL and built
  through the flow as it stood, the baseline of release 1.3's power work, with
  the power of both states by group and by unit.
- ``r19_memory_clock_gates.rst``: the memory clock gates and the clock-tree
  variants tried for them, judged at the clock-tree stage and with partial
  sign-off runs and flat timing.
- ``r20_release_1_3_rebuild.rst``: release 1.3 built from a clean clone, the
  whole sign-off runs of both levels, the locked-state runs, every own check
  and the power breakdown before and after.
- ``r21_release_1_3.rst``: the release bars on both levels, on the layouts of
  R20.
- ``r22_grade_1100_trials.rst``: release 1.3's RTL at the 1,100 MHz
  constraints, the path classes before and after, and the three fixes (the
  lane's synthesis effort and derate, the FEC output registers held under
  their ports).
- ``mode_switch_sweep_r13.rst``: the mode switch at 32 phases each way, at
  both speed grades with SS and FF delays, on the netlists of R20, and the
  sweep's two failing cases.
- ``r23_release_1_4_rebuild.rst``: release 1.4 built from a clean clone and
  judged at both grades, its own checks, and its power at 1,000 MHz and
  computed at 1,100 MHz.
- ``r24_release_1_4.rst``: the release bars at both grades on R23's layouts.
- ``r25_release_1_4_signoff.rst``: release 1.4 built from a clean clone with
  the macro clock nets kept short, the whole sign-off runs of both levels at
  both grades on the 1,100 MHz grade's own bench, the locked-state runs at both
  grades, every own check, and the line reset test that catches the lane's
  mux reset mutant.
- ``r26_release_1_4.rst``: the release bars at both grades on R25's layouts,
  all four runs SIGNOFF PASS.
- ``r27_hold_and_repair_classes.rst``: R25's top hold cells and repair
  buffers by class and by the stage that added them, the hold ends before the
  routing stage's repair with their clock arrivals, and the cause of the count.
- ``r28_release_1_5_trials.rst``: the trial builds of release 1.5, from
  spare cells and the hold trim to the final ECO on OpenROAD's extraction,
  each judged with partial sign-off runs at both grades.
- ``r29_release_1_5_build.rst``: release 1.5 built in a clean clone, with the
  whole sign-off runs of both levels at both grades and some own checks. It is
  not the release run.
- ``r30_release_1_5_signoff.rst``: release 1.5, with the LANE_EN lock mend
  and ``fec_lock`` cleared on FCLK, signed off by one ``make signoff`` in a
  clean clone: both levels at both grades, the locked state and every own
  check, with the tests of both mends.
- ``r31_release_1_5.rst``: the release bars at both grades on R30's layouts.
- ``r32_release_1_6_signoff.rst``: release 1.6, whose resets reach the FEC bus
  and the FIFOs' other side only through flops of their own clock, with a new
  top layout and a final ECO pass in shift, signed off in a clean clone at
  both grades with the locked state and every own check, and the
  reset-crossing test that fails before the mend.
- ``r33_release_1_6.rst``: the release bars at both grades on R32's layouts.
- ``r34_release_1_7_signoff.rst``: release 1.7, whose top keeps the hold cells
  that shift needs at the FIFO crossings, pads only the ends that miss hold in
  its final ECO and sizes a hold cell over a limit instead of buffering the
  top again, signed off in a clean clone at both grades with the locked state
  and every own check, with the power breakdown against R30's layout.
- ``r35_release_1_7.rst``: the release bars at both grades on R34's layouts.
- ``own_timing_checks_grades.rst``: flat timing, the clock report, the views
  check and the derate case with their failing cases at both speed grades on
  R20's layouts, with partial timing runs at 1,100 MHz (G1); the clock report
  holds 60 ps at every tree pin at TT and reports 65.2 ps (81.9 ps in shift) at
  SS.
- ``fifo_resets_seeds.rst``: seeds 1 to 8 of ``fifo_resets`` from random start
  values before and after the design's assertions were made to wait for their
  resets, with the unchanged netlists and the bench checks after the change.
  No layout was built.
- ``grade_bench_lock_delay.rst``: the 1,100 MHz grade's bench classes with
  the lock delay's FCLK edges scaled to the grade (44.541 ns in mode A, from
  44.996 ns), the generator's failing cases and the grade's bench, design and
  coverage checks on the RTL. No layout was built.
- ``formal_swap_lane_times.rst``: the ``swap_lane`` proof by signal
  correspondence before PDR, five runs under load at 3.76 to 4.62 s each
  (213 s with PDR alone), and its bad case.

RTL freeze
----------

The RTL is frozen at commit ``bc6b1a6``, which R07 and R08 were built from.
Two later changes, with their reasons in their commit messages, took the
report group off the lane (``d043375``) and moved the schedule's entry-order
assertions into a formal proof (``742f22b``); R10 and R11 were built on them. The outline at freeze is 279.882 x 186.570 um for
the top (1.5:1, long edge north) and 160.650 x 42.930 um for each lane, which
give 52.7% and 58.4% utilization at placement against the targets of 52% and
58%. A later change under ``rtl/`` names its reason, a report, a review item or
a failing test, in its commit message.
