R06: the top's grid feed, outline and final ECO stage
====================================================

R05 left the top with two misses, IR drop and slew, and with its utilization
at 50.1% against 52%. This run changed the top's power grid, its least spine
width and its last stage, and judged the result with partial sign-off runs
(power, ir, electrical, slack, grid and routing; then drc, lvs, placement and
macros). The lane was rebuilt by the same make run and its final DEF and GDS
came out byte for byte as in R04.

.. image:: images/r06_visor_fsi_final.png
   :width: 560

IR drop
-------

The worst points in R05 were the FIFO macros at the east edge. Their M4 bars
reached the M9 feed through one M7 strap and the M8 straps every 21.6 um, and
the last M9 strap stood 7 um west of the high macros. The report's largest
currents ran in M8 east of x = 263 um.

M8 and M9 carry no signal at the top, so their straps now stand every 10.8 um,
which puts a pair over the FIFO column. That halved the drop, and the FIFO
macros were still the worst points at 17 mV. Each draws its 2 mW through 19
M4 bars that the core's M5 straps cross only twice, so the FIFO macros now get
a mesh of their own (M5 every 2.16 um, M6 every 2.7 um, joined to M7).

=============================  ============  ============  ============
figure                         R05           grid only     grid, mesh
=============================  ============  ============  ============
drop on VDD                    4.23%         2.43%         1.36%
drop on VSS                    4.65%         2.49%         1.14%
worst point                    FIFO high     FIFO high     FIFO high
=============================  ============  ============  ============

The limit is the top's 2.0% share. The ``grid only`` run is
``build/signoff/fsi_ir1``, the last column ``fsi_ir2``. In both the lanes drew
no current, because no lane run stood where the top's configuration looks for
it (the review's case 3), and power was 133.95 mW. With the lane's whole run
named as its report, each lane drew 13.89 mW, power rose to 189.5 mW, and the
drop was 1.36% on VDD and 1.37% on VSS, the latter at ``u_lane3``
(``fsi_ir3``).

Slew
----

All 37 pins over 320 ps in R05 hung on one net of the scan enable tree, a
BUFx2 that hold repair had inserted with 36 loads. The router's timer leaves
out the slew of a net that case analysis holds constant, and ``scan_en`` is
held in every mode, so no stage saw it, while sign-off's timer reports it. With
the case analysis lifted, the router's timer gave the same 334 ps on the R05
layout.

The top's last stage is now an ECO on the filled database (``flow/eco.tcl``).
It judges slew and load with ``scan_en`` and ``test_mode`` free, repairs design
rules with them free and timing with them held, and routes only the nets that
it touched. On this layout routing came out differently from R05, so the ECO
found nothing to repair (0 violations, setup +78.9 ps, hold +13.6 ps on its own
extraction), and sign-off's electrical check passed with 270.6 ps worst.

Outline
-------

The top's height follows from its width (the lane, the least spine, the
lookahead block and the FIFO column) divided by 1.5. A least spine of 8.7 um in
place of 9.2 um takes the die two rows lower:

======================  =====================  =====================
figure                  R05                    R06
======================  =====================  =====================
die                     280.692 x 187.110 um   279.882 x 186.570 um
spine                   10.04 um               9.27 um
rows                    7,134 um2              6,846 um2
utilization, placed     50.1%                  52.7%
setup SS, func_a        +104.6 ps              +95.5 ps
hold FF                 +13.8 ps               +12.2 ps
router violations       0                      0
======================  =====================  =====================

A spine of 8.9 um gives one row more and 51.3%. The target is 52%.

Checks run
----------

Partial sign-off runs on this layout: power, ir, slack, grid and routing
passed; electrical passed in every mode and corner; placement, macros and lvs
passed, and drc passed on 107 of the die's 532 windows with no marker outside
the rules that stock blocks break too. The ir and electrical checks ended FAIL
only because their pending rows from R05 had nothing left to hold. The whole
sign-off run of the top follows in a later record.
