R10: both levels rebuilt from an empty build folder after the layout review
===========================================================================

The layout review's nine findings were fixed at their causes (the design
review's layout table gives each), and both levels were then built from a
clean clone of commit ``2cbba81`` with an empty build folder by ``make signoff
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8``. The
run took 62 minutes on this 15-core machine: synthesis to GDS and views of both
levels, the whole sign-off run of the lane, then of the top, then the 14 own
checks. Both sign-off runs wrote their figures to ``runs/signoff.csv``, which
was committed from that clone. During the own checks the clone was moved on to
``277af8a``, whose commits changed only the own checks' scripts (flat timing,
the views check and the mode switch, see below) and the documents, so no file
that synthesis, layout or sign-off reads differs from ``2cbba81``.

.. image:: images/r10_visor_fsi_final.png
   :width: 600

Changes that reached the layout
-------------------------------

=============================================  ===================================================
change                                         effect on the layout
=============================================  ===================================================
report group off the lane (12 flops)           lane 24,213 synthesized cells (24,234 in R07),
                                               chains of 841 and 843 flops
outlines, places and pins as fixed figures     DIEAREA and every pin as in R07 and R08
top chains even, one lock-up latch             1,007, 1,007, 1,007 and 1,005 flops (R08: 1,161,
                                               1,161, 1,160 and 544); 415 repair buffers on 193
                                               nets at placement against 133 on 101
mode_sel's input buffer held                   the buffer that repair had removed stays
=============================================  ===================================================

A first build of the same RTL in the working folder failed the top's
electrical check once:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mode_sel

Repair had replaced mode_sel's input buffer at placement and removed it later,
as it had done with frst_n before. mode_sel joined frst_n in
``held_port_buffers``, and the clean build passed.

Sign-off figures
----------------

From ``build/signoff/visor_lane/report.json`` and
``build/signoff/visor_fsi/report.json`` of this run:

=========================  ==========================  ==========================  =============
figure                     lane                        top                         limit
=========================  ==========================  ==========================  =============
verdict                    SIGNOFF PASS                SIGNOFF PASS
setup, func_a SS           +37.0 ps                    +71.6 ps                    0
setup, func_b SS           +231.4 ps                   +128.8 ps                   0
setup, shift SS            +231.4 ps                   +263.8 ps                   0
hold, FF                   +11.8 ps                    +3.4 ps (shift), +4.6 ps    0
clock slew                 26.0 ps                     36.7 ps                     60 ps
power, search window       16.28 mW                    192.2 mW (lanes at 16.28)   none
IR drop                    0.33% VDD, 0.32% VSS        1.51% VDD, 1.61% VSS        1.0%, 2.0%
lines, branches            100%, 100%                  98.4%, 97.7%                90%
mutants, control           93.3%, 100%                 96.7%, 90%                  85%, 70%
die area                   6,896.7 um2                 52,217.6 um2                6,897, 52,218
=========================  ==========================  ==========================  =============

.. code-block:: text

   PASS  power        5 of 5 items passed
           note: activity is counted from 545.5 to 2593.6 ns of the run's 23763.5
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS visor_lane: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed
       drop/VDD 1.5051 % (at most 2), 10.5 mV at u_lane2 (81.207, 67.296)
       drop/VSS 1.6106 % (at most 2), 11.3 mV at u_lane3 (81.207, 21.792)
   SIGNOFF PASS visor_fsi: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

The clone stood outside the project's usual place, so the lock check found no
locked copy to compare and was not applicable. The release run R11 compared it.

Power is now taken in the search window of the workload, where all four lanes
search with every slot correlating (ID_MASK names four IDs that no subcarrier
carries). In the locked window of the same run, measured on the layouts of R07
and R08, the lane drew 4.95 mW and the block 158.7 mW, so the search state is
the worse one and is what sign-off judges. Both shares of the drop are met, so
the grid was not changed. The top's drop moved from the FIFO macros (R08) to
the lanes' west edge.

Mutants that survive: in the lane, ``visor_lane_report.sv`` line 86 (the
buffered check report's send condition held at 0, which needs a better test)
and slot 6's ``last_slot`` load value (proved by ``make formal``); in the top,
the FIFO register file's read enable held at 1, the lane's ``best_swap``
condition (proved) and a lag slot's ``window[4]`` inverted.

Own checks
----------

.. code-block:: text

   views            pass    37 s
   fourstate        pass     1 s
   proof-report     pass     3 s
   formal           pass   229 s
   check-floorplan-visor_lane pass     2 s
   check-floorplan-visor_fsi FAIL     3 s
   check-cells      pass     1 s
   check-routed     pass    22 s
   clock-report     pass     4 s
   scan-shift       pass     3 s
   scan-shift-top   pass    11 s
   flat-timing      pass   921 s
   mode-switch      pass   700 s
   check-views      FAIL    71 s
   12 passed, 2 failed

===================================  ==========================================================
check                                result
===================================  ==========================================================
flat timing, setup SS                +37.0 ps func_a, +128.8 ps func_b, +242.1 ps shift
flat timing, hold FF                 +5.7 ps func_a, +9.0 ps func_b, +5.5 ps shift
insertion and skew, SS               LCLKA 423.8 / 90.1 ps, LCLKB 416.5 / 94.9 ps,
                                     FCLK 297.3 / 55.9 ps (limits 600 / 100 ps)
mode switch, shortest pulse          487 ps (SS), 489 ps (TT), 492 ps (FF), limit 450 ps;
                                     relock 5.04 us against 82.26 us
scan shift                           20 chains, 17,506 flops, every chain returns its pattern
SLVT share                           lane 5.7%, top 2.6%, overall 5.1%
utilization at placement             lane 58.7% (pass), top 53.3% (fail, 52% and one point)
views against flat timing            lane within the margin, top over it (below)
===================================  ==========================================================

The first pass of the own checks in the working folder stopped in flat timing,
the views check and the mode switch at every corner on the same fault:

.. code-block:: text

   flat_timing: func_a_SS: FAIL 10 drivers without parasitics and 0 partly annotated

The ten drivers are the second outputs of full adders that drive nothing
(``_26251_/SN`` and ``_39168_/CON`` in each lane, two carry outputs at the
top). They have no wire to extract. The three scripts now list drivers without
a net or a load apart and still fail on any driver of a loaded net without
parasitics. The clean run's own checks ran with that change.

The top's utilization check fails because the even chains hop further than the
chains of R08, and repair buffered 92 more nets at placement. The views
check fails on the top's inputs at SS in mode A:

.. code-block:: text

   visor_fsi func_a SS  +114.8 fe_data[498]  ...  over 212
   visor_fsi func_b SS  +111.0 fe_data[498]  ...  over 1
   visor_fsi func_a TT  +87.0 fe_data[498]   ...  over 1

The view's slack is larger than the flat slack because the 5% derate reaches
the view's delay arcs but not its setup arcs. No arc is missing, and the lane's
views stay within the margin (at most +57.0 ps). The bounded ports (resets and
mode_sel) are reported apart, 200 to 340 ps more slack in the views. Both
failures are listed in the README, and the integration notes give the margin
to keep.

Not run
-------

The ``-case`` targets of the own checks were not run on this layout. The
locked-state power was not measured on it. The mode switch ran one seed in
each direction.
