R32: release 1.6, the resets reach the FEC bus only through FCLK flops
=======================================================================

Release 1.6 is commit ``9f0a279``: release 1.5 with the reset paths of the
FIFOs and the FEC bus mended, a new top layout and a third pass of the top's
final ECO in shift. The lane's inputs are release 1.5's, and its routed DEF is
``bd6ae264e534f64a6d130eac566770a2`` again. The top was built by make in the
main checkout, from synthesis at ``90bb911`` and again through the final ECO
with the flow of ``9f0a279`` (the lane's ECO stage ran again too, because its
script changed, and gave the same DEF). Its routed DEF is
``f78ade8cc936c6832f34f951dc1427f9``. A clean clone of ``9f0a279`` took
copies of both layout folders, in which make found nothing to rebuild, and ran
the sign-off command on both levels at both grades, in the locked state and
with the release bars (R33), and the own checks, all with ``-j 7`` and two
runs side by side. A second clean clone of ``9f0a279`` with an empty build
folder rebuilt both DEFs the same (R33).

Cause and fix
-------------

Either reset used to clear both FIFO sides at once. ``lrst_n`` reached the
FCLK read side, and ``frst_n`` the line side, through the asynchronous clears
of the pointers, and the same two signals were the synchronous clears of
``fec_valid``, ``fec_sof``, ``fec_id`` and ``fec_lock``, of ``read_valid`` and
``read_sof`` and of the deframers' ``frame_open``. A reset that fell just
before an FCLK edge therefore changed those registers' D inputs, the macros'
read addresses and the read-clock gate enables inside their setup window.

Now each side takes the other side's reset only through a two-flop
synchronizer on its own clock (``a4c8496``):

- ``frst_n`` passes a synchronizer on FCLK that asserts on the clock too
  (``visor_sync_clear``). While it is low, the FCLK register ``fifo_req``
  asks the line side to empty its side, and holds the request until the line
  side's reset is seen back on FCLK.
- ``fifo_rst_line_n`` is a line register. It asserts at once with the line
  reset, which stops the line clock, and on the line clock for the request.
  The write pointers clear on the line clock, so they hold while the line
  clock is stopped and never move while the read side still runs.
- ``fifo_clr_fclk_n``, its copy on FCLK, clears the read pointers and the
  write pointer's synchronizer. Reads, the read-clock gate enables and the
  four outputs stop while ``fifo_read_en`` is low, the AND of the FCLK reset,
  ``fifo_clr_fclk_n`` and the inverted request.

The four outputs are low from the third FCLK rise after either reset falls
(the fourth when the fall meets the synchronizer's setup window), which the
locked testbench now allows, until the read side leaves reset. The locked
testbench passes its 12 runs in the simulator, and the four-state run passes.

The FIFO pointers, the full flags and the write pointers' synchronizers lost
their asynchronous resets, so they became scan flops, and the top's chains grew from 1,008 to 1,046 flops. The
crossings list now names ``frst_n``, ``fifo_req`` and ``fifo_rst_line_n`` as
synchronizers and the write pointer synchronizer's clear, and the SDC bounds
the two new crossings like the others (``90bb911``). The crossings check
passes its 16 items.

Tests
-----

``make reset-crossing-test`` (``tests/reset_crossing``) drops ``lrst_n``
alone at 20 points of an FCLK period and ``frst_n`` alone at 20 points of an
FCLK period and of a line period, with every lane locked and delivering. It
fails on any change of the D inputs of the FEC bus registers and of the FCLK
registers behind them outside the time step of an FCLK rise, and for
``frst_n`` on any change of the line registers that it reaches outside a line
rise, and it checks the words on the bus. On the mended RTL the outputs go
low at the third FCLK rise at every offset, two to eight words arrive after
the fall and all match the scoreboard, and the read side leaves reset at rise
12 after ``frst_n`` and 15 to 17 after ``lrst_n``.

A copy of the bench that watched the old names ran once on the RTL of
``7b1ff3c``, before the mend. All three runs failed at 20 of 20 offsets, by
changes off their clock alone:

.. code-block:: text

   lrst_n alone: fifo_arst_fclk_n changed at 17774.069 ns, 0.973 ns after
   the latest fec_clk rise at 17773.096 ns   (44 FCLK changes per reset)
   frst_n alone: 46 FCLK and 26 line changes per reset
   0 passed, 3 failed

``make reset-crossing-test-case`` puts the unmended paths back into a copy of
the mended RTL, one line each: a read enable that also takes both reset pins,
and a line-side FIFO reset that ``frst_n`` clears at once. Each fails at every
offset by D inputs off their clock and nothing else. The FEC reset test now
expects the outputs low from the third FCLK rise, and the line reset test
checks the outputs from the third SCLK rise after the power-up reset, since
SCLK clocks the FEC side in test mode (``99b7b4a``). CI at ``9f0a279`` had
failed that test at every seed with ``fec_valid xxxx or fec_lock xxxx
unknown`` at 10 ns.

Layout
------

==================================  =================  ======================
figure                              R30                R32
==================================  =================  ======================
top spare clusters                  21                 19
top hold cells                      1,330              3,407
top repair buffers (``rebuffer*``)  8,014              8,138
top cell area                       3,572.9 um2        3,776.5 um2
top wire length                     473.8 mm           464.2 mm
utilization at placement, top       52.5%              52.6%
top scan chains                     1,008, 1,006       1,046, 1,044
SLVT share, top and overall         4.4%, 8.8%         3.9%, 8.6%
==================================  =================  ======================

.. image:: images/r32_visor_fsi_final.png
   :alt: The routed top of R32 with its 19 spare clusters ringed

The first sign-off timing of this layout, without the shift pass, failed hold
in shift at every corner (28 endpoints at FF, worst -31.2 ps), all from
``write_gray`` to ``u_write_ptr_sync.stage[0]``. The write pointers are now
scan flops on the line clock's branch, and in shift they reach their
synchronizers on the FCLK branch. The top's final ECO now runs a third pass in
shift, which repairs hold where it misses. With the 15 ps margin of the other
passes it took in hundreds of scan inputs that met hold and added 2,107 hold
buffers, so the shift pass uses 8 ps and added 1,483 (2,457 nets routed
again). On the ECO's own extraction at the 1,100 MHz constraints, func_a had
setup +23.0 ps and hold +11.9 ps before its design-rule repair (1,690 nets
routed again), func_b needed nothing, and shift went from -26.4 ps to
+14.6 ps.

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
   SIGNOFF PASS visor_lane_1100-locked: 27 passed
   SIGNOFF PARTIAL visor_fsi-locked (not signed off): 2 passed; open: goals
   SIGNOFF PARTIAL visor_fsi_1100-locked (not signed off): 2 passed

The first whole run of the top at 1,000 MHz started beside the lane's run,
which its power, drop and levels checks read, and failed them with ``there is
no file build/signoff/visor_lane/report.json``. It ran again once the lane's
run had ended, and every top run waited for the lane run of its grade and
state from then on.

========================  ==================  ==================  ==================  ==================
figure                    lane, 1,000 MHz     lane, 1,100 MHz     top, 1,000 MHz      top, 1,100 MHz
========================  ==================  ==================  ==================  ==================
setup func_a at SS        +95.4 ps            +17.0 ps            +119.8 ps           +28.8 ps
setup func_b at SS        +231.9 ps           +231.9 ps           +171.9 ps           +80.9 ps
setup shift at SS         +231.9 ps           +231.9 ps           +293.5 ps           +240.2 ps
hold at FF                +12.2 ps            +12.2 ps            +12.1 ps (shift     +12.1 ps (shift
                                                                  +14.0 ps)           +14.0 ps)
power, searching          16.05 mW            17.64 mW            158.18 mW           173.67 mW
power, locked             4.84 mW             5.31 mW             157.86 mW           173.30 mW
IR drop, worse rail,      0.353%              0.388%              1.588%              1.745%
searching
========================  ==================  ==================  ==================  ==================

The lane's figures are R30's, as its layout is. The top's hold in shift at FF,
+0.8 ps in R30, is now +14.0 ps. In the locked state the block takes
157.86 mW at 1,000 MHz, so release 1.3's goal of 142.42 mW stays open
(``signoff/pending``), and the other goal of that run, 163.70 mW, passes.

Own checks
----------

The own checks ran in the clone in three groups with ``scripts/run_steps.sh``,
each group after the runs that it reads, in the order of ``make signoff``'s
list, and all 20 passed:

.. code-block:: text

   views pass, fourstate pass, proof-report pass, formal pass (484 s),
   check-floorplan-visor_lane pass, check-floorplan-visor_fsi pass,
   check-cells pass, check-routed pass, check-spares pass,
   check-spares-case pass, scan-shift pass, scan-shift-top pass,
   timing-model-derate-grades pass                       13 passed, 0 failed
   clock-report-grades pass, flat-timing-grades pass (2,522 s),
   mode-switch pass, mode-switch-sweep-grades pass,
   check-views-grades pass                                5 passed, 0 failed
   power-breakdown pass, power-breakdown-case pass        2 passed, 0 failed

====================================  ==========================================
check                                 result
====================================  ==========================================
``fourstate``                         3,694 samples, none with unknown control
                                      bits
``formal``, ``proof-report``          every proof PASS
``check-floorplan-visor_*``           utilization at placement 57.5% in the lane
                                      and 52.6% at the top, spares included;
                                      4,182 top scan flops on 4 chains, 19 spare
                                      flops on none
``check-cells``                       SLVT 9.8% in the lane, 3.9% at the top,
                                      8.6% overall
``check-spares``, ``-case``           every kind in each of the 19 and 2
                                      clusters; worst control cell 25.81 um at
                                      the top and 24.85 um in the lane
``clock-report-grades``               every tree pin at most 54.6 ps at TT (47.7
                                      ps in the functional modes), 60.2 ps at SS
                                      in the functional modes
``scan-shift``, ``scan-shift-top``    all 20 chains return both patterns: 841
                                      and 843 flops in the lanes, 1,046 and 1,044
                                      at the top, 17,662 in all
``flat-timing-grades``                PASS at both grades (table below)
``mode-switch``                       shortest mux output pulse 484 ps at SS,
                                      489 ps at TT, 491 ps at FF; longest relock
                                      5.04 us against 82.26 us
``mode-switch-sweep-grades``          483 ps at SS and 490 ps at FF (1,000 MHz),
                                      438 ps and 445 ps (1,100 MHz), 32 phases
                                      each way
``check-views-grades``                no arc missing, largest difference +47.3
                                      ps at the top and +25.0 ps at the lane
``power-breakdown``                   spare leakage 40.6 nW at the top and 5.2 nW
                                      in each lane; top registers, logic, repair
                                      and hold buffers 7.5 mW searching and
                                      17.3 mW locked
====================================  ==========================================

Flat timing through both levels exempted the 62 spare flops' clock pins (24
in the lanes, 38 at the top) and nothing else:

=======  ==================  ==================  =================  ============================
mode     setup, 1,000 MHz    setup, 1,100 MHz    hold at FF         insertion / skew at SS
=======  ==================  ==================  =================  ============================
func_a   +108.0 ps           +17.0 ps            +12.1 ps           LCLKA 434.5 / 85.5 ps,
                                                                    FCLK 336.5 / 55.8 ps
func_b   +171.9 ps           +80.9 ps            +12.6 ps           LCLKB 414.9 / 83.6 ps
shift    +240.7 ps           +240.2 ps           +12.6 ps           -
=======  ==================  ==================  =================  ============================

The new clock trees put FCLK's latest register pin 25 ps later than R30's
(336.5 ps against 311.2 ps, at ``u_channel1.u_fifo.fec_data[99]``) and its
mean arrival 27.7 ps later (311.4 ps against 283.7 ps). Both are within the
limits, and the integration notes give the new mean for balancing the FEC's
clock.

Not run or not met
------------------

- The lane was not rebuilt in the clone. Its layout folder is the main
  checkout's, whose DEF equals R30's, and make found it up to date.
- The reset-crossing test runs one seed, sweeps the line phase in mode A only,
  and cannot show the fourth FCLK rise that a fall in the synchronizer's setup
  window gives, since the simulation has no delays. ``fec_id`` never changes
  between frames in its runs.
- FCLK must run while a reset is low. A reset pulse with FCLK stopped is not
  taken by the FCLK side, and no test covers it.
- The shift pass of the final ECO adds 1,483 hold buffers, where 28
  endpoints missed. The repair raises every endpoint under its margin, and a
  count on the routed database found the new hold cells driving 708 flop D
  inputs, 125 scan inputs, about 250 gate inputs and, for the rest, further
  hold cells. The D inputs are paths between clock branches, whose hold the
  scan flops time in shift too, and R30's thinnest, +0.8 ps, is among them. A
  repair of the 28 synchronizer inputs alone was not tried. Sign-off passes
  setup in every mode with the added cells.
