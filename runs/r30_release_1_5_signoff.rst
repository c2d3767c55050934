R30: release 1.5 signed off from one make signoff in a clean clone
===================================================================

Release 1.5 is commit ``53a2225``: R29's spares and hold trim, with two mends
of the top's RTL. A clean clone of ``620b275`` with an empty build folder first
built the lane by ``make final-lane lane-views PNR_THREADS=8 SYNTH_THREADS=8``.
Its routed DEF is ``bd6ae264e534f64a6d130eac566770a2``, R29's. The clone was
then brought to ``53a2225``, which changes the top's RTL, tests, documents and
the Makefile but no input of the lane, and one uninterrupted
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8
SYNTH_THREADS=8`` remade the lane's netlist and SDC views, built the top, ran
the sign-off command on both levels at both grades and in the locked state,
and ran the own checks. It took 4 hours 6 minutes, with R31 and the flat
timing runs below beside it for its last two hours. The top's routed DEF is
``5e0ad1385c033fe454359266a303e57a``, the same as a build of ``a4f017a``,
whose layout inputs are the same, in another checkout.

RTL mends
---------

A LANE_EN write that changed the register in the cycle in which a lane's
confirming check report was decided turned the lane off, but the sequencer
still loaded the deframer with active settings, because the settings took
``confirm_hit`` whatever ``switch_off`` was and the deactivation covered only a
lane already in LOCKED. The lane then delivered every frame at that phase until
a reset, a mode switch or a new lock. The settings now take a lock only when
the lane stays on. ``make lane-en-lock-test`` clears LANE_EN at offsets -6 and
-3 to +4 cycles from the decision, at LAGS 7 and 11, two seeds each. Before
the mend every run delivers at offset 0 alone:

.. code-block:: text

   BENCH FAIL: offset 0: subcarrier 0 delivered 4908 words and 10 frame starts
   in the ten frames after LANE_EN cleared lane 0
   lane-en-lock-test-case: all 4 runs fail at offset 0 alone, as they must

``fec_lock`` was cleared asynchronously by the FIFOs' FCLK reset, so either
reset changed it between FCLK edges. It is now cleared on the FCLK edge like
``fec_valid``, ``fec_sof`` and ``fec_id``. ``make fec-reset-test`` asserts
``lrst_n`` alone and ``frst_n`` alone at 20 points across an FCLK period with
every lane delivering, and checks that every FEC bus output changes only on an
FCLK rise and is low from the first rise after the fall. Before the mend all
40 resets fail:

.. code-block:: text

   BENCH FAIL: lrst_n alone: fec_lock (to 0000) changed at 17243.133 ns,
   0.973 ns after the latest FCLK rise at 17242.160 ns
   fec-reset-test-case: both runs fail at every reset, as they must

The reset still reaches the four output registers' D inputs without a
synchronizer, so a fall within their setup window can leave an output
metastable at that edge. A trial that cleared them from a two-flop FCLK copy of
the reset failed the locked testbench in 87 checks ("outputs not low during a
reset"), because the testbench requires the outputs low at the first falling
FCLK edge 0.6 ns after either reset falls. The integration notes (Resets) tell
the FEC to ignore the bus in that cycle.

The placed-lane check and flat timing now pass an unclocked register only
where it is a spare flop whose clock pin is on its own cluster's tie net
(``2ca44fd``, ``98f7431``). Those commits change no layout input, so the own
checks that they touch ran again on this build at ``98f7431`` (below).

Layout
------

==================================  =================  ======================
figure                              R29                R30
==================================  =================  ======================
top spare clusters                  20                 21
top spare flops, gates, tie cells   40, 240, 40        42, 252, 42
lane spare flops, gates (each)      6, 32              6, 32
top hold cells                      1,919              1,330
top repair buffers (``rebuffer*``)  7,633              8,014
top cell area                       3,592.4 um2        3,572.9 um2
top wire length                     460.2 mm           473.8 mm
utilization at placement, top       52.5%              52.5%
final ECO at the top                nothing to         sized 1 driver, 2 nets
                                    repair             routed again
==================================  =================  ======================

.. image:: images/r30_visor_fsi_spares.png
   :alt: The routed top of R30 with its 21 spare clusters ringed

The top's netlist is new, because its RTL changed, so its spare cover needs 21
clusters. At the top's final ECO, on OpenROAD's extraction at the 1,100 MHz
constraints, setup was +29.8 ps and hold +12.1 ps in func_a, and +115.8 ps and
+11.8 ps in func_b. The clock pin stage found no detour.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   SIGNOFF PASS visor_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   signoff 1.6d: visor_lane_1100 (block, asap7)
   SIGNOFF PASS visor_lane_1100: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   signoff 1.6d: visor_fsi (block, asap7)
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS visor_fsi: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   signoff 1.6d: visor_fsi_1100 (block, asap7)
   SIGNOFF PASS visor_fsi_1100: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The record check is not applicable in a run with ``--record``, which writes
the figures to ``runs/signoff.csv``. R31 compares with them.

========================  ==================  ==================  ==================  ==================
figure                    lane, 1,000 MHz     lane, 1,100 MHz     top, 1,000 MHz      top, 1,100 MHz
========================  ==================  ==================  ==================  ==================
setup func_a at SS        +95.4 ps            +17.0 ps            +133.2 ps           +42.2 ps
setup func_b at SS        +231.9 ps           +231.9 ps           +217.8 ps           +127.0 ps
setup shift at SS         +231.9 ps           +231.9 ps           +275.5 ps           +241.7 ps
hold at FF                +12.2 ps            +12.2 ps            +12.6 ps, shift     +12.6 ps, shift
                                                                  +0.8 ps             +0.8 ps
power, searching          16.05 mW            17.64 mW            158.04 mW           173.51 mW
power, locked             4.84 mW             5.31 mW             157.31 mW           172.70 mW
IR drop, worse rail,      0.353%              0.388%              1.588%              1.745%
searching
mutants, all / control    93.3% / 100%        93.3% / 100%        96.7% / 95.0%       96.7% / 95.0%
lines / branches          100% / 100%         100% / 100%         98.4% / 97.8%       98.4% / 97.8%
========================  ==================  ==================  ==================  ==================

The lane's figures are R29's, as its layout is. The top's hold in shift at FF
is +0.8 ps, on the path from ``u_lane0/m_smp_data[54]`` to
``u_channel0.cap_data[54]`` (R25: +12.8 ps). It passes, with the 10 ps hold
uncertainty inside it, but it is the thinnest margin of the release. The final
ECO repairs hold only where it misses, and the routing stage's hold repair and
trim work in func_a.

In the locked state the block takes 157.31 mW at 1,000 MHz, so release 1.3's
goal of 142.42 mW stays open (``signoff/pending``), and the other goal of that
run, 163.70 mW, passes.

Own checks
----------

``make signoff`` ran the own checks one after another in the clone, each with
its verdict, and all 20 passed:

.. code-block:: text

   views pass, fourstate pass, proof-report pass, formal pass (505 s),
   check-floorplan-visor_lane pass, check-floorplan-visor_fsi pass,
   check-cells pass, check-routed pass, check-spares pass,
   check-spares-case pass, clock-report-grades pass, scan-shift pass,
   scan-shift-top pass, flat-timing-grades pass (2,175 s), mode-switch pass,
   mode-switch-sweep-grades pass, check-views-grades pass,
   timing-model-derate-grades pass, power-breakdown pass,
   power-breakdown-case pass
   20 passed, 0 failed

The flat timing in this list ran the script of ``53a2225``, which still took
any constant clock pin as unclocked by intent. Its figures equal those below.


====================================  ==========================================
check                                 result
====================================  ==========================================
``fourstate``                         3,694 samples, none with unknown control
                                      bits
``formal``, ``proof-report``          every proof PASS
``check-floorplan-visor_*``           utilization at placement 57.5% in the lane
                                      and 52.5% at the top, spares included;
                                      lanes stacked with channels up to 2.19 um;
                                      spare flops on no chain
``check-cells``                       SLVT 9.8% in the lane, 4.4% at the top,
                                      8.8% overall
``check-spares``, ``-case``           every kind in each of the 21 and 2
                                      clusters; worst control cell 25.19 um at
                                      the top and 24.85 um in the lane; every bad
                                      copy fails with its cause
``clock-report-grades``               every tree pin at most 54.6 ps at TT (51.7
                                      ps in the functional modes), 66.3 ps and
                                      82.9 ps at SS
``scan-shift``, ``scan-shift-top``    all 20 chains return both patterns: 841
                                      and 843 flops in the lanes, 1,008 and 1,006
                                      at the top
``flat-timing-grades``                PASS at both grades (table below)
``mode-switch``                       shortest mux output pulse 484 ps at SS,
                                      489 ps at TT, 493 ps at FF; longest relock
                                      5.04 us against 82.26 us
``mode-switch-sweep-grades``          483 ps at SS and 492 ps at FF (1,000 MHz),
                                      438 ps and 447 ps (1,100 MHz), 32 phases
                                      each way
``check-views-grades``                no arc missing, largest difference +46.2
                                      ps at the top and +25.0 ps at the lane
``power-breakdown``                   spare leakage 44.9 nW at the top and 5.2 nW
                                      in each lane; the top's other figures are
                                      in the integration notes (Power and
                                      supply)
====================================  ==========================================

Flat timing through both levels, at ``98f7431`` in a second checkout on this
build's layouts and sign-off runs, exempted the 66 spare flops' clock pins
(24 in the lanes, 42 at the top) and nothing else:

=======  ==================  ==================  =================  ============================
mode     setup, 1,000 MHz    setup, 1,100 MHz    hold at FF         insertion / skew at SS
=======  ==================  ==================  =================  ============================
func_a   +108.0 ps           +17.0 ps            +12.6 ps           LCLKA 413.4 / 83.9 ps,
                                                                    FCLK 311.2 / 54.8 ps
func_b   +218.2 ps           +127.3 ps           +12.6 ps           LCLKB 409.4 / 81.2 ps
shift    +240.7 ps           +240.7 ps           +1.6 ps            -
=======  ==================  ==================  =================  ============================

At that commit ``make flat-timing-case-grades`` failed every bad input at both
grades, among them the two new ones:

.. code-block:: text

   flat_timing: func_a_SS: FAIL unclocked register clock pin
   u_lane0/spare_0_dff_0/CLK is on net u_lane0/spare_1_lo, not on its own
   cluster's tie net u_lane0/spare_0_lo or _hi
   flat_timing: func_a_SS: FAIL unclocked register clock pin
   u_lane0/u_check.close$_SDFF_PP0_/CLK belongs to u_lane0/u_check.close$_SDFF_PP0_,
   which is no spare cell

``make check-placed`` passed in all three modes (6 spare flop clock pins
exempted), and ``make check-placed-case`` failed on a spare flop clocked from
another cluster's tie net, a functional flop on a tie net and the lane's mode
A constraints with the check gate held off.

Not run or not met
------------------

- Flat timing and the placed-lane check at ``98f7431`` ran on copies of this
  build's layouts and sign-off runs in a second checkout, not in the clone.
- The reset's path to the FEC output registers' D inputs has no synchronizer,
  as above. Two more hazards of the same kind are known and not mended: the
  deframer's ``frame_open`` takes the FIFOs' line-side reset as a synchronous
  clear, so ``frst_n`` alone reaches its D input at a time unrelated to the
  line clock, and the enable of each FIFO macro's read-clock gate follows the
  FIFO pointers, which either reset clears at once. Their consumers are held in
  reset or hold no valid word then, and no test can show them in a simulation
  without delays.
- A LANE_EN clear one to four cycles after a lock decision lets ``fec_lock``
  pulse for one to four FCLK cycles with no frame after it, as the
  specification's timing of ``fec_lock`` implies.
