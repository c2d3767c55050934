R07: the lane's whole sign-off run passes
=========================================

R04 left the lane's whole run open on mutants, gate-level simulation, rtl and
record. The bench has since gained the false-candidate, check-clear and mode-B
reset tests and the top's assertions on the lane links, and the layout is the
one of R04: a rebuild from an empty build folder gave the same DEF and GDS
byte for byte. The run of ``signoff/visor_lane.toml`` with ``--record`` ended
SIGNOFF PASS, with all 26 checks that apply passing in func_a, func_b and shift
at SS, TT and FF.

.. image:: images/r07_visor_lane_final.png
   :width: 600

Gate-level simulation
---------------------

The first run of the day failed gatesim on every bench run started from random
power-up values (``seed3``), at the first line clock edges, in two assertions of
the top:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
       fail synth/test=workload: fails from seed3: %Error: visor_fsi.sv:570:
       Assertion failed in visor_fsi_tb.dut.mux_reset_a: 'assert' failed.

A simulator applies an asynchronous reset on its falling edge only. Where a
reset synchronizer's output starts low, the mux flops behind it see no edge and
take their reset at the next clock edge, and the check read them at that edge.
The lane-clear check read ``$past`` values from before the line clock had run.
Both checks now skip exactly those edges (see the comments in ``visor_fsi``),
and 24 runs of the netlist bench with random start values (six tests, four
seeds each) passed before the sign-off run. Only the assertions changed, and
synthesis ignores them.

Sign-off figures
----------------

From ``build/signoff/visor_lane/report.json`` of this run:

=======================  ==================  ==========================
figure                   value               limit or target
=======================  ==================  ==========================
setup slack, func_a SS   +30.0 ps            0
setup slack, func_b SS   +230.7 ps           0
hold slack, FF           +11.5 ps            0
clock latency            295 ps              600 ps (with the top)
clock skew               24.5 ps             100 ps (with the top)
clock slew               25 ps               60 ps
IR drop                  0.37% VDD, 0.35%    1.0%
power (workload)         13.89 mW
DRC, LVS                 0 markers, clean
lines, branches          96.8%, 94.8%        90%
mutants                  90%, control 90%    85%, 70%
utilization (routed)     60.5%               58% at placement
=======================  ==================  ==========================

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
       pass all : 90 % (at least 85), 27 of 30 caught
       pass control : 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS visor_lane: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The figures the command writes are in ``runs/signoff.csv``.

Lane testbench
--------------

Five mutants survived the run above, and none of them changes anything at the
block's ports with LAGS = 7. Four change the lane's own ports: the report's
group bit, the start of the one-slot group 12, the search report buffer
overwritten while the report link is held, and the search report's swap bit.
``tb/visor_lane_tb.sv`` now drives the lane directly and compares its report,
command and forward links in every cycle with a model of the lane's port
behaviour. It runs as an extra bench of the lane's configuration (four runs,
2.7 to 9.3 us each). Each of the four mutants, applied by hand to a copy of the
RTL, fails it, and the unchanged RTL passes with seeds 1 to 5.

The lane's whole run was repeated on the same layout with the new bench and
the top's new tests (tie, lane order and last-group steps) and ended SIGNOFF
PASS again, with these changes:

=======================  ==================  ==================
figure                   first run           with the lane bench
=======================  ==================  ==================
lines, branches          96.8%, 94.8%        98.7%, 98.3%
mutants                  90%, control 90%    96.7%, control 100%
=======================  ==================  ==================

.. code-block:: text

   PASS  mutants      2 of 2 items passed
       pass all : 96.667 % (at least 85), 29 of 30 caught
       pass control : 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
       note: all: 90.0% by the design's own bench alone, which is what binds at a release

Not met or not checked
----------------------

The sign-off command runs an extra bench in its coverage and mutant checks
only, so the lane testbench has not run on the synthesized or the routed
netlist, and at a release the block bench's 90% counts. The lane testbench does
not cover check commands and check reports, flush, mode B or test mode. One
mutant survives both benches: the load value of slot 6's ``last_slot`` stuck
at 1. Slot 6 is started only as the last active slot at LAGS = 7, so the value
it loads is 1 already. This was found by reasoning and is not proved. Lines 71,
72, 87 and 88 of ``visor_lane_report`` (the buffered check report) are not
reached by any run. The kit has no antenna rules, so nothing checks antennas.
