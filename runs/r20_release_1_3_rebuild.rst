R20: release 1.3 built and signed off from a clean clone
========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8`` ran on a
clean clone of commit ``c246323`` with an empty build folder and an empty
HOME, beside the locked limits. Before the locked-state runs began, the clone
was brought to commit ``9308f08``, which adds the open row of the locked-state
power goal to ``signoff/pending`` and changes nothing else. The run built both
levels from the RTL, ran the whole sign-off run of the lane and of the top,
then ``make signoff-locked`` (the lane's whole run and the top's power, drop
and goals in the workload's locked window), then every own check. It took 126
minutes, with other runs beside it for part of the time.

.. image:: images/r20_visor_fsi_final.png
   :width: 600

The lane's routed DEF is the same file as in R13, R15, R17 and R18
(``f8696cb9d8946c100e4185e840215925``), since its RTL and scripts did not
change. The top's DEF (``d0e06121ef7996e136df94d9cc2a500c``) is the same file
as the trial V2 of R19, built at the same thread count.

What changed from the baseline
------------------------------

- Each lookahead macro's clock and each FIFO macro's read clock take their
  clock through a gate of their own, and the lookahead macro that is not
  being written is read only while the deframer takes the words
  (``979c715``, ``c246323``).
- The clock-tree stage gives those 16 gates a four-drive cell (ICGx4) before
  the trees are built (``ff41ff5``), and the final stage runs its ECO once more
  in func_b (``287f45c``).
- The cell area of the top went from 3,719.1 to 3,893.4 um2, mostly in hold
  cells (4,345 against 3,656) and the gates. The top still places at 52.6% of
  its rows.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: visor_lane (block, asap7)
   PASS  bench        17 of 17 items passed, 1017 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1298 s
   SIGNOFF PASS visor_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

   signoff 1.6d: visor_fsi (block, asap7)
   PASS  slack        72 of 72 items passed, 431 s
   PASS  bench        18 of 18 items passed, 935 s
   PASS  gatesim      24 of 24 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1726 s
           all 96.7% (29 of 30), control 90.0% (18 of 20)
   PASS  goals        3 of 3 items passed, 0 s
           power_mw 159.51 (at most 191.72), bench_words_per_cycle 1 (at least 1),
           die_area_um2 52218 (at most 52218)
   SIGNOFF PASS visor_fsi: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

   signoff 1.6d: visor_lane-locked (block, asap7)
   SIGNOFF PASS visor_lane-locked: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   signoff 1.6d: visor_fsi-locked (block, asap7)
   PASS  power        6 of 6 items passed, 434 s
   PASS  ir           2 of 2 items passed, 511 s
   OPEN  goals        0 of 3 items passed
           fail power_mw: 158.93 (at most 142.42) [open]
           error bench_words_per_cycle, die_area_um2: not measured by a run of
           power, drop and goals alone [open]
   SIGNOFF PARTIAL visor_fsi-locked (not signed off): 2 passed; open: goals

==========================  ===============  ===============  ===============
figure                      lane             top, R18         top, R20
==========================  ===============  ===============  ===============
setup, SS, func_a           +37.0 ps         +80.1 ps         +49.9 ps
setup, SS, func_b / shift   +231.4 ps        -                +85.8 / +263.3 ps
hold, FF                    +11.8 ps         +6.4 ps          +15.2 ps
clock slew (TT)             26.0 ps          22.8 ps          23.4 ps
static drop, searching      0.335%           1.609%           1.609%
static drop, locked         0.321%           -                1.347%
hold cells                  -                3,656            4,345
==========================  ===============  ===============  ===============

Flat timing through both levels (``make flat-timing``): setup +37.0 ps
(func_a), +85.8 ps (func_b) and +242.1 ps (shift) at SS, hold +13.5 ps at FF in
every mode; insertion and skew LCLKA 413.1 and 83.0 ps, LCLKB 423.2 and 80.8
ps, FCLK 290.8 and 51.3 ps, against 600 ps and 100 ps.

Power before and after
----------------------

==========  ===============  ===============  ===============  ===============
state       lane             block, R18       block, R20       change
==========  ===============  ===============  ===============  ===============
searching   16.259 mW        191.72 mW        159.51 mW        -32.21 mW, -16.8%
locked      4.849 mW         158.24 mW        158.93 mW        +0.69 mW, +0.4%
==========  ===============  ===============  ===============  ===============

The lane did not change. The three largest groups of the block in the search
state were the macros' Liberty power (67.0 mW), the lanes (65.0 mW) and the
macros' assumed power (48.0 mW), and are now the lanes (65.0 mW), the assumed
macro power (48.0 mW) and the macros' Liberty power (34.5 mW). In the locked
state they were and are the macros' Liberty power (67.8 mW, now 67.0 mW), the
assumed macro power (48.0 mW) and the lanes (19.4 mW). ``make
power-breakdown`` gave, for the top in the search state:

.. code-block:: text

   group                          internal mW  switching mW    leakage mW    total mW   share
   clock network                        2.532         1.445         0.001       3.978    2.5%
   registers                            2.159         0.144         0.002       2.304    1.4%
   combinational logic                  0.268         0.536         0.002       0.806    0.5%
   repair buffers                       1.196         2.669         0.022       3.887    2.4%
   hold buffers                         0.630         0.317         0.001       0.947    0.6%
   macros (Liberty)                    32.486         0.000         2.062      34.549   21.7%
   macros (assumed)                    48.000         0.000         0.000      48.000   30.1%
   lanes                               65.035         0.000         0.000      65.035   40.8%
   total                                                                      159.507

   unit                           internal mW  switching mW    leakage mW    total mW   share
   lanes                               65.037         0.000         0.000      65.037   40.8%
   lookahead buffers                   43.636         1.483         1.031      46.151   28.9%
   FIFO macros                         37.522         0.000         1.032      38.554   24.2%
   clock tree                           0.994         1.433         0.001       2.429    1.5%
   channel registers                    1.614         0.414         0.001       2.028    1.3%
   port and bus buffers                 0.529         1.058         0.019       1.606    1.0%
   FIFOs                                1.267         0.000         0.001       1.268    0.8%
   sequencer                            0.909         0.037         0.002       0.947    0.6%
   deframers                            0.399         0.508         0.002       0.909    0.6%
   parser                               0.327         0.171         0.000       0.498    0.3%
   clock, mode and reset                0.073         0.006         0.000       0.079    0.0%
   ports and unattributed               0.000         0.000         0.000       0.000    0.0%

and in the locked state:

.. code-block:: text

   group                          internal mW  switching mW    leakage mW    total mW   share
   clock network                        3.977         2.282         0.001       6.260    3.9%
   registers                            4.336         0.693         0.002       5.030    3.2%
   combinational logic                  0.837         1.496         0.002       2.335    1.5%
   repair buffers                       3.046         6.515         0.017       9.578    6.0%
   hold buffers                         0.895         0.434         0.000       1.330    0.8%
   macros (Liberty)                    63.989         0.952         2.062      67.004   42.2%
   macros (assumed)                    48.000         0.000         0.000      48.000   30.2%
   lanes                               19.396         0.000         0.000      19.396   12.2%
   total                                                                      158.932

   unit                           internal mW  switching mW    leakage mW    total mW   share
   FIFO macros                         59.053         2.407         1.032      62.492   39.3%
   lookahead buffers                   54.290         1.661         1.031      56.983   35.9%
   lanes                               19.397         0.000         0.000      19.397   12.2%
   deframers                            3.911         2.077         0.001       5.989    3.8%
   clock tree                           1.477         2.250         0.001       3.728    2.3%
   FIFOs                                2.340         1.322         0.001       3.663    2.3%
   port and bus buffers                 1.029         2.002         0.015       3.047    1.9%
   channel registers                    1.639         0.430         0.001       2.069    1.3%
   sequencer                            0.935         0.041         0.002       0.978    0.6%
   parser                               0.329         0.170         0.000       0.500    0.3%
   clock, mode and reset                0.073         0.006         0.000       0.079    0.0%
   ports and unattributed               0.003         0.005         0.000       0.008    0.0%

Against R18, the search state lost 32.4 mW of the memories' clock energy: the
FIFO macros' read clocks (21.6 mW) and the lookahead macros' reads (10.9 mW).
The locked state lost 0.8 mW there and gained 0.5 mW in the top's logic and
0.9 mW in repair buffers, with a routing of the long buses that differs from
R18's. The goal of 10% below the baseline in the locked state is missed and
stands in ``signoff/pending`` (R19 gives the three attempts). The lane's
breakdown is R18's, since the lane is the same layout.

Own checks
----------

.. code-block:: text

   views            pass    64 s
   fourstate        pass     1 s
   proof-report     pass     2 s
   formal           pass   189 s
   check-floorplan-visor_lane pass     3 s
   check-floorplan-visor_fsi pass     3 s
   check-cells      pass     2 s
   check-routed     pass    22 s
   clock-report     pass     4 s
   scan-shift       pass     2 s
   scan-shift-top   pass    16 s
   flat-timing      pass   948 s
   mode-switch      pass   338 s
   check-views      pass    57 s
   timing-model-derate pass     1 s
   power-breakdown  pass    10 s
   power-breakdown-case pass     1 s
   17 passed, 0 failed

The mode switch ran seeds 1 to 3 at SS and FF and seed 1 at TT: shortest pulse
490 ps at SS and TT and 492 ps at FF in every seed (limit 450 ps), longest
relock 5.04 us against 82.26 us. The seed changes the data and not the phase
of the switch, so the seeds gave the same pulses. The views check found every
port with a port delay within the margin, at most +48.7 ps at the top
(``fe_data[111]``, setup at SS in func_a) and +26.3 ps at the lane. The power
breakdown's totals equal each run's ``power_mw``: 16.259 and 4.849 mW at the
lane, 159.507 and 158.932 mW at the block.

Not run here: the release bars (R21). The proof ``read_gate`` of the FIFO read
gate's surviving mutant was added after this run (``52ad6ae``) and ran on its
own: PASS in 4 minutes, and its bad case FAIL. The CI run at ``9308f08`` passed
12 of 12 steps in 24 minutes beside this run.
