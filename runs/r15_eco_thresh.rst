R15: the THRESH ECO on release 1.1, built and signed off from a clean clone
=========================================================================

Release 1.2 is release 1.1 with one functional ECO at the top: THRESH resets to
10,368 in place of 6,144 (the specification, Search threshold). ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8`` ran on a clean clone of
commit ``d7e288a`` with an empty build folder, beside the locked limits. It
built both levels of release 1.1 from scratch, ran the whole sign-off run of
the lane, applied ``eco/thresh.patch`` to a copy of the sources, ran the ECO
stage on release 1.1's routed top, ran the whole sign-off run of the ECO's top
on ``signoff/visor_fsi-eco.toml``, and then every own check on the ECO's
layout and the ECO's own checks. It took 90 minutes.

.. image:: images/r15_visor_fsi_eco_final.png
   :width: 600

Both routed DEFs of release 1.1 came out as the same files as in R13 (top
``cf2e228a76af5be58a868594d4f61a91``, lane
``f8696cb9d8946c100e4185e840215925``), so the ECO ran on release 1.1's
database, and the lane keeps R13's layout.

The change
----------

.. code-block:: text

   eco: 3 flops change their reset value
   eco: 163 fill cells taken out next to the flops
   eco: u_cfg_parser.thresh[7] resets to 1 through eco_u_cfg_parser_thresh_7 (OR2x2_ASAP7_75t_R, B on net8154)
   eco: u_cfg_parser.thresh[12] resets to 0 through eco_u_cfg_parser_thresh_12 (AND2x2_ASAP7_75t_R, B on net7799)
   eco: u_cfg_parser.thresh[13] resets to 1 through eco_u_cfg_parser_thresh_13 (OR2x2_ASAP7_75t_R, B on net8154)
   eco: 8 nets routed again: _13715_ _13728_ _13731_ eco_u_cfg_parser_thresh_12_d eco_u_cfg_parser_thresh_13_d
        eco_u_cfg_parser_thresh_7_d net7799 net8154
   eco: 0 antenna violations, 0 routing violations
   eco: 184 endpoints in the cone of the touched nets

The layout has no spare cells, so the change is three new gates placed in the
gaps beside the flops, with every other cell locked, and eight nets routed
again. The cell area went from 3,668.6 to 3,668.9 um2, and the synthesis of
the patched copy, which sign-off's equivalence and RTL checks read, has 14,049
cells.

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  slack        72 of 72 items passed, 222 s
   PASS  rtl          6 of 6 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS visor_fsi-eco: 30 passed; not applicable: antenna, rebuilt,
   faults, record

The lane's run ended ``SIGNOFF PASS visor_lane: 27 passed`` with the figures
of R13. The frozen table held the ports, netlist, logic, clock tree,
placement, pins, pin order, outline and every wire on M6, V6 and M7 to release
1.1's DEF, with no change outside the three gates, the three THRESH flops and
the two tapped reset nets. The goals bound the ECO: 3 cells added, none
removed, resized or moved, 8 nets routed again.

The worst slack of each mode and corner in the sign-off runs, before (R13) and
after (this run), in ps:

======  ======  ============  ===========  ===========  ==========
mode    corner  setup before  setup after  hold before  hold after
======  ======  ============  ===========  ===========  ==========
func_a  SS      65.6          65.6         43.1         43.1
func_a  TT      192.2         192.3        24.0         24.0
func_a  FF      256.8         256.9        12.4         12.4
func_b  SS      200.1         200.1        43.1         43.1
func_b  TT      366.2         366.2        24.0         24.0
func_b  FF      373.9         373.9        10.9         11.0
shift   SS      280.4         280.4        21.3         21.1
shift   TT      366.2         366.2        16.4         15.3
shift   FF      373.9         373.9        12.4         12.4
======  ======  ============  ===========  ===========  ==========

Of the slack items, none moved by more than 1.2 ps, all on the same endpoints
as before. The largest are in shift at TT: hold from ``fe_data[18]`` to
``u_lane0/s_smp_data[18]`` (16.4 to 15.3 ps), a path at the north edge outside
the ECO's cone, and the output paths of ``scan_out[3]`` and ``fec_data[124]``.
Power in the search window stays at 191.6 mW, and the drop at 1.51% VDD and
1.61% VSS. The workload of the patched bench now searches four random IDs that
no subcarrier carries (IDs 1, 4, 5 and 14 in this run, whose training words
reach 6,528 against a sent one).

ECO checks
----------

.. code-block:: text

   eco_bench: 12 passed, 0 failed, 25 s of runs                 (make eco-bench, patched copy)
   eco_bench: 0 passed, 4 failed, 4 s of runs                   (make eco-bench-fails, release 1.1 RTL)
   eco: FAIL no flop for u_cfg_parser.thresh[16]                (make eco-layout-case)
   eco_slack: func_a setup: largest change inside the cone -31.0 ps at u_cfg_parser.thresh[12]$_DFFE_PP_/D
   eco_slack: func_a setup: largest change outside the cone +1.2 ps at u_channel1.u_sram_even.u_macro/wd_in[5]
   eco_slack: func_a hold: largest change inside the cone +14.6 ps at u_cfg_parser.thresh[7]$_DFFE_PP_/D
   eco_slack: func_a hold: largest change outside the cone -0.5 ps at u_channel1.u_sram_odd.u_macro/wd_in[5]
   eco_slack: func_a: 184 endpoints in the cone, 11394 outside, pass
   eco_slack: FAIL func_a setup: -20.0 ps at u_channel0.u_fifo.full$_DFF_PN0_/D outside the cone, over 5 ps
                                                                (make eco-slack-case, and two more cases)
   equiv: PROVED                                                (make eco-equiv)
   equiv: NOT EQUIVALENT                                        (make eco-equiv-case, layout and RTL steps)

``make eco-slack`` gives the same figures in func_b and shift: the largest
change outside the ECO's cone is +1.2 ps in setup and -0.5 ps in hold, against
the bound of 5 ps, on the stage's own extraction. Inside the cone the new
gates cost the THRESH flops' D paths up to 31.0 ps of setup, which still have
hundreds of picoseconds to spare. ``make eco-equiv`` proves the synthesis of
the patched copy equal to its RTL and the ECO's netlist equal to that
synthesis register by register, and ``make eco-equiv-case`` sees both steps
fail against release 1.1's synthesis and RTL. The new tests ``cross_ids`` and
``cross_pairs`` (seeds 1 and 2) fail on the release 1.1 RTL, each on a lane
locked to an ID that it does not carry.

Own checks on the ECO's layout
------------------------------

Each ran with ``LAYOUT_TOP=build/visor_fsi_eco/6_final
SIGNOFF_TOP=build/signoff/visor_fsi-eco`` and the four-state bench on the
patched RTL. Flat timing, the mode switch and the views check read the lane's
whole run of this build.

.. code-block:: text

   views            pass    52 s
   fourstate        pass     1 s
   proof-report     pass     3 s
   formal           pass   260 s
   check-floorplan-visor_lane pass     2 s
   check-floorplan-visor_fsi pass     3 s
   check-cells      pass     2 s
   check-routed     pass    21 s
   clock-report     pass     4 s
   scan-shift       pass     3 s
   scan-shift-top   pass    15 s
   flat-timing      pass  1030 s
   mode-switch      pass   654 s
   check-views      pass    70 s
   timing-model-derate pass     1 s
   eco-bench        pass   201 s
   eco-bench-fails  pass   174 s
   eco-layout-case  pass     5 s
   eco-slack        pass    18 s
   eco-slack-case   pass     1 s
   eco-equiv        pass     6 s
   eco-equiv-case   pass    11 s
   22 passed, 0 failed

===================================  ==========================================================
check                                result on the ECO's layout
===================================  ==========================================================
flat timing, setup SS                +37.0 ps func_a, +111.2 ps func_b, +242.1 ps shift
flat timing, hold FF                 +12.4 ps func_a, +11.0 ps func_b, +12.4 ps shift
insertion and skew, SS               LCLKA 418.8 / 79.5 ps, LCLKB 422.4 / 87.8 ps,
                                     FCLK 269.3 / 49.0 ps
mode switch, shortest pulse          486 ps (SS), 487 ps (TT), 490 ps (FF), limit 450 ps
scan shift                           20 chains, 17,506 flops, every chain returns its pattern
SLVT share                           top 2.9%, overall 5.1%
four-state reset (patched RTL)       3,694 samples, 0 with unknown control bits
views against flat timing            largest +33.6 ps at the top (func_a SS), +26.3 ps at the
                                     lane, no arc missing
===================================  ==========================================================

The views of the ECO's top are in ``build/visor_fsi_eco/views`` and replace
release 1.1's. The check of the floorplan reads the placed top of release 1.1,
which the ECO leaves as it was.

Bench seeds
-----------

Beside the run, the two new tests ran at three more seeds on the patched copy
and on the release 1.1 RTL, with ``scripts/eco_bench.sh``:

.. code-block:: text

   bash scripts/eco_bench.sh build/eco/src build/eco/bench_seeds pass \
       "+test=cross_ids +seed=3" ... "+test=cross_pairs +seed=5"
   eco_bench: 6 passed, 0 failed
   (release 1.1 RTL)
   eco_bench: 0 passed, 6 failed
     cross_ids:   subcarrier 0: ... with fec_id 3 matches no frame, expected frame 6 of ID 4
     cross_pairs: subcarrier 0: ... with fec_id 2 matches no frame, expected frame 4 of ID 0

Each failure on the release 1.1 RTL is a lane locked to an ID that it does not
carry, 16 symbols off its frame.

Not run
-------

The locked-state power was not measured on the ECO's layout, which changes no
cell that toggles with the samples. The ECO stage's stops on another cell
moved and on routing or antenna violations were not seen to fail on a bad
input (sign-off's frozen and routing checks judge both on this layout). The
drc check drew 107 of the die's 532 windows, and whether one covers the new
gates was not found. The new tests run at seeds 1 and 2 in ``make
eco-bench``, and at seeds 3 to 5 only by hand as above. The ``-case`` targets
of the own checks that the ECO does not add were not run on this layout.
