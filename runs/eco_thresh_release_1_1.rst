ECO of THRESH's reset value on release 1.1's top
================================================

This run (E1) made the functional ECO of release 1.2 on the routed top of
release 1.1 and judged it with partial sign-off runs and the own checks,
without a whole sign-off run of either level. Both levels were built from
scratch in an empty build folder with ``make build/visor_fsi/6_final.def
PNR_THREADS=4`` (4 min 46 s), at a commit whose RTL, constraints and layout
scripts are those of the release 1.1 candidate ``0cc4fbc``. The scripts that
the ECO changes (``flow/load.tcl``, ``flow/corners.tcl``,
``flow/parasitics.tcl`` and ``flow/merge_gds.py``) only take another build
folder, and default to the release's. The routed top's DEF has the MD5 sum
``cf2e228a76af5be58a868594d4f61a91`` and the lane's
``f8696cb9d8946c100e4185e840215925``. They were not compared here with the
release run's own files.

The change
----------

``eco/thresh.patch`` changes THRESH_RESET from 6,144 (``0x1800``) to 10,368
(``0x2880``), so bits 7 and 13 of ``u_cfg_parser.thresh`` now reset to 1 and
bit 12 to 0. ``make eco-layout`` put one gate in front of each of the three D
pins, routed the eight nets whose pins changed and filled the gaps again, in
22 s. A second run wrote the same DEF and netlist.

.. code-block:: text

   cells added: 3
     eco_u_cfg_parser_thresh_7        OR2x2_ASAP7_75t_R    at 167.292 113.400
     eco_u_cfg_parser_thresh_12       AND2x2_ASAP7_75t_R   at 168.426 113.940
     eco_u_cfg_parser_thresh_13       OR2x2_ASAP7_75t_R    at 167.184 110.430
   cells changed, moved or removed, fill aside: 0
   fill cells removed: 163, added: 155
   nets routed again: 8
   routing violations: 0, antenna violations: 0

The gates tap the line reset on ``net8154`` (the reset, for bits 7 and 13) and
``net7799`` (its inverse, for bit 12). The cell area without fill and taps
went from 3,668.6 to 3,668.9 um2 (``scripts/cell_areas.tcl``).

The ECO's cone
--------------

At first the stage counted only the three D pins as its cone, and the largest
setup change outside it was -3.3 ps, at
``u_sequencer.g_queue[0].u_queue.head_data[32]`` D. That endpoint is fed by
one of the two reset nets that the ECO routes again, so its paths do cross a
changed wire. The cone now also holds every endpoint that a rerouted net
reaches through logic, 184 in all (81 in the lane sequencers, 67 in the
queues). ``make eco-slack`` then gives, on the stage's own extraction, the
same figures in func_a, func_b and shift:

================================  =========  =========  ==============================================
change                            setup ps   hold ps    endpoint
================================  =========  =========  ==============================================
largest inside the cone           -31.0      +14.6      ``u_cfg_parser.thresh[12]`` D, ``thresh[7]`` D
largest outside the cone          +1.2       -0.5       ``u_channel1.u_sram_even/odd.u_macro/wd_in[5]``
================================  =========  =========  ==============================================

The bound outside the cone is 5 ps. ``make eco-slack-case`` saw the comparison
fail on a copy of the func_a table with one endpoint outside the cone 20 ps
worse, with a slack of ``n/a`` and with an endpoint missing.

Sign-off command
----------------

.. code-block:: text

   signoff run signoff/visor_fsi.toml     --only slack,electrical --out build/signoff/release_partial -j 4
   signoff run signoff/visor_fsi-eco.toml --only slack,electrical --out build/signoff/eco_partial -j 4
   signoff run signoff/visor_fsi-eco.toml --only drc,lvs --out build/signoff/eco_partial_decks -j 4
   signoff run signoff/visor_fsi-eco.toml --only parasitics,slack,frozen,goals,equiv,rtl \
       --out build/signoff/visor_fsi-eco -j 4
   signoff run signoff/visor_fsi-eco.toml --only frozen,goals --out build/signoff/eco_frozen -j 4

The worst slack of each mode and corner, before (release 1.1's top) and after
(the ECO's), in ps:

======  ======  ============  ===========  ===========  ==========
mode    corner  setup before  setup after  hold before  hold after
======  ======  ============  ===========  ===========  ==========
func_a  SS      65.6          65.6         43.1         43.1
func_a  TT      192.3         192.3        24.0         24.0
func_a  FF      256.8         256.9        12.4         12.4
func_b  SS      200.1         200.1        43.1         43.1
func_b  TT      366.2         366.2        24.0         24.0
func_b  FF      373.9         373.9        10.9         11.0
shift   SS      280.4         280.4        21.3         21.1
shift   TT      366.2         366.2        16.4         15.3
shift   FF      373.9         373.9        12.4         12.4
======  ======  ============  ===========  ===========  ==========

Slack passes 72 of 72 items and electrical 19 of 19 on both layouts. Of the 72
slack items, 11 moved by 0.05 ps or more, all on the same endpoints as before
and none by more than 1.2 ps. The largest is hold in shift at TT, from
``fe_data[18]`` to ``u_lane0/s_smp_data[18]`` (16.4 to 15.3 ps), a path at the
north edge that is not in the ECO's cone. The stage's own extraction saw that
endpoint move by less than 0.5 ps, so the difference was not traced further.

=====================  ===================================================================
check                  result on the ECO's layout
=====================  ===================================================================
slack                  PASS, 72 of 72 (setup +65.6 ps, hold +11.0 ps)
electrical             PASS, 19 of 19
lvs                    PASS, 7 of 7, in 193 s
drc                    PASS, 3 of 3, in 788 s, on 107 of the die's 532 windows drawn by the
                       command. Whether a drawn window covers the new gates was not found.
parasitics             PASS, 3 of 3
equiv                  PASS, 6 of 6, against the synthesis of the patched copy
rtl                    PASS, 6 of 6, against the patched RTL
frozen                 FAIL, 9 of 12, then PASS, 12 of 12 with the two reset nets excepted
goals                  the five ECO goals pass (cells added 3, removed, resized and moved 0,
                       nets routed 8). The locked goals on bench throughput and die area
                       end in ERROR, since these runs measured neither.
=====================  ===================================================================

The first ``frozen`` run failed on M6, V6 and M7:

.. code-block:: text

   fail layer/M6: 2 changes: net7799 (VIA56 new at 167.964 136.784), net8154 (VIA56 new at 169.452 109.392)
   fail layer/V6: 2 changes: net7799 (VIA67 new at 169.296 119.248), net8154 (VIA67 new at 169.808 97.296)
   fail layer/M7: 2 changes: net7799 (VIA67 new at 169.296 119.248), net8154 (VIA67 new at 169.808 97.296)

The two reset nets already ran on M6 and M7 in release 1.1 (``net7799`` had 9
M6 and 2 M7 segments, ``net8154`` 2 M6 segments), and the ECO routes each of
them again whole. In the trial the tapped nets happened to stay below M6. The
configuration now excepts the two nets by name, with that reason, and every
other wire on M6, V6 and M7 is held.

Equivalence
-----------

``make eco-equiv`` proved the synthesis of the patched copy against its RTL in
3 s and the ECO's netlist against that synthesis, register by register, in 2
s. ``make eco-equiv-case`` ended ``NOT EQUIVALENT`` twice. The ECO's netlist
against release 1.1's synthesis differs at the next state of
``u_cfg_parser.thresh[7]``, ``[12]`` and ``[13]``, with the three new gates as
suspects, and the patched synthesis against the frozen RTL differs at 2,404
points (first ``u_lane2.s_chk_valid``). ``make eco-layout-case`` saw the stage
stop on a THRESH bit that the layout lacks (``eco: FAIL no flop for
u_cfg_parser.thresh[16]``) and write no layout.

Bench
-----

``make eco-bench`` passed all 12 runs of the patched design file on the
patched RTL in Verilator (build 192 s, runs 24 s), ``cross_ids`` and
``cross_pairs`` at seeds 1 and 2 among them. ``make eco-bench-fails`` saw both
tests fail at both seeds on the release 1.1 RTL, each on a lane locked to an ID
that it does not carry, as in the run record "THRESH ECO bench":

.. code-block:: text

   run 1: +test=cross_ids
     subcarrier 0: first word ccc82cde...ded0 with fec_id 3 matches no frame, expected frame 6 of ID 4
                   (found at payload symbol 16 of frame 6)
   run 2: +test=cross_pairs
     subcarrier 2: first word 3e2ed8cf...2132 with fec_id 1 matches no frame, expected frame 13 of ID 0
                   (found at payload symbol 8 of frame 13)
   eco_bench: 0 passed, 4 failed

Own checks on the ECO's layout
------------------------------

Each ran alone with ``LAYOUT_TOP=build/visor_fsi_eco/6_final
SIGNOFF_TOP=build/signoff/visor_fsi-eco``. Flat timing, mode switch and the
views check read the lane's parasitics from a partial lane run (``signoff run
signoff/visor_lane.toml --only parasitics,slack``, setup +37.0 ps, hold +11.8
ps) and the top's from the ECO's partial run above.

================  ======  ========================================================================
check             result  figures
================  ======  ========================================================================
views             pass    12 views of the ECO's top in ``build/visor_fsi_eco/views``
fourstate         pass    on the patched RTL, 3,694 samples, none with unknown control bits
check-cells       pass    top SLVT 2.9%, overall 5.1%
check-routed      pass    the top's own 4,026 scan flops on its 4 chains, wires at or below M7
scan-shift-top    pass    17,506 flops on 20 chains, all returned
flat-timing       pass    setup +37.0 ps (func_a), +111.2 ps (func_b), +242.1 ps (shift) at SS,
                          hold +12.4 ps, +11.0 ps, +12.4 ps at FF. Skew LCLKA 79.5 ps, LCLKB
                          87.8 ps, FCLK 49.0 ps, insertion at most 422.4 ps
check-views       pass    largest view minus flat difference at the top +49.2 ps (func_b SS,
                          ``scan_in[16]``)
mode-switch       pass    shortest pulse 486 ps (SS), 487 ps (TT), 490 ps (FF) against 450 ps,
                          longest relock 5,042 ns against 82,261 ns
================  ======  ========================================================================

Flat timing notes that the top's shift setup reads 10.7 ps apart from the
level run (242.1 ps flat, 268.9 ps in the top's run), the one difference over
10 ps. The ECO changes no clock cell or clock wire, so the skew figures are
release 1.1's.

Not run
-------

A whole sign-off run of either level, ``make signoff`` and ``make
release-eco``. On the ECO's layout the bench, gate simulation, coverage,
mutants, size, structure, crossings, placement, macros, grid, routing,
antenna, power, IR drop, corners, clocks, sdc, constrained, exceptions,
rebuilt, levels, faults and record checks of the sign-off command were not
run, nor the own checks ``proof-report``, ``formal``, ``check-floorplan``,
``clock-report``, the lane's ``scan-shift`` and ``timing-model-derate``,
which read only the frozen RTL or the lane and placed top of release 1.1. The
stage's check that no other cell moved, and its stop on routing or antenna
violations, were not seen to fail on a bad input. The new bench tests ran at
seeds 1 and 2 only.
