R09: fixed outlines and pins, even top chains
=============================================

Both levels were built from an empty build folder and rebuilt from the
floorplan after each of three changes to the flow: the outlines, the lane and macro places and every signal pin became
fixed figures in the level settings, the top's scan flops were stitched into
four even chains, and each timing view now checks that it was written with one
corner loaded. The lane's routed DEF, GDS and netlist came out byte for byte
as in R07. The top's DIEAREA and PINS are those of R08, but its cells differ,
because its chains were stitched again.

Fixed outline
-------------

The floorplan used to size the lane from its synthesized cell area and the top
from its parts. It now draws the die and core that the settings give, places
the lanes and macros at their planned origins and every pin from the level's
pin table (``flow/visor_lane.pins.tcl``, ``flow/visor_fsi.pins.tcl``, written by
``scripts/pin_table.tcl`` from the routed layouts of R07 and R08). Both
floorplans, after the power grid, gave the DEF of R07 and R08 byte for byte.

The floorplan stops where the synthesized cells, grown as planned, would fill
more of the rows than the planned utilization and one point:

=======  ============  =========  ========  =========  ==========  ================
level    cells (um2)   growth     rows      expected   ceiling     cells it allows
=======  ============  =========  ========  =========  ==========  ================
lane     3,476.6       1.11       6,655     58.0%      59%         3,537.6 um2
top      2,214.8       1.63       6,846     52.7%      53%         2,226.0 um2
=======  ============  =========  ========  =========  ==========  ================

The top's growth is the one measured from synthesis to placement in R08. With
2% more lane cell area (``make check-floorplan-case``) the floorplan stops:

.. code-block:: text

   floorplan: the cells no longer fit the fixed outline: 3476.6 um2 would fill
   59.1% of the rows, more than 58% and one point allow (3468.2 um2)

The floorplan check now also holds the layout's die and core to the settings,
the settings' outline to the limits' die area and, at the top, to 1.5:1 with
the long edge north, and every pin to its table row. On the same case target
it fails a lane outline one site wider:

.. code-block:: text

   check_floorplan: FAIL the settings' outline of 6899.0 um2 is over the limit of 6897 um2
   check_floorplan: FAIL the layout's outline differs from the fixed figures

A lane netlist with ``m_pk_group`` turned from an output into a wire (edited
by hand in a scratch folder, not committed) went through the floorplan with
the four rows reported and left empty, and its other 351 pins came out as in
the table.

Top scan chains
---------------

========  ==================================  ==================================
chain     R08                                 R09
========  ==================================  ==================================
16        1,161 line flops                    1,007 line flops
17        1,161 line flops                    1,007 line flops
18        1,160 line flops                    1,007 line flops
19        544 FCLK flops                      461 line flops, latch, 544 FCLK flops
========  ==================================  ==================================

The longest chain of the block falls from 1,161 to 1,007 flops. Chain 19
passes from ``u_channel2.u_fifo.sof_flag[14]`` on the line clock into the FCLK
flops through ``scan_lockup_19_0``, a latch that is open while its clock is
low. Repair after the clock tree sized it to DLLx3 in SLVT.

The first run of the top's slack check on this layout failed in func_b:

.. code-block:: text

   fail setup/func_b/SS: -0.35977 ns (at least 0), scan_lockup_19_0/Q to
   u_channel2.u_fifo.fec_data[11]$_DFF_P_/SI; 1 of 10721 endpoints miss

The timer checks the FCLK flop's scan input in operation too, where
``scan_en`` holds the flop on its functional input, so the latch made a
path from LCLKB into FCLK. It now has the 800 ps bound and the cut hold check
of the other line to FCLK crossings. The top rebuilt so passed slack and
crossings, and a second and third partial run on that layout passed these
checks:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 25 s
       note: latches that are listed: 1
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  constrained  26 of 26 items passed, 661 s
   PASS  exceptions   3 of 3 items passed, 661 s
   PASS  sdc          32 of 32 items passed, 662 s
   PASS  placement    4 of 4 items passed, 14 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  clocks       21 of 21 items passed, 698 s

Flat timing on that layout passed every session, but the latch set the skew
of both line clocks. The tree builder had given it a leaf buffer of its own,
so its clock pin was the earliest of all:

.. code-block:: text

   func_b_SS: LCLKB, all: latest 418.9 ps late at u_clock_mux.u_rst_b.stage[0]$_DFF_PN0_/CLK,
   earliest 320.6 ps early at scan_lockup_19_0/CLK, spread 98.3 ps

After the tree is built, the latch now joins the leaf of the flop that drives
it and its own buffer is removed. The final top, rebuilt with that, passed
the slack and crossings checks again:

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 94 s
   PASS  slack        72 of 72 items passed, 172 s
   figures: period_ns=1 setup_slack_ns=0.10798 hold_slack_ns=0.011672

==========================  ==========  ==============  ==========
top                         R08         latch on own    R09
                                        leaf
==========================  ==========  ==============  ==========
setup func_a, SS            +95.5 ps    +123.6 ps       +108.0 ps
setup func_b, SS            +128.6 ps   +131.8 ps       +125.9 ps
setup shift, SS             +297.1 ps   +269.3 ps       +258.5 ps
setup shift, FF             +344.1 ps   +326.2 ps       +319.0 ps
hold, FF (every mode)       +12.2 ps    +11.6 ps        +11.7 ps
hold shift, SS              +43.8 ps    +36.1 ps        +36.4 ps
flat skew LCLKA, func_a     79.3 ps     88.9 ps         85.7 ps
flat skew LCLKB, func_b     84.6 ps     98.3 ps         94.6 ps
==========================  ==========  ==============  ==========

A last partial run on the final top passed placement, structure (the latch
listed), equiv, electrical, clocks, exceptions, constrained and sdc, with
3,640 um2 of cells (3,662 in R08), 23.4 ps of clock slew and 12.7 ps of port
skew (9.6 ps in R08).

Flat timing of the final top with the lane (``make flat-timing`` on the two
slack runs) passed every session:

=========  ==========  ==========  ====================================
mode       setup SS    hold FF     line clock through both levels
=========  ==========  ==========  ====================================
func_a     +33.6 ps    +9.7 ps     LCLKA 410.7 ps, skew 85.7 ps
func_b     +126.5 ps   +11.5 ps    LCLKB 416.4 ps, skew 94.6 ps
shift      +240.3 ps   +11.5 ps
=========  ==========  ==========  ====================================

FCLK reads 268.7 ps of insertion and 50.7 ps of skew. Flat hold in func_a is
1.8 ps below the levels' own figures (+11.5 and +11.7 ps).

The latch no longer sets either skew, but both stay above R08's. The earliest
line clock pin is now ``u_channel2.u_fifo.sof_flag[33]`` in the south-east
corner (325.0 ps for LCLKA, 321.8 ps for LCLKB), whose leaf the restitched
placement put early. LCLKB keeps 5.4 ps of margin to the limit in func_b.

In shift the final latch has +2,154 ps of setup at SS and +2,545 ps of hold at
FF into the FCLK flop, and the path into it +80.3 ps (SS) and +30.7 ps (FF) of
hold. ``make scan-shift-top`` returned both patterns through all 20 chains of
the routed netlists (17,586 flops, 12 s, zero-delay cells), and ``make
scan-shift-top-case`` failed each of its four cases, the new one holding the
latch closed (chain 19).

Timing views
------------

Each view is written in a session of its own, and every library whose name
carries a corner was of that corner (lane: 15; top: 16 with the lane's view,
and the two typical-only macro views). ``make timing-view-case`` stops the top's
fast view when the lane's slow view is named instead. The clock-to-output of
the final views confirms one corner each:

=======================================  ==========  ==========  ==========
arc (first table entry)                  SS          TT          FF
=======================================  ==========  ==========  ==========
lane, lclka to ``m_pk_valid``            361.4 ps    262.3 ps    206.6 ps
top, fclk to ``fec_valid[0]``            409.9 ps    291.9 ps    224.9 ps
=======================================  ==========  ==========  ==========

Not run
-------

Neither whole sign-off run was repeated. On the final top only slack,
crossings, flat timing, scan shift and the checks of the last partial run
above ran, with a slack-only run of the lane beside them, so drc, lvs, power,
ir, gatesim, rtl and the rest stand as in R08 for a layout that is no longer
the top's. The lane's layout is that of R07, byte for byte. Mode switch and
the four-state run were not repeated. ``make check-routed`` passed on both
final levels, and ``make check-cells`` on the layout before the leaf move
(SLVT 3.2% at the top, 4.0% overall). The scan shift simulation has no cell
delays, so shift timing rests on the slack check alone. The lane's 4-bit
``m_pk_group`` was turned into a wire only in a scratch netlist. No RTL was
changed.
