Views check and mode switch at three corners, on the layouts of R07 and R08
===========================================================================

The layouts are those of R07 and R08, with their views and sign-off runs.
``make check-views`` timed each level's Liberty view at SS, TT and FF in
func_a and func_b and compared it with the routed netlists timed flat.
``make check-views-case``, ``make mode-switch`` and ``make mode-switch-case``
were run on the same layouts, and the new parasitics stage was run into a
scratch folder.

Views against flat timing
-------------------------

The view side is a wrapper that holds the level as one cell of its Liberty
view. It reads the level's own constraints of the mode and leaves out every
constraint whose objects lie inside the level (22 at the top, 3 at the lane).
It holds the clock pins of the idle clocks at 0, as the top does for its
lanes. The flat side reads sign-off's netlists and parasitics of the same
corner, with the flat constraints at the top and the lane's own at the lane.
Each side gives the worst setup and hold slack through every port.

The level's constraints count port delays from the mean clock arrival at its
registers. A wrapper has no registers, so the same constraints count from the
clock pin. The check therefore times the view twice: with the constraints as
written, and with each port delay moved by the view's own insertion, the
midpoint of the min and max clock tree paths at the slew on the pin (at SS,
LCLKA 351.9 to 390.0 ps and FCLK 248.5 to 272.4 ps at the top, LCLKA 252.2 to
285.9 ps at the lane). Only the second is judged.

An arc is listed when it is missing in the view, timed in the view only, or
differs by more than the margin. The margin is 5% of one period of the port's
clock, the derate that the constraints set, plus that clock's uncertainty,
both from the limits files: 80 ps setup and 60 ps hold on LCLKA and FCLK,
106.7 ps and 76.7 ps on LCLKB. A port with a bound and no port delay takes
the widest margin of the mode.

Largest difference of view slack against flat slack, in ps. The bounded
column holds the ports that have only a ``set_max_delay``. The figure with
the constraints as written stands in brackets.

==========  ======  ======  =====================  =====================  ======================  ====
level       mode    corner  setup                  hold                   bounded                 over
==========  ======  ======  =====================  =====================  ======================  ====
visor_lane  func_a  SS      +55.6 (+324.6)         +47.7 (+286.1)         -300.0 m_clk_state[0]   4
visor_lane  func_b  SS      +49.7 (+323.9)         +50.4 (+283.0)         -310.2 m_clk_state[1]   4
visor_lane  func_a  TT      +38.3 (+235.6)         +33.4 (+209.4)         -220.7 m_clk_state[0]   4
visor_lane  func_b  TT      +34.7 (+236.4)         +37.1 (+210.9)         -228.5 m_clk_state[1]   4
visor_lane  func_a  FF      +30.3 (+186.1)         +23.2 (+165.9)         -173.5 m_clk_state[0]   4
visor_lane  func_b  FF      +27.7 (+186.7)         +25.6 (+169.1)         -179.7 m_clk_state[1]   4
visor_fsi   func_a  SS      +80.2 (+451.1)         +60.3 (+397.1)         +358.4 mode_sel         7
visor_fsi   func_b  SS      +95.3 (+442.7)         +43.8 (+391.1)         +336.5 mode_sel         3
visor_fsi   func_a  TT      +65.3 (+338.5)         +44.4 (+293.2)         +266.2 mode_sel         3
visor_fsi   func_b  TT      +71.5 (+328.2)         +33.6 (+284.9)         +251.0 mode_sel         3
visor_fsi   func_a  FF      +54.8 (+271.4)         +31.6 (+234.0)         +214.5 mode_sel         3
visor_fsi   func_b  FF      +58.9 (+263.5)         +24.4 (+227.1)         +203.7 mode_sel         3
==========  ======  ======  =====================  =====================  ======================  ====

The check ends CHECK VIEWS FAIL. A whole run took about 2 minutes on two
threads, with 12 s for a flat session of the top.

.. code-block:: text

   check_views: visor_fsi func_a SS: FAIL setup of fe_data[119] over the margin: +80.2 ps against 80.0 ps
   check_views: visor_fsi func_a SS: FAIL hold of fe_data[142] over the margin: +60.3 ps against 60.0 ps
   check_views: visor_fsi func_a SS: FAIL hold of fe_data[367] over the margin: +60.0 ps against 60.0 ps
   check_views: visor_fsi func_a SS: FAIL setup of frst_n over the margin: +250.6 ps against 106.7 ps
   check_views: visor_fsi func_a SS: FAIL setup of lrst_n over the margin: +274.2 ps against 106.7 ps
   check_views: visor_fsi func_a SS: FAIL setup of mode_sel over the margin: +358.4 ps against 106.7 ps
   check_views: visor_fsi func_a SS: FAIL hold of scan_in[2] over the margin: +60.3 ps against 60.0 ps

Findings
--------

1. No arc is missing in either level's views, and none is timed in a view
   only, at any corner in either mode. The lane's idle mux state
   (``m_clk_state[1]`` in func_a, ``m_clk_state[0]`` in func_b) has no arc in
   the wrapper because its pin is held at 0, as the top holds it.

2. The clock insertion is not in the port budgets of a wrapper. With the
   constraints as written, all 694 compared arcs of the lane and all 2,191 of
   the top exceed the margin, by up to 451 ps at SS. The view's input hold
   slack then reads negative (``fe_data[119]`` -182.8 ps, flat +150.6 ps).
   The integration notes now tell the chip to balance its clocks to the
   views' insertion.

3. A derate reaches the views' delay arcs but not their setup and hold arcs,
   which hold the capture clock's insertion and the path to the first
   register. Input slacks from the views are 5 to 95 ps larger than flat at
   the top and 17 to 56 ps larger at the lane. Output slacks stay within
   -26 to +44 ps. At SS in func_a four top input arcs exceed the margin by at
   most 0.3 ps. For ``fe_data[119]`` the flat launch counts from the late
   arrival at the reference register (405.1 ps) against the view's midpoint
   (370.9 ps), and the flat capture holds the 5% derate on the lane's
   insertion and its path to ``u_input.s1_data[23]``. With the derates unset
   on both sides, the largest synchronous difference at SS in func_a falls to
   +30.5 ps at the top and +19.9 ps at the lane.

4. Bounded ports cannot be timed through the views. A ``set_max_delay
   -ignore_clock_latency`` ends at the view's setup arc, which counts from the
   clock pin with the synchronizers' insertion inside, so the views show 150
   to 360 ps more slack than flat on ``mode_sel``, ``lrst_n`` and ``frst_n``
   at the top and on ``lrst_n``, ``s_flush`` and ``s_clk_sel`` at the lane.
   The lane's mux state leaves on an arc that holds about 300 ps of insertion,
   so the view shows up to 310 ps less slack, as the top's constraints
   already note. The top's own sign-off run times its 400 ps bounds to the
   lanes' ``s_flush``, ``s_clk_sel`` and ``lrst_n`` through such arcs, and
   its report (func_a, SS) gives them 410 to 478 ps of slack, more than the
   bound itself. The flat timing of R08 times these paths end to end against
   800 ps, and passed.

5. The views' wires are not sign-off's. The hand-off SPEF and the timing
   views come from the router's extraction, sign-off's from OpenROAD's, with
   the same rules file and via resistances. The router's holds 9.2% more
   total capacitance at the lane (28.91 against 26.48 pF) and 6.4% more at
   the top (83.58 against 78.52 pF), with more of it to ground. Timed flat
   on the router's wires, the lane's port slacks at SS in func_a moved by
   -13.0 to +13.0 ps. This was measured at the lane only.

Parasitics per corner
---------------------

Sign-off extracts each level once with the kit's one rules file
(``rcx_patterns.rules``, model 0) and the kit's via resistances, and gives
SS, TT and FF the same SPEF. The new parasitics stage does the same and
writes one file per corner. On the R08 layouts the three files of each level
were identical, with cuts V1 to V6 at 17.2, 17.2, 17.2, 11.8, 11.8 and
8.2 ohm.

Mode switch at three corners
----------------------------

``make mode-switch`` ran the switch from A to B and back on both routed
netlists with each corner's cells and sign-off's parasitics, seed 1.

======  ==================  =========================================  =================
corner  shortest pulse      where                                      delay run
======  ==================  =========================================  =================
SS      487 ps              ``u_lane0.u_clock_mux.u_scan_mux.u_mux``   116 s, passed
TT      488 ps              ``u_lane0.u_clock_mux.u_scan_mux.u_mux``   112 s, passed
FF      491 ps              ``u_lane2.u_clock_mux.u_scan_mux.u_mux``   108 s, passed
======  ==================  =========================================  =================

The limit is 450 ps. The shortest pulses are the low phases of the line clock
after its tree, narrowed by the difference of rise and fall delays, and they
widen as the cells get faster. No pulse from a race between a mux's two
enables was seen at any corner. The zero-delay run of each corner relocked
within 5.04 us against the bound of 82.26 us.

Not met or not checked
----------------------

- ``make check-views`` fails on these views, for the reasons above. It is not
  part of ``make signoff``.
- ``make views`` was not run as a whole, because it would rebuild the
  layouts. The parasitics stage was run by itself, and the Liberty views were
  not rebuilt.
- Shift was not compared, and the views' minimum pulse width and period arcs
  were not checked.
- The insertion under the wrapper's port delays is the view's midpoint. The
  flat reference register's own arrival is not in a view, and part of the
  difference in finding 3 comes from there.
- The mode switch ran with one seed and one switch each way per corner.

``make mode-switch-case`` passed: both edited netlists still fail on their
short pulses (74 ps in a lane, 0 ps at the top). ``make check-views-case``
passed. The check failed on a lane view with the
setup and hold arcs of ``s_cmd_valid`` removed, with them moved by 300 ps, and
with no view, where the unedited view keeps ``s_cmd_valid`` within the
margin:

.. code-block:: text

   check_views: visor_lane func_a SS: FAIL setup of s_cmd_valid missing in the view: flat 83.2, view none
   check_views: visor_lane func_a SS: FAIL setup of s_cmd_valid over the margin: -249.4 ps against 80.0 ps
   check_views: FAIL missing input build/check_views/case/absent/visor_lane_SS.lib
