R28: trial builds of release 1.5
================================

These builds took release 1.4's flow to spare cells and fewer hold cells at
the top, each in main's build folder with 8 threads for layout and judged with
partial sign-off runs (``--only timing``) at both grades. None was released.
A change of the lane (its spares, then their mix) changes its timing views,
and the top is synthesized again on them, so each lane change gave the top a
new netlist (14,067 cells in R25, 14,078 to 14,086 here).

=====  ============================================  =============  ==========  ========  =============
build  change                                        top setup      top hold    top hold  result
                                                     1,100 / 1,000  (FF)        cells
=====  ============================================  =============  ==========  ========  =============
B1     spares at both levels, FEC outputs without    route stage    -           -         stopped
       port buffers, hold cells trimmed after the    at -209 ps
       routing stage's hold repair, then repaired
       again
B2     no second hold repair after the trim; setup   -1.5 / +89.5   +12.1       1,513     one port path
       repair keeps what it closes                                                         short
B3     scan enable out of the placer's buffering     FIFO to FEC    -           -         ECO broke
                                                     -272 ps                               setup
B4     the ECO sizes the drivers of nets over a      +24.6 / +90.2  +10.4       1,640     timing passes
       limit instead of repairing design rules
       everywhere, and repairs hold only where it
       misses
B6     cluster mix from the control logic's shares   +12.0 / +90.4  +12.1       2,025     timing passes,
                                                                    (+8.1                 lane spare
                                                                    shift)                cover missed
B8     spares held FIRM, lane reach 25 um            +34.9 / +89.9  +12.5       1,301     one lane pin's
                                                                                          slew over
=====  ============================================  =============  ==========  ========  =============

B1. The top's setup repair on global routes found a path it could not close
(``scan_in[3]`` into lane 0's scan input, -33 ps by its reckoning) and took back
every change, so -209 ps stood on the sequencer. The first trim removed 2,724
hold cells one by one, and a second hold repair put 3,027 back.
``set_opt_config -close_reachable 1`` at the clock tree and on global routes
keeps what the repair closes, and the trim now takes out every cell at once
from one timing, with no second repair.

B2. Sign-off read -1.5 ps at 1,100 MHz on ``scan_in[3]`` into lane 0, which the
router's extraction had at +4.4 ps. The top's mean clock arrival, to which the
port budgets are counted, stood 45 ps later than in R25 (449 against 404 ps at
SS), and the lane's rebuilt view asked about 25 ps more at that pin, where the
lane's hold repair had put BUFx4 cells instead of BUFx2. The ECO now repairs
setup within 10 ps of the clock.

B3. Placement built the scan enable's tree with 188 buffers (18.0 um2) in place
of 447 (47.8 um2), and the top placed at 52.4% with its spares. The ECO
repaired design rules everywhere to mend the one scan enable net over its slew
limit: 933 buffers on 412 long wires that met every limit. The routed top then
missed setup in func_a, and the func_b ECO's setup repair downsized 87 cells,
after which the paths from the FIFO macros into the FEC registers missed by
272 ps at sign-off.

B4. The ECO now gives the drivers of the nets over a limit the next drive of
their kind, one round at a time: one buffer and two nets in this build. Both
grades' timing passed, setup +24.6 ps at 1,100 MHz, hold +10.4 ps.

B6. With the mix of ``doc/spare_mix.rst`` (two inverters and two AO32 in a top
cluster, six inverters and three AO32 in a lane cluster), timing passed at
both grades. The lane's final layout missed the 30 um cover on one report
cell (31.6 um): the clock tree stage's legalization had moved the lane's
clusters by up to 11 um.

B8. The spares are FIRM once legalized, and the lane's clusters reach 25 um.
The spare check passed at both levels (worst 24.9 um in the lane, 26.2 um at
the top), and the failing cases failed as they should once the case that
moves a cell took the FIRM status off first. Timing passed at both grades, but
sign-off's electrical check read 334.9 ps of slew at ``u_lane3/s_smp_data[91]``
against 319.9 ps, where the router's extraction read 257 ps. The ECO now reads
OpenROAD's extraction of the routed top, as sign-off does, and sizes that
net's driver.

Not run
-------

No whole sign-off run was made on these builds; only timing and electrical,
the spare check and its cases, the floorplan check, the cell check and the
lane's equivalence (``make equiv-lane``, proved on B8's placed lane with its
spares).
