R08: the top's whole sign-off run passes, and the block is timed flat
=====================================================================

The top's layout is the one of R06, rebuilt from an empty build folder on the
lane of R07. Its whole run of ``signoff/visor_fsi.toml`` with ``--record``
came after the lane's passing run, so the levels check could count the lane,
and the drop analysis drew each lane's 13.89 mW. It ended SIGNOFF PASS with 29
checks passing in func_a, func_b and shift at SS, TT and FF.

.. image:: images/r08_visor_fsi_final.png
   :width: 600

Build order
-----------

The first rebuild of the day synthesized the top before the lane's slow-corner
view existed, and synthesis then ran without it (14,053 cells in place of
14,105, another layout). The top's synthesis now depends on that view and
stops without it. With it, the rebuild gave the DEF and GDS of R06 again, and
the final ECO stage reported the figures of R06:

.. code-block:: text

   eco: on extracted wires in func_a
   eco: 0 slew or capacitance violations
   eco: setup 78.9 ps, hold 13.6 ps
   eco: nothing to repair

Sign-off figures
----------------

From ``build/signoff/visor_fsi/report.json`` of this run:

=======================  ======================  ==========================
figure                   value                   limit or target
=======================  ======================  ==========================
setup slack, func_a SS   +95.5 ps                0
setup slack, func_b SS   +128.6 ps               0
hold slack, FF           +12.2 ps                0
clock slew               24.6 ps                 60 ps
port skew                9.6 ps                  50 ps
IR drop                  1.36% VDD, 1.37% VSS    2.0%
power (workload)         189.5 mW                with 4 x 13.89 mW of lanes
DRC, LVS                 0 markers, clean
lines, branches          98.4%, 97.7%            90%
mutants                  93.3%, control 85%      85%, 70%
=======================  ======================  ==========================

.. code-block:: text

   PASS  ir           2 of 2 items passed
       pass drop/VDD : 1.3624 % (at most 2), 9.54 mV at u_channel2.u_fifo.u_regfile_high.u_macro
       pass drop/VSS : 1.3744 % (at most 2), 9.62 mV at u_lane3
   PASS  levels       1 of 1 items passed
       pass visor_lane : build/signoff/visor_lane/report.json says PASS
   SIGNOFF PASS visor_fsi: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

Flat timing and the other own checks
------------------------------------

``make flat-timing`` read both levels' routed netlists and the parasitics of
the two sign-off runs (one corner loaded per session, 5% derates):

=========  ==============  ==============  ================================
mode       setup SS        hold FF         line clock through both levels
=========  ==============  ==============  ================================
func_a     +33.6 ps        +11.5 ps        LCLKA 417.4 ps, skew 79.3 ps
func_b     +128.6 ps       +11.5 ps        LCLKB 418.8 ps, skew 84.6 ps
shift      +240.3 ps       +11.5 ps
=========  ==============  ==============  ================================

FCLK reads 288.2 ps of insertion and 50.2 ps of skew. The limits are 600 ps and
100 ps. The worst setup path lies inside the lanes in func_a and the worst
hold path inside the lanes in every mode, as in the lane's own run. The run
fails, as it should, on a lane folder without parasitics and on a 600 ps line
clock (``make flat-timing-case``).

On the same netlists, ``make mode-switch`` saw no clock pulse shorter than
487 ps (limit 450 ps) with the SS delays of the parasitics and a longest relock
of 5.04 us against a bound of 82.26 us. ``make scan-shift-top`` returned its
patterns through all 20 chains (17,586 flops), ``make check-cells`` counted
3.9% SLVT over the block (lane 4.1%, top 3.0%), ``make check-routed`` passed
both levels, and ``make fourstate`` saw no unknown control bit after reset in
3,694 samples.

New bench tests
---------------

The first whole run of this layout left nine mutants alive (26 of 30 and 15 of
20 caught). Three short tests joined existing bench runs: ``tie`` (two lanes
report one ID with equal metrics in one cycle, and the lower lane keeps the
candidate), ``lane_order`` (a lock on slot 1 of group 1, then after a switch to
mode B a stronger report one cycle ahead of a weaker one from another lane) and
``group_end`` (a step of the last lag group tests only its own lags). They add
about 1 us to the ``config`` run and 9.6 us to the ``swap`` run. The whole run
was repeated on the same layout with them, after the lane's repeated run, and
ended SIGNOFF PASS again with every figure above unchanged except the mutants:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
       pass all : 93.333 % (at least 85), 28 of 30 caught
       pass control : 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Not met or not checked
----------------------

Five mutants survive. The lane's ``best_swap`` condition stuck at 1 and a
``window`` bit inverted in a lag slot change nothing at the block's ports, by
reasoning and bench runs, not by a proof, and the first is caught at the lane's
own ports by the lane testbench. The FIFO register file's read enable stuck at
1 changes ``fec_data`` only while ``fec_valid`` is low, where the interface
leaves it undefined. Slot 6's ``busy`` condition inverted and a case match
inverted in a correlator's stream select still need tests: for the first, the
extra report that slot 6 sends stayed below THRESH in every start offset
tried.

The drc check ran the deck on 107 of the die's 532 windows, which the command
draws; the rest of the die was not run through the deck here. The lookahead and
FIFO macros are black boxes with typical-only timing views, so paths that touch
them are estimates, and crossings inside the FIFO register files are not
searched. The top's scan chains are uneven (1,161, 1,161, 1,160 and 544 flops),
because the FCLK registers form a chain of their own. ``visor_fsi`` leaves each
lane's report group unconnected, so the top compares no report's group with
the command outstanding.
