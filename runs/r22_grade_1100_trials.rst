R22: trials at the 1,100 MHz grade
==================================

The trials below built release 1.3's RTL at the 1,100 MHz constraints
(LCLKA and FCLK 909 ps, LCLKB 1,212 ps, port budgets scaled by 0.909), each
from synthesis with 8 threads, and judged the routed levels with partial
sign-off runs (``--only slack,clocks,electrical`` or ``--only
slack,electrical``) at the grade named. The top of T1 was built in a second
clone on release 1.3's routed lane and its views. None of these layouts was
released; R23 rebuilds the last of them from a clean clone.

=====  ==========================================  ============  ============  ============  ===========  ===========
trial  change                                      lane setup,   top setup,    top hold      hold cells,  lane
                                                   hold (1,100)  func_a (SS)   (FF)          rebuffers    utilization
=====  ==========================================  ============  ============  ============  ===========  ===========
T1     the constraints alone (``2b38ac3``)         floorplan     +34.7 ps      +7.9 ps       2,758,       59.0% by
                                                   stop                                      7,508        the estimate
T2     lane synthesized at high effort             +26.6 ps,     +30.7 ps      +2.7 ps       3,813,       56.9%
       (``aab5759``)                               +11.6 ps                                  7,366
T3     lane with a late derate of 1.10 in          +26.5 ps,     route stop    -             -            57.4%
       synthesis (``488a081``)                     +11.4 ps
T4     FEC output registers held under their       as T3         +34.1 ps      +12.1 ps      2,180,       57.4%
       ports (``08fe395``)                                                                   7,461
=====  ==========================================  ============  ============  ============  ===========  ===========

Hold cells and rebuffers count the routed top's cells by name
(``make cell-areas-visor_fsi CELL_STAGE=6_final``). R20 had 4,345 hold
cells, R13 8,273 rebuffers.

Path classes
------------

``scripts/path_classes.py`` groups a sign-off run's setup endpoints at SS by
cause, from the run's timing tables. The classes with endpoints under 50 ps,
before any fix (T1 top, T2 lane) and after (T4 top, T3 lane):

=======  ======  ==============================  =========  ========  ========
level    trial   class, func_a at SS             endpoints  failing   worst ps
=======  ======  ==============================  =========  ========  ========
lane     T2      correlator metric and compare   17         0         +26.6
lane     T2      correlator accumulate           65         0         +33.2
lane     T2      lane input pins                 2          0         +43.2
top      T1      front-end bus into the lanes    3          0         +34.7
top      T1      paths into a lane (scan)        1          0         +47.6
top      T1      paths out of a lane (scan)      1          0         +49.9
top      T1      lane minimum period             4          4         -24.4
lane     T3      correlator accumulate           120        0         +26.5
lane     T3      lane input pins                 9          0         +32.0
lane     T3      correlator metric and compare   7          0         +43.7
top      T4      sequencer                       2          0         +34.1
=======  ======  ==============================  =========  ========  ========

In func_b and shift no endpoint of either level came within 50 ps (lane
+224.7 and +231.9 ps in T2, top +55.8 and +213.1 ps in T4).

The one failing class of T1 is the lane's own minimum period, which the
top reads from release 1.3's lane view: that lane closed at 1,000 MHz and
not at 909 ps (``min_period/func_a/SS``: -24.4 ps at ``u_lane0/lclka``). It
goes with a lane closed at the grade, and T2 to T4 show no such item. The
top's worst hold in T2 (+2.7 ps, func_a at FF) was a lane's mux state into
the mode controller's synchronizer, whose hold stays timed.

Causes and fixes
----------------

T1. At 909 ps the lane's synthesis at medium effort took 3,538 um2 of cells
(24,846 cells, 14.0% SLVT), and the floorplan stopped: grown as planned the
cells would fill 59.0% of the rows, over the planned 58% and one point. The
top placed at -2.3 ps, showed -135.6 ps at global routing before repair, and
routed at +7.6 ps.

T2. High effort gave the lane 3,381 um2 with the clock met by the synthesis
estimate (23,801 cells, 8.9% SLVT). The lane routed at +20.6 ps and passed
slack, clocks and electrical at 1,100 MHz (+26.6 ps, +11.6 ps) and at
1,000 MHz (+89.2 ps). It placed at 56.9%, a tenth of a point under the floor
check's band of 58% and one point either side. The top, rebuilt on this
lane's views, passed slack and electrical at both grades (+30.7 ps at
1,100 MHz, +114.1 ps at 1,000 MHz).

T3. A late derate of 1.10 in the lane's synthesis, in place of the
constraints' 1.05, spends 40 um2 (1.2%) on margin for layout: 3,421 um2,
11.1% SLVT, placed at 57.4%. The lane's timing at sign-off stayed the same
(+26.5 ps, +11.4 ps). The top, rebuilt on it, stopped at global routing
with congestion in the north-east corner (GRT-0232, up to 134% near 242,
148 um). Before repair, global routing had shown -257.8 ps on 302
endpoints, the worst ``u_channel3.u_fifo.fec_data[126]`` to the port
``fec_data[510]``, and repair added 6,802 buffers and left -74.2 ps. The
FEC output registers of channels 2 and 3 lay between their FIFO macros and
the north edge, 46 and 93 um from their ports on the mean and up to 145 um.
At 1,100 MHz such a register has 424 ps to its port (909 - 455 - 30 ps),
while the path from the FIFO macro into it has a whole FCLK cycle.

T4. Placement now holds each FEC output register, and the cell between it
and its port, in the rows under the north edge nearest its port, clear of
the FIFO column, through global placement. Placement then showed -87.7 ps
and -32.6 ps on two scan paths in operation (the lock-up latch into chain
19's first FCLK flop, and chain 19's last flop to ``scan_out[19]``), which
the clock-tree stage's repair closed. Repair at global routing sized 1,570
cells and added no setup buffers, routing closed at +25.7 ps and +13.2 ps,
and the partial sign-off runs passed at both grades: setup +34.1 ps at
1,100 MHz and +125.1 ps at 1,000 MHz, hold +12.1 ps. The top placed at
52.9%, against 52.5% in T3.

T4's stages from placement on were run by hand, outside make, and its clock
tree was built without the router's own clock-tree options, which make passes
to that stage (``PNR_OPTIONS``, tools/). R23 builds the same placement (an
equal placed DEF) with them, so its top differs from T4's from the clock tree
on, and R23's figures are the ones released.

Nothing was done at the clock tree, in the Vt mix beyond synthesis, or in
the RTL: no path class missed after the placement fix.

Not run
-------

Only slack, clocks and electrical were judged on these layouts, and the
clocks check only on T1 and T2. Flat timing at 1,100 MHz, the drop, power,
drc and lvs come with R23.
