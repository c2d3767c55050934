R13: both levels rebuilt from an empty build folder for release 1.1
====================================================================

The release 1.0 review's seven findings were fixed at their causes (the design
review's release 1.0 table gives each), and both levels were then built from a
clean clone of commit ``0cc4fbc`` with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8``, with HOME unset. The
clone stood beside the locked limits, so the lock check compared them. The run
took 84 minutes on this 15-core machine: synthesis to GDS and views of
both levels (about 4 minutes for the lane and 5 for the top), the whole
sign-off run of the lane (20 minutes), then of the top (23 minutes), then the
15 own checks (35 minutes). Both sign-off runs wrote their figures to
``runs/signoff.csv``, which was committed from that clone.

.. image:: images/r13_visor_fsi_final.png
   :width: 600

The lane's routed DEF is the same file as in R10 (the same MD5 sum), because
nothing that the lane's synthesis and layout read has changed. The top differs
from R10 in its placement and, through the lane's views, in its synthesis
(14,069 cells against 14,057).

Utilization of the top at placement
-----------------------------------

In R10, timing-driven global placement pulled the 512 lane input buffers from
under their ports toward the lanes, and its first repair pass buffered the
ports' nets out to them. Legalization later put each buffer back under its
port, so the repair buffers stayed as a detour, and the placement report gave
``fe_data[498]`` to ``u_lane3`` as the worst path (-201 ps, eleven buffers).
The buffers are now placed under their ports and held FIRM through global
placement. The placer also spread about 1,500 of the top's cells into the 6 um
strip between lane 0 and the top edge, whose wires all leave through one gap
at lane 0's north-east corner. A soft blockage over that strip leaves it to the
lane input buffers.

.. code-block:: text

   R10  [INFO GPL-0107] Timing-driven: repair_design delta area: 742.982 um^2 (+28.73%)
        [INFO DPL-0007] Movable instances area: 3513.14 um^2
        worst slack max -201.34
        The tightest area ... asks for 137% of what detailed routing fills with ease
   R13  [INFO GPL-0107] Timing-driven: repair_design delta area: 760.784 um^2 (+30.30%)
        [INFO DPL-0007] Movable instances area: 3443.53 um^2
        worst slack max 51.01
        The tightest area ... asks for 128% of what detailed routing fills with ease

Cell area of the placed top by kind (``make cell-areas-visor_fsi``), R10 from a
build of ``2cbba81`` to placement in a second clone on this machine, R13 from
this run:

===============  ===========  ==========  ===========  ==========
kind             R10 cells    R10 um2     R13 cells    R13 um2
===============  ===========  ==========  ===========  ==========
flops            4,312        1,575.9     4,312        1,575.9
logic            9,740        946.7       9,752        950.3
rebuffer         8,731        801.9       8,273        764.5
taps             4,571        133.3       4,571        133.3
lane input       512          74.6        512          74.6
port buffers     569          49.8        571          50.0
ties             568          24.8        562          24.6
length limit     291          28.4        4           0.4
slew and load    124          9.4         18          1.6
clock gates      6            1.7         6           1.7
total            29,424       3,646.4     28,581      3,576.8
utilization      53.3%                    52.2%
===============  ===========  ==========  ===========  ==========

The first repair pass of global placement still adds about 760 um2. It is
repair of slew, capacitance, fanout and length on the first spread placement,
not setup repair, and the rebuffered nets mostly have one or two loads and a
median length of 37 um. Trials on the same RTL showed what else could be
taken: without that pass the top placed at 44.9% but left 52 slew and
capacitance misses after routing, with the pass only after the last placement
it placed at 50.9%, and timing the estimate on M4 and M5 wires in place of the
platform's figures changed the area by under 1%. None of these was taken into
the flow, so 52.2% is what the fix at the cause gives.

Sign-off figures
----------------

From ``build/signoff/visor_lane/report.json`` and
``build/signoff/visor_fsi/report.json`` of this run:

=========================  ==========================  ==========================  =============
figure                     lane                        top                         limit
=========================  ==========================  ==========================  =============
verdict                    SIGNOFF PASS                SIGNOFF PASS
setup, func_a SS           +37.0 ps                    +65.6 ps                    0
setup, func_b SS           +242.1 ps                   +200.1 ps                   0
setup, shift SS            +242.1 ps                   +280.4 ps                   0
hold, FF                   +11.8 ps                    +10.9 ps (func_b),          0
                                                       +12.4 ps (func_a, shift)
clock slew                 26.0 ps                     24.0 ps                     60 ps
power, search window       16.28 mW                    191.6 mW (lanes at 16.28)   none
IR drop                    0.33% VDD, 0.32% VSS        1.51% VDD, 1.61% VSS        1.0%, 2.0%
lines, branches            100%, 100%                  98.4%, 97.7%                90%
mutants, control           93.3%, 100%                 100%, 90%                   85%, 70%
cell area                  3,991.2 um2                 3,668.6 um2
die area                   6,896.7 um2                 52,217.6 um2                6,897, 52,218
=========================  ==========================  ==========================  =============

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS visor_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1370 s
   SIGNOFF PASS visor_fsi: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

All 30 of the top's mutants are now caught (R10: 29), the FIFO register
file's read enable by the test ``fec_hold``. Two control mutants survive, the
lane's ``best_swap`` condition and a lag slot's ``window[4]``, and ``make
formal`` proves both to change nothing at the ports. In the lane the buffered
check report's send condition and slot 6's ``last_slot`` load value survive,
each proved in the same way (``report_link``, ``last_slot_load``).

Locked-state power
------------------

The same workload's locked window (20,019.5 to 23,091.5 ns) was measured on
the routed netlists of this run: a whole lane run with ``-D
power_from=locked_start_ns -D power_to=locked_end_ns --out
build/signoff/visor_lane.locked``, and the top's power and drop (``--only
power,ir``) with the same window and ``-D
lane_run=build/signoff/visor_lane.locked``, so that each lane counts with its
locked current. The lane's locked run ends SIGNOFF FAIL on its record check
alone, because its power differs from the search-state figure that
``runs/signoff.csv`` holds.

===============  ==============  ==============  =====================  =====================
state            lane power      block power     lane drop (VDD / VSS)  top drop (VDD / VSS)
===============  ==============  ==============  =====================  =====================
searching        16.28 mW        191.6 mW        0.335% / 0.317%        1.505% / 1.611%
locked           4.849 mW        157.7 mW        0.321% / 0.316%        1.365% / 1.160%
===============  ==============  ==============  =====================  =====================

The search state stays the worse one at both levels.

Own checks
----------

.. code-block:: text

   views            pass    52 s
   fourstate        pass     1 s
   proof-report     pass     3 s
   formal           pass   255 s
   check-floorplan-visor_lane pass     2 s
   check-floorplan-visor_fsi pass     4 s
   check-cells      pass     2 s
   check-routed     pass    24 s
   clock-report     pass     5 s
   scan-shift       pass     3 s
   scan-shift-top   pass    18 s
   flat-timing      pass   994 s
   mode-switch      pass   675 s
   check-views      pass    64 s
   timing-model-derate pass     1 s
   15 passed, 0 failed

===================================  ==========================================================
check                                result
===================================  ==========================================================
flat timing, setup SS                +37.0 ps func_a, +111.2 ps func_b, +242.1 ps shift
flat timing, hold FF                 +12.4 ps func_a, +10.9 ps func_b, +12.4 ps shift
insertion and skew, SS               LCLKA 418.8 / 79.5 ps, LCLKB 422.5 / 87.9 ps,
                                     FCLK 269.3 / 49.0 ps (limits 600 / 100 ps)
lane clock tree (clock report)       LCLKA 314.7 / 66.3 ps, LCLKB 313.5 / 63.8 ps
mode switch, shortest pulse          486 ps (SS), 487 ps (TT), 490 ps (FF), limit 450 ps;
                                     relock 5.04 us against 82.26 us
scan shift                           20 chains, 17,506 flops, every chain returns its pattern
SLVT share                           lane 5.7%, top 2.9%, overall 5.1%
utilization at placement             lane 58.7%, top 52.2% (both pass, 58% and 52% +- 1)
utilization routed                   lane 60.3%, top 55.5% (reported only)
four-state reset                     3,694 samples, 0 with unknown control bits
formal                               six proofs PASS
views against flat timing            no arc missing, every port within the margin;
                                     largest +33.5 ps at the top, +26.3 ps at
                                     the lane (setup at SS, mode A, below)
===================================  ==========================================================

The views check, view slack minus flat slack at SS with the views' insertion
under the port delays, in brackets without it. Each port is judged against the
derate on one period of its clock and the clock's uncertainty (80 ps for
LCLKA), and the bounded ports are reported apart:

.. code-block:: text

   level       mode    corner setup                              hold
   visor_lane  func_a  SS     +26.3 s_chk_valid (+302.1)         +20.8 s_chk_valid (+280.9)
   visor_lane  func_b  SS     +25.1 s_chk_valid (+301.1)         +18.6 s_chk_valid (+276.7)
   visor_fsi   func_a  SS     +33.5 scan_in[17] (+405.7)         +28.3 fe_data[422] (+396.0)
   visor_fsi   func_b  SS     +49.5 scan_in[16] (+405.1)         +41.6 scan_out[16] (+397.2)
   CHECK VIEWS PASS

Size (``scripts/size_table.py``): the block has 110,921 synthesized cells,
127,910 placed and 134,221 routed (6,813 of them hold cells), and 16 macros.

Not run
-------

The ``-case`` targets of the own checks were not run on this layout (CI runs
those that the test command holds). The mode switch ran one seed in each
direction at each corner.
