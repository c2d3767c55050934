R17: release 1.2 rebuilt from a clean clone with the ECO's new checks
=====================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8`` ran on a
clean clone of commit ``59a1ea9`` with an empty build folder and an empty
HOME, beside the locked limits, as R15 did. The commit adds three things to
release 1.2's checks and changes neither the design nor the layout scripts
of release 1.1:

- the ECO stage checks the rules over the whole routed and filled top after
  fill, stops on a routing report line that it cannot read, and writes no
  final layout when the change has violations;
- ``make eco-layout-case`` runs four failing cases of the stage;
- ``make eco-drc`` runs the kit flow's deck where the ECO's GDS differs from
  release 1.1's, with ``make eco-drc-case``, and ``make eco-bench`` runs the
  new tests at seeds 3 to 5 as well.

The run took 76 minutes. Every routed file came out as in R15: the DEF of
release 1.1's top (``cf2e228a76af5be58a868594d4f61a91``), of the lane
(``f8696cb9d8946c100e4185e840215925``), and the ECO's DEF
(``7bb4dd51f57afd4fb3e2a3fed0bc30e9``) and GDS
(``fed51b55e70dcf0de18f90cdacaeaed4``). The ``runs/signoff.csv`` that the run
wrote is the same file as R15's. The layout is therefore R15's, whose picture
is ``images/r15_visor_fsi_eco_final.png``.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   PASS  drc          3 of 3 items passed, 740 s
           note: the deck ran on 36 of the die's 85 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 940 s
   SIGNOFF PASS visor_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

   signoff 1.6d: visor_fsi-eco (block, asap7)
   PASS  frozen       12 of 12 items passed, 92 s
   PASS  slack        72 of 72 items passed, 354 s
   PASS  drc          3 of 3 items passed, 992 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS visor_fsi-eco: 30 passed; not applicable: antenna, rebuilt,
   faults, record

Own checks and ECO checks
-------------------------

.. code-block:: text

   views            pass    41 s
   fourstate        pass     1 s
   proof-report     pass     1 s
   formal           pass   220 s
   check-floorplan-visor_lane pass     2 s
   check-floorplan-visor_fsi pass     2 s
   check-cells      pass     2 s
   check-routed     pass    17 s
   clock-report     pass     4 s
   scan-shift       pass     2 s
   scan-shift-top   pass     9 s
   flat-timing      pass   765 s
   mode-switch      pass   489 s
   check-views      pass    46 s
   timing-model-derate pass     0 s
   eco-bench        pass   276 s
   eco-bench-fails  pass   140 s
   eco-layout-case  pass    15 s
   eco-drc          pass   147 s
   eco-drc-case     pass    50 s
   eco-slack        pass    16 s
   eco-slack-case   pass     1 s
   eco-equiv        pass     5 s
   eco-equiv-case   pass     8 s
   24 passed, 0 failed

The figures of the own checks are R15's: flat setup +37.0, +111.2 and
+242.1 ps and flat hold +12.4, +11.0 and +12.4 ps in func_a, func_b and shift;
shortest mode-switch pulse 486, 487 and 490 ps at SS, TT and FF. The views
check wrote the same result lines as in R15: every port within its margin,
and in func_a at most +33.6 ps at the top and +26.3 ps at the lane.

The ECO stage and its failing cases
-----------------------------------

.. code-block:: text

   eco: 0 antenna violations, 0 routing violations left by the router, 0 in the check of the final layout
   (make eco-layout-case)
   eco: FAIL no flop for u_cfg_parser.thresh[16]
   eco: FAIL 1 cells besides the new gates moved or changed
   eco: 0 antenna violations, 0 routing violations left by the router, 3 in the check of the final layout
   eco: FAIL the routed change has violations, see build/visor_fsi_eco/case_short/6_eco_failed.odb
   eco: FAIL cannot read the line '3 violations of another form' of build/visor_fsi_eco/case_unread/6_eco_drc_final.rpt

The cases, in ``tests/cases``: THRESH as 17 bits, one more than the layout
has; the first changed flop unlocked and moved one site east after
legalization; a 1 um M2 wire of a new net laid across the first new gate after
fill, which the router never sees, so only the check of the final layout finds
it (3 violations: shorts and spacing); and a line of another form appended to
that check's report. Each stopped the stage and left no ``6_final`` file.

Design rules where the ECO differs
----------------------------------

.. image:: images/r17_eco_drc_tiles.png
   :width: 500

The picture (``make build/visor_fsi_eco/drc_tiles.png``, made from this
run's GDS files) shows in red every place where the ECO's top cell differs from
release 1.1's, and in black the 15 tiles of 10 um that ``make eco-drc``
checked in both GDS files. The sign-off run's drc windows are 10 um squares
too, and this run drew the same 107 as R15. The extent of the boundary layer
(100/0) in each window file shows that none of them holds a new gate (167.2
to 168.9 um east, 110.4 to 114.5 um north), and that 8 of them hold parts of
the rerouted wires. One of those, at 158.1 to 170.9 um east and 77.8 to
89.1 um north, holds the two new M5.S.5 markers below, a rule that sign-off
counts among those that stock blocks break and does not judge.

.. code-block:: text

   eco_drc: the top cells differ on layers 20/0, 30/0, 40/0, 50/0, 60/0, 70/0 and in 165 placed cells;
            15 tiles of 10 um reach the differences
   eco_drc: tile 160,80 um: 46 markers before, 48 after, 2 new (1162 and 1164 in the cut)
   eco_drc: tile 160,110 um: 8 markers before, 8 after, 0 new (1618 and 1618 in the cut)
   eco_drc: tile 170,90 um: 6 markers before, 4 after, 0 new (1228 and 1226 in the cut)
   ...
   eco_drc: new marker M5.S.5 at edge: (169.464,87.02;169.464,87.013) (tile 160,80 um, not judged)
   eco_drc: new marker M5.S.5 at edge: (169.488,87.013;169.488,87.02) (tile 160,80 um, not judged)
   eco_drc: PASS 15 tiles, no judged marker that the earlier layout lacks, 2 not judged
   (make eco-drc-case)
   eco_drc: FAIL 2 markers in the ECO's layout that the earlier layout lacks, and 0 not judged
   eco_drc: new marker M2.W.1 at edge-pair: (167.4,113.7;167.4,113.706)|(167.412,113.706;167.412,113.7)

Markers by rule inside the 15 tiles, read from this run's reports:

=============  ================  =======
rule           release 1.1       ECO
=============  ================  =======
M4.S.5         142               140
M5.S.5         56                58
M4.S.3         2                 2
ACTIVE.LUP.1   2                 2
=============  ================  =======

The markers that both GDS files have are of wires on adjacent tracks
(M4.S.3, M4.S.5, M5.S.5) and two of the latch-up rule ACTIVE.LUP.1, which the
cut may make by taking away taps beyond a tile's edge; those two were not
traced further. The two new
M5.S.5 markers are a 7 nm edge at 169.5, 87.0 um where two M5 wires on
adjacent tracks run side by side for less than 44 nm. The technology LEF
gives M5 only a plain spacing of 24 nm and an end-of-line rule, so the router
is not told this rule, and release 1.1 breaks it 12 times in the same tile.
The check lists such markers of M4 to M7 (S.3, S.4 and S.5) and does not
judge them.

Views written one corner a session
----------------------------------

The machine's notes now say to write a partition's timing view of each corner
in a session of its own, since with several corners loaded the fast view takes
the slow delays and hides hold misses at the top. The flow already does so:
``flow/timing_model.tcl`` runs once a corner and stops when a library of
another corner is loaded, which ``make timing-view-case`` shows. In this run's
lane views the largest clock-edge arc value is 827.6 ps at SS, 557.0 ps at TT
and 403.6 ps at FF, so the fast view carries the fast delays. The views' SDC
sets no driving cell.

Not run
-------

``make release-eco`` was not run again: the sign-off runs judged the same
DEF, GDS and figures as R15, and R16 ran the release bars on them. The
ECO stage's antenna stop has no failing case: the kit's technology and cell
LEFs give no antenna rule, so the antenna check finds nothing on any layout
here. The ``-case`` targets of the own
checks that the ECO does not add were not run in this build. The test command
(``.ci/run`` on a clean clone of commit ``df4246f``, which changes only
documents after this run's commit) passed 12 of 12 steps in 12.8 minutes,
while this run's own checks were running.
