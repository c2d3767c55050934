ECO trial: THRESH reset value on the routed top
===============================================

This run tried the layout ECO of THRESH's reset value (6,144 to 10,368) end to
end, from the ECO stage to a partial sign-off and the own checks, before the
release 1.1 run had finished. It started from a build of the top made with the
scripts and inputs of release 1.1 from the same commit, copied into the work
tree, and not from the release run's own database. The lane was the same
layout as that build's, and its whole sign-off run (same DEF and GDS
checksums) was copied to ``build/signoff/visor_lane`` for the top's runs. The RTL change was a one-line patch of ``THRESH_RESET`` in
``rtl/visor_pkg.sv``, given with ``ECO_PATCHES``, because no patch stood in
``eco/`` yet. No bench change was made or run.

The change
----------

6,144 is 0x1800 and 10,368 is 0x2880, so THRESH bits 7 and 13 now reset to 1
and bit 12 to 0. Each THRESH bit is an SDFHx1 scan flop with the line reset
folded into its next-state logic. The stage traces the buffer tree of the line
reset register (``line_rst``) and finds a net of each polarity in the flops' own
cones (``net6659`` carries the reset, ``net7604`` its inverse), then puts one
gate in front of each changed D pin. The layout has no spare cells, so the
change cannot be metal-only.

.. code-block:: text

   cells added: 3
     eco_u_cfg_parser_thresh_7        OR2x2_ASAP7_75t_R    at 165.726 121.770
     eco_u_cfg_parser_thresh_12       AND2x2_ASAP7_75t_R   at 166.482 110.160
     eco_u_cfg_parser_thresh_13       OR2x2_ASAP7_75t_R    at 167.670 114.210
   cells changed, moved or removed, fill aside: 0
   fill cells removed: 239, added: 230
   nets routed again: 8
   routing violations: 0, antenna violations: 0

The stage took 12 s on four threads, the GDS merge 12 s, and the whole of
``make eco`` (copy and patch, stage, GDS, slack in three modes, synthesis of
the patched copy and equivalence) 36 s. A second run of the stage wrote the
same DEF and netlist.

Neighbours routed anew
----------------------

The first try routed 18 nets that the change did not touch, 11 of them lane
input wires at the north edge about 70 um from the change, and moved the
setup slack of ``u_lane3/s_smp_data[127]`` by +22.9 ps and its hold slack by
-17.5 ps. The router reported 503 wires that miss the M7 layer rule that
placement gives the lane input wires, and the wires it routed anew were among
them and their neighbours. With the rule lifted for the ECO's route and set
again after, the DEF differs from the start only in the five touched nets and
the three new ones, and the sign-off command's ``frozen`` check finds the wires
on M6, V6 and M7 unchanged.

Timing
------

Endpoint slack on the stage's own extraction, release layout against ECO
(``make eco-slack``), is the same in func_a, func_b and shift:

================================  =========  =========  =====================================================
change                            setup ps   hold ps    endpoint
================================  =========  =========  =====================================================
largest inside the cone           -38.5      +15.2      ``u_cfg_parser.thresh[13]`` D
largest outside the cone (setup)  -1.6                  ``u_sequencer.g_queue[1].u_queue.head_data[2]`` SI
largest outside the cone (hold)              +0.6       ``u_channel1.u_sram_odd.u_macro/wd_in[7]``
================================  =========  =========  =====================================================

The worst slack of each mode and corner from the sign-off command's ``slack``
check, on its own extraction, before (release layout) and after (ECO):

======  ======  ===========  ===========  ==========  ==========
mode    corner  setup before setup after  hold before hold after
======  ======  ===========  ===========  ==========  ==========
func_a  SS      102.8        102.7        43.8        43.8
func_a  TT      212.8        212.8        27.0        27.0
func_a  FF      274.7        274.7        13.2        13.2
func_b  SS      135.5        135.5        22.7        22.7
func_b  TT      244.1        244.1        11.8        11.8
func_b  FF      303.6        303.6        4.2         4.2
shift   SS      280.1        280.1        24.8        24.8
shift   TT      310.4        310.4        18.7        18.7
shift   FF      328.9        328.9        13.2        13.2
======  ======  ===========  ===========  ==========  ==========

All figures are in ps. Flat timing through both levels on the ECO's layout
(sign-off's parasitics) gave setup +37.0 ps (func_a), +135.5 ps (func_b) and
+242.1 ps (shift) at SS, and hold +10.8 ps, +4.2 ps and +13.2 ps at FF, with no
failing endpoint.

Equivalence
-----------

``make eco-equiv`` proved the ECO's netlist equal to the patched RTL: the
synthesis of the patched copy against its RTL in 4 s, and the ECO's netlist
against that synthesis, register by register, in 2 s. ``make eco-equiv-case``
ended ``NOT EQUIVALENT`` against the frozen RTL, at exactly the D inputs of
``u_cfg_parser.thresh[7]``, ``[12]`` and ``[13]``, with the three new gates as
suspects. The release layout's netlist was proved equal to the frozen RTL the
same way, once the scan lock-up latch was made transparent in the checker's
copy (see ``tools/README.rst``).

Sign-off command
----------------

.. code-block:: text

   signoff run signoff/visor_fsi-eco.toml --only lock,frozen,goals,equiv,slack,electrical \
       --out build/signoff/eco_try -j 4 -D lane_run=build/signoff/visor_lane

====================  ===========================================================================
check                 result
====================  ===========================================================================
lock                  N/A, no lock folder on this machine
frozen                PASS, 12 of 12 (after the three THRESH flops were added to ``except``)
equiv                 PASS, 6 of 6
slack                 PASS, 72 of 72
electrical            PASS, 19 of 19
goals                 the five ECO goals pass (cells added 3, removed, resized and moved 0, nets
                      routed 8); the locked goals on bench throughput and die area error, since
                      this run measured neither
parasitics            PASS, 3 of 3 (a run of its own, for the own checks below)
rtl                   PASS, 6 of 6: the ECO's netlist against the patched RTL, by the command's
                      own proof (second run, ``--only rtl,structure,crossings,placement,antenna,clocks``)
structure             PASS, 7 of 7
crossings             PASS, 15 of 15
placement             PASS, 4 of 4
clocks                PASS, 21 of 21
antenna               N/A, the kit has no antenna rules
====================  ===========================================================================

The first ``frozen`` run failed on the netlist and logic of the three THRESH
flops, whose D pins the ECO moves to the new gates, until they were listed.

Own checks on the ECO's layout
------------------------------

================  ======  ======================================================================
check             result  figures
================  ======  ======================================================================
views             pass    12 views written from the ECO's layout
fourstate         pass    on the patched RTL, 3,694 samples, none with unknown control bits
check-cells       pass    top SLVT 3.6%, overall 5.3%
check-routed      pass    top only
scan-shift-top    pass    17,506 flops on 20 chains, all returned
flat-timing       FAIL    LCLKB skew 105.9 ps against 100 ps in func_b at SS, and no level slack to
                          compare with, since the top's run was partial
check-views       FAIL    the top's views over the margin at SS in func_a on 138 inputs (+96.7 ps,
                          ``fe_data[109]``), the open view fault of release 1.1
mode-switch       pass    shortest pulse 488 ps (SS), 490 ps (TT), 492 ps (FF) against 450 ps,
                          longest relock 5,042 ns against 82,261 ns
================  ======  ======================================================================

The ECO changes no clock cell or clock wire (``frozen``: clock tree, M6 and
M7 held). Flat timing of the start layout in func_b at SS, on its own
sign-off parasitics, gave the same LCLKB skew (105.9 ps, from 311.5 ps at
``u_channel2.u_deframer.word_data[36]`` to 417.4 ps at
``u_clock_mux.u_sync_b.stage[0]``) and the same setup and hold (+135.5 ps,
+22.7 ps), so the skew miss belongs to the start layout and not to the change.
The views' fault was not run on the start layout here.

Not run
-------

A whole sign-off run of the ECO, so the bench, gate simulation, coverage,
mutants, routing, grid, power, IR drop, DRC, LVS, corners, sdc, constrained,
exceptions, levels, faults and record checks were not run on it, nor
``make signoff-eco`` as one command. The ECO stage's own failure paths (a
register missing from the layout, a cell that moved, a routing violation)
were not seen to fail on a bad input. The
bench tests of the new reset value were not run, and no run here shows the
lane locking correctly with it.
