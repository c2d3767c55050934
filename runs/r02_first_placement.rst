R02: first placement of both levels (LAGS 8)
============================================

This run took both levels from synthesis through floorplan, grid, scan swap,
global placement with scan stitching and detailed placement, on the first
complete RTL at LAGS 8 (26,512 lane cells in that version). Timing is at SS with
the 5% derates, the uncertainties and scan flops in, and ideal clocks. The top
was placed with the lanes as abstracts and without their timing views, so its
figures leave out every path into and out of a lane.

.. image:: images/r02_visor_lane_place.png
   :width: 600

.. image:: images/r02_visor_fsi_place.png
   :width: 500

Results
-------

=====  ===========  =========  =========  =========  ==========
level  utilization  func_a     func_b     shift      SLVT share
=====  ===========  =========  =========  =========  ==========
lane   58.3%        -2.2 ps    +236.5 ps  +236.5 ps  7.7%
top    28.5%        +49.0 ps   +125.8 ps  +125.8 ps  5%
=====  ===========  =========  =========  =========  ==========

The lane's worst path runs from a slot's alignment select (fanout 22) through
the negate and adder chain into the correlator's sum register::

  Startpoint: g_slot[1].u_slot.align[1]$_DFFE_PP_
  Endpoint: g_slot[1].u_slot.u_correlator.sums_q[18]$_SDFF_PP0_
      22   15.2   82.0   39.2  193.5 ^ _46069_/Y (INVx2_ASAP7_75t_SL)
                             941.9   data arrival time

The top's worst path is the sequencer's next-ID search (about 880 ps of
logic, ``pointer_id`` to ``pointer_next_id``). Congestion was low at both
levels (2% of the lane's bins above 100% demand).

Diagnosis
---------

The lane is within 0.3% of the period, so no RTL change was needed for the
trial netlist. The top missed its utilization target by far. Its die
(300.9 x 200.6 um) was set by the height of the lane stack, and the 1.5:1
aspect then fixed the width, which left about 10,300 um2 of rows for 2,924 um2
of cells. The open rows lay in the deframer channels (2,690 um2), the spine
(2,370), the corner below the FIFO column (1,900), the north strip (1,200), the
gap between the macro halves (1,000) and the FIFO channel (720).

Fix that followed
-----------------

LAGS was set to 7 from the synthesis counts (R01), which lowers the lane and so
the die. The floorplan was then redrawn from the sum of its parts (R03).

Not run: clock tree, routing, hold at the fast corner, and timing through the
lanes at the top.
