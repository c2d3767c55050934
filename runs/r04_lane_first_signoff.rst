R04: the lane's first pass to GDS and its whole sign-off run
=============================================================

The lane placed in R03 was taken through the clock tree, routing, fill and GDS
(``make build/visor_lane/6_final.def``), then through a whole sign-off run of
``signoff/visor_lane.toml`` in all three modes at SS, TT and FF with extracted
parasitics. The run ended SIGNOFF OPEN: 23 checks pass, none fails outside the
pending list, and four stay open (mutants, gatesim, rtl, record).

.. image:: images/r04_visor_lane_final.png
   :width: 600

Stages
------

=================  =========================  =====================  ===========  ==========================
stage              cells, utilization         setup WNS at SS        hold at FF   other
=================  =========================  =====================  ===========  ==========================
placed (R03)       58.4%                      -38.7 ps               not timed
clock tree         60%                        +18.8 ps after repair  +15.0 ps     166 tree, 916 hold buffers
global route       60%                        +16.8 ps               +15.1 ps     overflow 0
detailed route     27,167 cells, 60.5%        +21.8 ps (extracted)   +12.2 ps     0 router violations
=================  =========================  =====================  ===========  ==========================

The first global route without layer adjustments used M4 (35%) and M6 (33%)
most and M5 (14%) least. A flat 0.25 adjustment then overflowed on M2, and on
M4 once M2 was eased, so the final settings keep 0.1 on M2, 0.15 on M4 and M6
and 0.3 on M3 and M5. Nothing is routed above M6.

Sign-off figures
----------------

From ``report.json`` of this run:

=======================  ==================  ==========================
figure                   value               limit or target
=======================  ==================  ==========================
setup slack, func_a SS   +30.0 ps            0
setup slack, func_b SS   +230.7 ps           0
hold slack, FF           +11.5 ps            0
clock latency            295 ps              600 ps (with the top)
clock skew               24.5 ps             100 ps (with the top)
clock slew               25 ps               60 ps
port skew                4.1 ps
IR drop                  0.37%               1.0%
power (workload)         13.9 mW
DRC, LVS                 0 markers, clean    beyond the stock markers
SLVT share               4.1% of cells       35%
lines, branches          96.8%, 94.8%        90%
mutants                  66.7%, control 80%  85%, 70%
utilization              60.5%               58% planned
=======================  ==================  ==========================

The project's own clock script, over every register clock pin at SS with the
5% derates and no common-path credit, read 303.5 ps of insertion and 58.6 ps
of skew in func_a and 313.6 ps and 67.1 ps in func_b. The scan shift
simulation returned its pattern through all four chains (846, 848, 848 and
848 flops).

Open items
----------

- mutants: 20 of 30 drawn mutants caught; the survivors sit in the lane's
  schedule, training-word taps and correlator select, and need sharper tests.
- gatesim: from random start states the FIFO's Gray-step assertion in the top
  around the lane fired one cycle before the reset reached it. The assertion now
  starts one cycle after its reset (commit 552b42d); the run must be repeated.
- rtl: 8 of 3,399 registers in the clear cone (the flush synchronizer, the
  clear and the registered outputs it forces low) differ register by register,
  while all 181 outputs are proved equal and the equivalence checker proves the
  synthesized lane equal to the RTL with registers unpaired. They are now listed
  under ``[[retimed]]``.
- record: the figures are not yet recorded in ``runs/signoff.csv``.

Utilization rose from 58.4% at placement to 60.5%, mostly through the 1,071 hold
buffers. The plan's 58% is a placement figure, and the floorplan check holds it
there. No ECO was needed: the ECO stage read sign-off's parasitics and found
nothing to repair.

Not run: flat timing through the top, the top's routing, and the lane views
written from this routed lane.
