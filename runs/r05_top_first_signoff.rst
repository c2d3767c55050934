R05: the top's first pass to GDS and its whole sign-off run
============================================================

The lane's abstract and Liberty views were written again from the routed lane
of R04 (one corner per session, clocks propagated, wires extracted), and the top
was taken through placement, clock tree, shift-mode repair, routing to M7, fill
and GDS merged with the lane's GDS. The whole sign-off run of
``signoff/visor_fsi.toml`` ended SIGNOFF FAIL on three real misses (IR drop,
slew, unlisted reset crossings) and on pending rows left over from before the
top was routed. The stale rows were removed, the misses were listed, and the
reset crossings were entered.

.. image:: images/r05_visor_fsi_final.png
   :width: 560

The front-end inputs cross lanes 0 to 2 on M7 in bundles above each lane's
sample pins, as planned.

Stages
------

==============  ===================================  ============================
stage           result                               note
==============  ===================================  ============================
placement       23,973 cells, 48.2% of the rows
clock tree      setup +70.0 ps SS, hold +15.1 ps FF  top mux moved to mid-spine
shift repair    setup +68.4 ps, hold +15.1 ps
global route    overflow 632                         mostly M6, north-east strip
detailed route  0 router violations, 0 antenna
final           25,656 cells, 50.5% of the rows      2,079 hold, 386 clock buffers
==============  ===================================  ============================

Sign-off figures
----------------

=======================  ======================  ======================
figure                   value                   limit
=======================  ======================  ======================
setup, func_a SS         +104.6 ps               0
setup, func_b SS         +137.3 ps               0
hold, FF                 +13.8 ps                0
clock latency (top)      419 ps                  600 ps through both
clock skew (top)         49 ps                   100 ps through both
clock slew               21 ps                   60 ps
IR drop                  4.65% (VSS), 4.23% VDD  2.0%
slew                     37 pins, worst 335.5    320 ps
DRC, LVS                 0 markers, clean
lines, branches          98.4%, 97.7%            90%
mutants                  86.7%, control 75%      85%, 70%
=======================  ======================  ======================

The top's latency and skew count only its own registers. With the lane views'
internal latency, LCLKA reaches registers between 317 and 390 ps at both levels,
a spread of 73 ps; that is an estimate from the views, not a flat timing run.

Misses and causes
-----------------

- IR drop: the grid is fed only through its 13 M9 strap pins, and the worst
  point is the FIFO column at the east edge (``u_channel2.u_fifo``). The feed
  needs to be denser there, or the sources placed as bumps over the column.
- Slew: a slew repair in the routing stage buffered 7,300 nets over the lanes
  and macros and overflowed global routing by 9,749, so the stage repairs setup
  and hold only, and 37 pins stay up to 15.5 ps over the limit.
- Crossings: since the line reset registers assert with ``lrst_n`` (commit
  11f754f), the reset entry must name them, and each lane's ``lrst_n`` pin. They
  are now listed with the reset scheme.

The constraint on the lanes' mux-state return was raised from 400 ps to 800 ps,
with its reason in the SDC: the routed lane's view carries about 300 ps of the
lane's own clock latency to its mux flops, which ``-ignore_clock_latency``
cannot remove at the top.

Not run: flat timing through both levels, the mode-switch netlist simulation,
an ECO for the slew misses, and a grid change for the IR drop.
