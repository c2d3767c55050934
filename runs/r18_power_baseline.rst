R18: power baseline of release 1.3, the folded THRESH design
=============================================================

Release 1.3 starts from release 1.2 with its ECO folded into the sources:
THRESH resets to 10,368 in the RTL, the reference model and the testbench,
and the ECO's stage leaves the main line. This design, built through the flow
of release 1.2 as it stood, is the baseline of every power comparison of
release 1.3. Nothing here was tuned for power.

The lane was built and run from commit ``a6eb8de`` (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8`` in a clean clone with
an empty build folder and an empty HOME). Its whole sign-off run ended
SIGNOFF FAIL on one item alone, ``design``'s ``bench/runs`` (15 runs, at most
12), because that commit put the overlap tests' seeds 3 to 5 into the
design's run list. Commit ``0c8261c`` moved them into an extra bench of the
top, which changes no RTL, constraint or script of the lane, and the lane's
layout and figures below stand. The top was then built at commit ``e313fe4``
(the same RTL and flow, with the locked-state configurations) on that lane,
with ``PNR_THREADS=6``, and run whole on ``signoff/visor_fsi.toml``.

.. code-block:: text

   visor_lane  SIGNOFF FAIL: 26 passed; failed: design (bench/runs: 15 runs, at most 12)
   visor_fsi   SIGNOFF FAIL: 28 passed; failed: levels (the lane's report says FAIL),
               record (figures moved from release 1.2's layout, run without --record)

============================  ===============  ===============
figure                        lane             top
============================  ===============  ===============
setup slack, SS               +37.0 ps         +80.1 ps
hold slack, FF                +11.8 ps         +6.4 ps
clock latency, skew           295.8 ps, 21.8 ps  411.3 ps, 33.6 ps
clock slew                    26.0 ps          22.8 ps
static IR drop                0.335%           1.609%
power, search state           16.259 mW        191.72 mW (block)
hold cells                    -                3,656
============================  ===============  ===============

Power in both states
--------------------

The search state is the sign-off run's default window. The locked state was
taken from the workload's locked window with two runs of the power check
alone: the lane's (``signoff/visor_lane-locked.toml --only power``, 4.8489
mW) and the top's (``signoff/visor_fsi-locked.toml --only power``). A top run
of selected checks counts each lane at its Liberty power alone, so the block's
locked power is the top's cell power from that run's instance table (90.844
mW), the 48 mW that the limits assume for the memory macros, and four times
the lane's locked power: 158.24 mW. This is the same sum that the power check
forms with a whole lane run, as the search state shows (78.687 + 48 + 4 x
16.259 = 191.72 mW, the run's ``power_mw``). A whole lane run on the locked
configuration (``make signoff-locked`` at ``e313fe4``, without ``--record``)
gave the same 4.8489 mW with 27 checks passing, and failed on ``record``
alone, because ``runs/signoff.csv`` had no row for it yet, so the top's
locked run of that target did not start.

=============  ==============  ===============  ==================
state          lane            block            top's own share
=============  ==============  ===============  ==================
searching      16.259 mW       191.72 mW        126.69 mW
locked         4.849 mW        158.24 mW        138.84 mW
=============  ==============  ===============  ==================

Breakdown of the top in the search state (``scripts/power_breakdown.py`` on
the top's run, with the lane's run for the lanes):

.. code-block:: text

   group                          internal mW  switching mW    leakage mW    total mW   share
   clock network                        2.564         1.560         0.001       4.125    2.2%
   registers                            2.150         0.145         0.001       2.296    1.2%
   combinational logic                  0.213         0.381         0.003       0.596    0.3%
   repair buffers                       1.226         2.630         0.023       3.879    2.0%
   hold buffers                         0.553         0.242         0.000       0.795    0.4%
   macros (Liberty)                    64.708         0.225         2.062      66.995   34.9%
   macros (assumed)                    48.000         0.000         0.000      48.000   25.0%
   lanes                               65.035         0.000         0.000      65.035   33.9%
   total                                                                      191.723

   unit                           internal mW  switching mW    leakage mW    total mW   share
   lanes                               65.037         0.000         0.001      65.037   33.9%
   FIFO macros                         59.085         0.000         1.032      60.117   31.4%
   lookahead buffers                   54.283         1.693         1.031      57.007   29.7%
   clock tree                           1.043         1.554         0.001       2.598    1.4%
   channel registers                    1.564         0.398         0.000       1.962    1.0%
   port and bus buffers                 0.511         0.858         0.020       1.389    0.7%
   FIFOs                                1.267         0.000         0.001       1.268    0.7%
   sequencer                            0.904         0.031         0.003       0.938    0.5%
   deframers                            0.351         0.458         0.002       0.810    0.4%
   parser                               0.332         0.184         0.000       0.516    0.3%

Breakdown of the top in the locked state, from the top's instance table and
the lane's whole locked run for the lanes (the total is the sum above):

.. code-block:: text

   group                          internal mW  switching mW    leakage mW    total mW   share
   clock network                        3.941         2.225         0.001       6.167    3.9%
   registers                            4.339         0.711         0.001       5.052    3.2%
   combinational logic                  0.717         1.114         0.003       1.834    1.2%
   repair buffers                       2.625         6.002         0.018       8.645    5.5%
   hold buffers                         0.793         0.513         0.000       1.306    0.8%
   macros (Liberty)                    64.711         1.068         2.062      67.841   42.9%
   macros (assumed)                    48.000         0.000         0.000      48.000   30.3%
   lanes                               19.396         0.000         0.000      19.396   12.3%
   total                                                                      158.240

   unit                           internal mW  switching mW    leakage mW    total mW   share
   FIFO macros                         59.775         2.489         1.031      63.295   40.0%
   lookahead buffers                   54.285         1.695         1.031      57.011   36.0%
   lanes                               19.397         0.000         0.001      19.398   12.3%
   deframers                            3.827         1.983         0.001       5.811    3.7%
   clock tree                           1.469         2.214         0.001       3.684    2.3%
   FIFOs                                1.865         0.878         0.001       2.743    1.7%
   port and bus buffers                 0.987         1.736         0.016       2.739    1.7%
   channel registers                    1.587         0.413         0.000       2.000    1.3%
   sequencer                            0.926         0.037         0.003       0.966    0.6%
   parser                               0.332         0.183         0.000       0.515    0.3%
   clock, mode and reset                0.073         0.006         0.000       0.079    0.0%
   ports and unattributed               0.000         0.000         0.000       0.000    0.0%

Breakdown of the lane in the locked state (its whole run):

.. code-block:: text

   group                          internal mW  switching mW    leakage mW    total mW   share
   clock network                        0.973         0.438         0.001       1.412   29.1%
   registers                            1.001         0.172         0.003       1.177   24.3%
   combinational logic                  0.189         0.600         0.023       0.813   16.8%
   repair buffers                       0.192         1.017         0.004       1.213   25.0%
   hold buffers                         0.189         0.045         0.000       0.234    4.8%
   macros (Liberty)                     0.000         0.000         0.000       0.000    0.0%
   macros (assumed)                     0.000         0.000         0.000       0.000    0.0%
   total                                                                        4.849

   unit                           internal mW  switching mW    leakage mW    total mW   share
   input registers                      1.129         0.517         0.002       1.648   34.0%
   correlator slots                     0.097         0.704         0.020       0.822   16.9%
   clock tree                           0.322         0.429         0.001       0.751   15.5%
   check slot                           0.535         0.163         0.003       0.701   14.5%
   port and bus buffers                 0.086         0.292         0.000       0.378    7.8%
   coefficients                         0.112         0.150         0.001       0.263    5.4%
   report link                          0.125         0.001         0.000       0.126    2.6%
   schedule                             0.114         0.002         0.001       0.117    2.4%
   clock and reset                      0.023         0.009         0.000       0.032    0.7%
   step best                            0.001         0.006         0.004       0.011    0.2%
   ports and unattributed               0.000         0.000         0.000       0.000    0.0%

The memory macros' Liberty gives each clock pin 1.345 pJ on every rising and
every falling edge, with no condition on the enables. At 1 GHz that is 2.69
mW for each clock pin, so the eight FIFO register files (a write and a read
clock each) take 43.0 mW and the eight lookahead macros 21.5 mW in both
states, whether they are accessed or not. The 48 mW that the limits assume for
the macros is added on top of the Liberty power at every instance. In the
search state no word is written into a FIFO and no lookahead word is read, so
that clock power is spent for nothing there. In the locked state every
subcarrier delivers 496 of every 512 words, each lookahead macro is written
or read in every cycle, and each FIFO macro port is used in 97% of the
cycles.

Not run here: the own checks, ``make release``, flat timing and the mode
switch, which the release runs cover.
