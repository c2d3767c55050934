R03: floorplans at LAGS 7 and top timing through the lane views
================================================================

After LAGS was set to 7 (R01), the lane was re-synthesized (24,234 cells,
3,477 um2, 7.4% SLVT) and both floorplans were redrawn from the sum of their
parts. The top was placed with the lane's abstract and its Liberty views,
written from the placed lane one corner per session, so lane paths are timed at
the top for the first time. Timing is at SS with the 5% derates, scan flops in
and ideal clocks.

.. image:: ../doc/images/visor_fsi_place.png
   :width: 500

Outline
-------

The top's width is the sum of the parts across it, and its height is the width
over 1.5.

=============================  ==========  =============================================
part                           width um    from
=============================  ==========  =============================================
margin and grid offset         1.15
lane                           160.65      155 rows at 58%
spine                          10.04       794 um2 of logic at about 55%, with keep-outs
lookahead block                87.57       4 macros of 16.72, 2 deframer channels of 9.78
gap to the FIFO column         1.14        backs of two macros
FIFO column                    18.92       2 macros of 8.36 across a 2.20 channel
core edge and margin           1.23
total                          280.69      height 187.11
=============================  ==========  =============================================

The lane stack is 4 x 42.93 um with three plain channels of 2.19 um (178.29 um),
under a 6.59 um north strip that holds the 514 front-end input buffers.

Results
-------

=====  ===========  ==========  ==========  ==========
level  utilization  func_a      func_b      shift
=====  ===========  ==========  ==========  ==========
lane   58.4%        -38.7 ps    +235.1 ps   +235.1 ps
top    50.1%        +6.1 ps     +6.1 ps     +91.1 ps
=====  ===========  ==========  ==========  ==========

The top's open rows fell from 10,272 um2 (R02) to 7,134 um2, so utilization
rose from 28.5% to 50.1%. The clock tree and the hold cells still to come add
about 150 um2, which brings it to about 52% (an estimate, not a run).

The lane's worst path is the tap select of slot 0 (fanout 21 and 31) into the
sign pick and the seven-level sum tree of its correlator, 3.9% of the period::

  Startpoint: g_slot[0].u_slot.entry
  Endpoint:   g_slot[0].u_slot.u_correlator.sums_q[18]
  slack -38.7 ps, TNS -57.9 ps over 6 ends

The top's worst path is the FEC output register to its port, 463.9 of the
470 ps left inside the 500 ps output budget.

Fault found and fixed
---------------------

The first top placement of this run put repeater chains on the front-end nets.
Those nets cross the lanes on M7, where there are no rows, so the chains piled
up in the north strip and lane 3's sample pins arrived at 870 ps, against the
lane's 550 ps input budget. One BUFx6f under each front-end port, kept with
its net on M7, brought every lane's sample pins to 458 ps or earlier and cut
110 um2 of cells.

Not run here: hold at FF, the TT and FF views at the top, the clock tree,
routing and flat timing. The lane views come from the placed lane with ideal
clocks, so they must be written again from the routed lane.
