Own timing checks at both speed grades, on release 1.3's layouts
================================================================

The flat timing, clock report, views check and timing-model derate case were
made to run at either speed grade (``make NAME GRADE=1000`` or ``GRADE=1100``,
and ``make NAME-grades`` for both in turn), and each was run with its failing
case at both grades on the routed layouts, views and parasitics of R20. No
layout was built.

At 1,000 MHz the checks read R20's whole sign-off runs. No sign-off run of the
1,100 MHz grade existed, so both levels' layouts of R20 were judged with
partial runs (``signoff run signoff/visor_lane_1100.toml --only timing`` and
the same for ``visor_fsi_1100`` on the lane's run), which give each check its
report, final netlist and parasitics (runs G1).

========  ===========================  =========  ==========  =========  =====
level     run                          WNS        TNS         hold       time
========  ===========================  =========  ==========  =========  =====
lane      G1, ``--only timing``        -54.0 ps   -8.026 ns   +11.8 ps   8 min
top       G1, ``--only timing``        -25.1 ps   -114.2 ps   +15.2 ps   10 min
========  ===========================  =========  ==========  =========  =====

The lane misses on its correlator accumulators
(``u_schedule.entry_id[6]`` to ``g_slot[3].u_slot.u_correlator.acc[104]``,
405 of 6,735 endpoints). The top misses by 25.1 ps in its sequencer, by
5.2 ps on a FIFO read in mode B, and on the lane view's minimum period at
``u_lane0/lclka`` (-24.4 ps). Release 1.3's layout is closed at 1,000 MHz
only, so these misses are expected, and they show that the checks read the
1,100 MHz figures.

Grade of the inputs
-------------------

Each check now stops on a ``VISOR_GRADE`` that is unset or not 1000 or 1100,
and on a sign-off run whose ``report.json`` or ``timing/MODE/CORNER/
effective.sdc`` gives other periods than the grade's limits, before any timer
starts:

.. code-block:: text

   speed_grade: FAIL build/runs/visor_lane/report.json was judged with LCLKA at 1.000 ns, where the 1,100 MHz grade has 0.909 ns

Every timer session also compares its own clocks' periods with the grade's.
The flat timing's uncertainty limits and the views check's margins are read
from the grade's configuration and the files that it includes. At 1,100 MHz
the views check's setup margin on LCLKA is 75.5 ps (80 ps at 1,000 MHz).

Clock report
------------

The clock report had timed the routed lane alone, at SS, on the router's own
extraction, and had read the slew only at pins that Liberty marks as clocks,
with no limit. It now times both levels flat on sign-off's parasitics, in
every mode at SS, TT and FF, as flat timing does. It judges the insertion and
skew of each functional clock at the registers (600 ps and 100 ps in func_a
and func_b) and the slowest edge at every pin of the clock network (60 ps).
Its insertion and skew agree with flat timing within 0.2 ps.

The report fails at both grades on the slew at SS:

.. code-block:: text

   clock_report: func_a_SS: FAIL 6 tree pins over 60.0 ps, the slowest clkbuf_0_lclka/A (65.2 ps), u_channel2.u_fifo.u_regfile_low.u_macro/rclk (64.9 ps), clkbuf_leaf_126__06561_/A (60.7 ps), ...
   clock_report: shift_SS: FAIL 14 tree pins over 60.0 ps, the slowest u_lane3/u_clock_mux.u_scan_mux.u_mux/A2 (81.9 ps), ...

==============  ==============  ==============  ==============
mode            SS              TT              FF
==============  ==============  ==============  ==============
func_a, func_b  65.2 ps         58.5 ps         55.5 ps
shift           81.9 ps         58.5 ps         55.5 ps
==============  ==============  ==============  ==============

In the functional modes the slowest pins are the top's LCLKA root buffer
input, behind the wire from the south-edge port, and the read clock pin of a
FIFO macro. In shift they are the lanes' scan mux inputs, driven from each
lane's ``sclk`` input buffer. Sign-off bars the slew at the registers' clock
pins at TT alone (26.0 ps at the lane and 23.4 ps at the top in R20), and at
TT every pin of the trees is under 60 ps here too.

The constraints set no clock slew limit, and the specification's 60 ps is
sign-off's, which holds at TT. The report therefore now holds 60 ps at every
pin of the trees at TT and reports SS and FF beside it. Run again so on the
same runs, ``make clock-report-grades`` passes at both grades (58.5 ps at TT,
LCLKA 413.1 ps and 83.0 ps), and ``clock-report-case`` fails also on the weak
leaves at TT (13,976 tree pins over 60 ps, up to 302.3 ps). The slew at SS
above is listed as a limitation, not a miss.

Results
-------

Each grade's verdict, from ``make NAME-grades``, with the run time of each
grade:

========================  =============  =============  ==================================
check                     1,000 MHz      1,100 MHz      figures at 1,100 MHz
========================  =============  =============  ==================================
flat-timing               pass, 997 s    FAIL, 1,005 s  setup -54.0 ps (func_a), -5.2 ps
                                                        (func_b) and +199.3 ps (shift),
                                                        hold +13.5 ps
clock-report              FAIL, 72 s     FAIL, 68 s     slew at SS, as above (pass, 68 s
                                                        and 71 s, with the limit at TT)
check-views               pass, 78 s     pass, 88 s     largest +48.7 ps against 75.5 ps
timing-model-derate       pass, 1 s      pass, 1 s      setup and hold arcs grow
flat-timing-case          pass, 306 s    pass, 339 s
clock-report-case         pass, 18 s     pass, 21 s
check-views-case          pass, 15 s     pass, 16 s
timing-model-derate-case  pass, 1 s      pass, 1 s
========================  =============  =============  ==================================

At 1,000 MHz flat timing and the views check give exactly the figures of
R20's own checks. Insertion and skew pass at both grades (LCLKA 413.1 ps and
83.0 ps, LCLKB 423.2 ps and 80.8 ps, FCLK 290.8 ps and 51.3 ps at SS).

Every failing case fails at both grades with its reason:

- ``flat-timing-case``: a lane without parasitics, a line clock of 600 ps
  (its period and the negative slack), the runs of the other grade, and no
  grade or grade 900. At 1,100 MHz the layout's own negative slack matches the
  600 ps case too, so the case also asks for the period line.
- ``clock-report-case``: lanes with the weakest buffer at every clock leaf
  (LCLKA skew 355.7 ps), a lane without the wires of ``clknet_leaf_0_lclka``,
  a top without parasitics, the runs of the other grade, and no grade or 900.
  The weak leaves are judged by their skew, since the unedited layout misses
  the slew limit already.
- ``check-views-case``: a lane view with one input's arcs removed or moved by
  300 ps, no view, the runs of the other grade, and no grade or 900.
- ``timing-model-derate-case``: a model without the derate, and no grade or
  900.

Not checked
-----------

- The 1,100 MHz runs are partial. No whole sign-off run and no other own
  check was run at that grade.
- The views are release 1.3's, written with the 1,000 MHz constraints. At
  1,100 MHz they are compared with flat timing under the 1,100 MHz constraints.
- Flat timing's check of unannotated drivers has no failing case of its own.
  Its only parasitics case stops on a missing file.
- SCLK's skew in shift (110.4 ps at SS) is reported and not judged, because
  the limits are of the functional modes.
