R34: release 1.7, the top's hold and design-rule repairs without cells that no end needs
==========================================================================================

Release 1.7 is commit ``f5a471a``: release 1.6's RTL, constraints, outline,
pins and lane, with a new top layout from a changed routing stage and final
ECO. Make built both levels in the main checkout, the lane from synthesis
(``8c3a9da``, whose lane inputs are those of ``f5a471a``) and the top from
synthesis at ``f5a471a``, all at 8 threads. The lane's routed DEF is
``bd6ae264e534f64a6d130eac566770a2`` again, and the top's is
``4857ab3656d109e8633cdf8e39ee6e53``. A clean clone of ``f5a471a`` took copies
of both layout folders and ran the sign-off command on both levels at both
grades and in the locked state, with ``--record``, and the own checks; R35 is
its release run.

Cause
-----

Release 1.6 raised the block's locked-state power at 1,000 MHz from 157.31 mW
(R30) to 157.86 mW (R32). The top's hold cells had gone from 1,330 to 3,407,
1,483 of them from a third pass of the final ECO in ``shift``. Two causes were
found, one in the routing stage and one in the ECO.

**Hold cells of the FIFO crossings.** In ``shift`` SCLK clocks both sides of
the FIFO pointers' synchronizers, whose hold the functional modes leave
untimed. The clock-tree stage's repair in ``shift`` padded the 28 ends from
``write_gray`` to ``u_write_ptr_sync.stage[0]`` to 15 ps or more at FF on
placement estimates. The routing stage then took those cells out again. Its
hold trim times mode A, where the pointer's path from the line clock has no
hold check and the synchronizer clear's path on FCLK, through the same cells,
meets hold by far, so their slack looked spare. Timed in ``shift`` on R32's
own databases, the 28 ends met hold after the clock-tree stage (worst
+15.0 ps) and missed it after routing (worst -26.5 ps at FF, on the router's
extraction). R32's shift pass then padded every end in ``shift`` under 8 ps.

**The design-rule fallback of the ECO.** The first ECO pass sizes up the
buffers that drive a net over a slew or load limit, and runs the whole
design-rule repair only for what is left. In R32 and in this release's first
build, the last such driver was a hold cell (``hold22424``, HB1xp67, on a
43 um net into a repair buffer), which that loop could not size, so the whole
repair ran for that one net and put 766 buffers on 475 nets in R32, and 773
(549 ``max_length``, 224 ``load_slew``) on 481 nets in the first build.

Fix
---

- The routing stage's hold trim keeps a hold cell when a start in its fan-in
  runs on a clock that none of its ends runs on (``8c3a9da``). In this build
  it kept 43 such cells and took out 1,858 others.
- Every pass of the final ECO pads only the ends that miss hold, by its
  margin: their capture clock pins take the margin as extra hold uncertainty
  while the repair runs with none, and the router's option to keep no slack in
  hand at ends that meet hold comes from ``tools/`` (``66fc5e4``, ``8c3a9da``,
  ``f5a471a``). On a copy of R32's database before its ECO, in ``shift``, this
  repair inserted 28 hold buffers for the 28 ends, where the router's repair
  without the option inserted 1,018.
- A hold cell that drives a net over a limit takes the two-drive buffer of its
  Vt in the ECO's sizing loop (``f5a471a``). On this build the loop sized both
  drivers over a limit in one round and 7 nets were routed again.

Builds
------

The first build had the routing stage's and the ECO's hold changes alone
(``8c3a9da``, DEF ``29920ece16c6e78f19e77a29d68d754f``). Its shift pass found
nothing to repair (hold +12.1 ps on the ECO's extraction), and it kept 1,967
hold cells, but the first ECO pass still ran the whole design-rule repair, and
its locked run (``signoff/visor_fsi-locked.toml --only power,ir,goals``) gave
157.72 mW. The breakdown of that run against a locked run of R30's layout at
``53a2225`` (which gave R30's 157.31 mW again) found the rise in the 566
``max_length`` and 453 ``load_slew`` cells, 0.52 mW and 0.35 mW against
0.03 mW each in R30 with 47 and 229 of them, and in the hold cells, 0.31 mW
against 0.22 mW. The second build (``f5a471a``) is release 1.7. The lane's ECO
ran again for the changed script and gave the same DEF.

==================================  ===============  ===============  ===============
figure                              R30              R32              R34
==================================  ===============  ===============  ===============
top hold cells                      1,330            3,407            1,967
top repair buffers (``rebuffer*``)  8,014            8,138            8,138
``max_length`` and ``load_slew``    47 and 229       574 and 438      17 and 229
top cell area                       3,572.9 um2      3,776.5 um2      3,605.9 um2
top wire length                     473.8 mm         464.2 mm         462.9 mm
utilization at placement, top       52.5%            52.6%            52.6%
SLVT share, top and overall         4.4%, 8.8%       3.9%, 8.6%       4.1%, 8.7%
==================================  ===============  ===============  ===============

Stages up to the clock tree are R32's: the top's synthesized netlist and its
placed and clock-tree databases are byte for byte R32's. The ECO's passes on its own extraction at the 1,100 MHz
constraints: ``func_a`` setup +23.5 ps and hold +11.9 ps before the sizing,
+27.2 ps and +12.1 ps after it; ``func_b`` and ``shift`` needed nothing (hold
+12.1 ps in both).

.. image:: images/r34_visor_fsi_final.png
   :alt: The routed top of R34 with its 19 spare clusters ringed

Sign-off
--------

The lane's runs ran in the clone from 01:57 and the top's from 03:08, to
04:59, the lane's after one another and the top's after one another, each top
run after the lane run of its grade and state, two runs side by side with
``-j 7``. The lane's locked run and whole run at 1,000 MHz ran at ``8c3a9da``
and the rest at ``f5a471a``, which changes no input of the lane's runs.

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

========================  ==================  ==================  ==================  ==================
figure                    lane, 1,000 MHz     lane, 1,100 MHz     top, 1,000 MHz      top, 1,100 MHz
========================  ==================  ==================  ==================  ==================
setup func_a at SS        +95.4 ps            +17.0 ps            +120.4 ps           +29.4 ps
setup func_b at SS        +231.9 ps           +231.9 ps           +226.9 ps           +152.3 ps
setup shift at SS         +231.9 ps           +231.9 ps           +292.9 ps           +241.7 ps
hold at FF                +12.2 ps            +12.2 ps            +11.9 ps in each    +11.9 ps in each
                                                                  mode                mode
power, searching          16.05 mW            17.64 mW            157.98 mW           173.44 mW
power, locked             4.84 mW             5.31 mW             157.16 mW           172.53 mW
IR drop, worse rail,      0.353%              0.388%              1.588%              1.745%
searching
IR drop, worse rail,      0.353%              0.388%              1.345%              1.476%
locked
========================  ==================  ==================  ==================  ==================

The lane's figures are R30's and R32's, as its layout is. Against R32, the
block's locked power at 1,000 MHz falls from 157.86 mW to 157.16 mW and its
search power from 158.18 mW to 157.98 mW, both below R30's 157.31 mW and
158.04 mW. At 1,100 MHz search falls from 173.67 mW to 173.44 mW and the
locked state from 173.30 mW to 172.53 mW, below R30's 173.5 mW and
172.70 mW. Release 1.3's goal of 142.42 mW stays open (``signoff/pending``).
The top's hold at FF is +11.9 ps in every mode, against +12.1 ps (func_a),
+13.5 ps (func_b) and +14.0 ps (shift) in R32, and ``func_b`` setup rises from
+171.9 ps to +226.9 ps at 1,000 MHz and from +80.9 ps to +152.3 ps at
1,100 MHz. The locked state's drop on VDD is 1.345% against 1.343% in R32; on
VSS it falls from 1.449% to 1.210%.

.. list-table:: Power of the top in the locked state at 1,000 MHz (``make power-breakdown``)
   :header-rows: 1

   * - group
     - R30
     - R34
   * - clock network
     - 6.13 mW
     - 6.18 mW
   * - registers
     - 4.94 mW
     - 5.03 mW
   * - combinational logic
     - 1.89 mW
     - 1.81 mW
   * - repair buffers
     - 9.57 mW
     - 9.30 mW
   * - hold buffers
     - 0.22 mW
     - 0.32 mW
   * - macros, Liberty
     - 67.22 mW
     - 67.19 mW
   * - block
     - 157.31 mW
     - 157.16 mW

R30's column is the breakdown of the locked run of R30's layout at
``53a2225`` named above, which R30's own record did not give.

Own checks
----------

The own checks ran in the clone with ``scripts/run_steps.sh`` in groups, each
after the runs that it reads, in the order of ``make signoff``'s list. The
first group was stopped at 03:46 and run again. Its first step, ``views``,
found the lane's layout older than the pulled ``flow/eco.tcl`` (the lane
folder had been copied before the clone took ``f5a471a``), so it ran the
lane's ECO again at 4 threads, which gave the same DEF, netlist, GDS, LEF and
Liberty views (the SPEF views differ in their date line alone), and had taken the top from synthesis to routing again when it
was stopped. No top file that the sign-off runs read had changed (same
checksums), the top folder was copied again from the main checkout and both
folders were dated anew, the lane's first. The whole top run at 1,000 MHz was
reading that folder meanwhile and passed; it was not run again.

.. code-block:: text

   views pass, fourstate pass, proof-report pass, formal FAIL (time limit),
   check-floorplan-visor_lane pass, check-floorplan-visor_fsi pass,
   check-cells pass, check-routed pass, check-spares pass,
   check-spares-case pass, scan-shift pass, scan-shift-top pass,
   timing-model-derate-grades pass                       12 passed, 1 failed
   power-breakdown pass, power-breakdown-case pass        2 passed, 0 failed
   check-views-grades pass                                1 passed, 0 failed
   clock-report-grades pass, flat-timing-grades pass (2,945 s),
   mode-switch pass, mode-switch-sweep-grades pass,
   check-views-grades pass (again), formal pass (664 s)   6 passed, 0 failed

====================================  ==========================================
check                                 result
====================================  ==========================================
``fourstate``                         3,694 samples, none with unknown control
                                      bits
``formal``, ``proof-report``          every proof PASS in the second run of
                                      ``formal``; in the first, ``read_gate``
                                      reached its 900 s limit beside two
                                      sign-off runs and CI (356 s in R32), and
                                      it passed in 525 s
``check-floorplan-visor_*``           utilization at placement 57.5% in the lane
                                      and 52.6% at the top, spares included;
                                      4,182 top scan flops on 4 chains, 19 spare
                                      flops on none
``check-cells``                       SLVT 9.8% in the lane, 4.1% at the top,
                                      8.7% overall
``check-spares``, ``-case``           every kind in each of the 19 and 2
                                      clusters; worst control cell 25.81 um at
                                      the top and 24.85 um in the lane
``clock-report-grades``               every tree pin at most 54.6 ps at TT (47.7
                                      ps in the functional modes), 61.0 ps at SS
                                      in the functional modes
``scan-shift``, ``scan-shift-top``    all 20 chains return both patterns: 841
                                      and 843 flops in the lanes, 1,046 and 1,044
                                      at the top, 17,662 in all
``flat-timing-grades``                PASS at both grades (table below)
``mode-switch``                       shortest mux output pulse 485 ps at SS,
                                      490 ps at TT, 492 ps at FF; longest relock
                                      5.04 us against 82.26 us
``mode-switch-sweep-grades``          484 ps at SS and 491 ps at FF (1,000 MHz),
                                      439 ps and 446 ps (1,100 MHz), 32 phases
                                      each way
``check-views-grades``                no arc missing, largest difference +48.8
                                      ps at the top and +25.0 ps at the lane
``power-breakdown``                   spare leakage 40.6 nW at the top and 5.2 nW
                                      in each lane; top registers, logic, repair
                                      and hold buffers 7.3 mW searching and
                                      16.5 mW locked
====================================  ==========================================

Flat timing through both levels exempted the 62 spare flops' clock pins (24
in the lanes, 38 at the top) and nothing else:

=======  ==================  ==================  =================  ============================
mode     setup, 1,000 MHz    setup, 1,100 MHz    hold at FF         insertion / skew at SS
=======  ==================  ==================  =================  ============================
func_a   +108.0 ps           +17.0 ps            +11.9 ps           LCLKA 436.7 / 86.8 ps,
                                                                    FCLK 336.8 / 56.6 ps
func_b   +226.9 ps           +152.3 ps           +11.9 ps           LCLKB 416.4 / 85.1 ps
shift    +240.7 ps           +240.7 ps           +11.9 ps           -
=======  ==================  ==================  =================  ============================

Rebuild
-------

A second clean clone of ``f5a471a`` with an empty build folder rebuilt both
levels with ``make PNR_THREADS=8 SYNTH_THREADS=8 build/visor_fsi/6_final.gds``
to their routed DEFs, ``bd6ae264e534f64a6d130eac566770a2`` (lane) and
``4857ab3656d109e8633cdf8e39ee6e53`` (top), the same as the main checkout's,
so the release rebuilds from its commit.

CI
--

``.ci/run`` on a clean clone of ``f5a471a`` with an empty HOME passed its 23
steps. It ran at low priority beside the sign-off runs, and its time
(88 minutes, 4,463 s in the top's bench step) says nothing of its time alone.

Not run or not met
------------------

- Release 1.3's locked goal of 142.42 mW stays open at 157.16 mW.
- The whole design-rule repair of the ECO still runs where a net over a limit
  is left after sizing, and still buffers long wires and nets into the lanes
  that no limit fails; in this build it did not run at the top. In the lane
  it runs for one net and routes 2 nets again.
- The hold trim's clock test counts the clocks of the loaded mode only. A hold
  cell on a path that only ``func_b`` or ``shift`` times between two clocks
  that mode A also runs would not be seen; no such path is known.
- The reset-crossing test's gaps (one seed, mode A's line phase only, no
  fourth-rise case, ``fec_id`` unchanged between frames) and the rule that
  FCLK must run while a reset is low are release 1.6's and stay.
