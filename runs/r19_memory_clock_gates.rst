R19: memory clock gates, judged at the clock tree and with partial sign-off runs
===============================================================================

The breakdown of the baseline (R18) puts 67.0 mW of the block's 191.7 mW in
the search state in the memory macros' Liberty power, almost all of it clock
pin energy that the macros draw on every edge whether they are enabled or not,
and only 11.7 mW in the top's own logic. The largest avoidable consumer was
therefore the memories' clocks in the cycles without an access, which the RTL
change of commit ``979c715`` removes: a clock gate in front of every memory
clock pin (the wrappers' own enables), and a lookahead read only while the
deframer takes the words. The change was reviewed before it was built (the
design review, Memory clock-gate review). The bench passes every run with it
unchanged.

Every trial below took the lane of R18 and the top from synthesis (or from
the first trial's placement where only the clock-tree stage changed). Each
was judged first at the clock-tree stage, by the builder's latency and the
spread of the registers, and then, where that held, with partial sign-off
runs (``--only slack,clocks,electrical,power``, the locked power alone) and
flat timing in func_a. Block power is the top's cell power from the run's
instance table, the 48 mW assumed for the macros and four times the lane's
power of R18 in the same state, as in R18. None of these layouts was
released.

=====  ==============================================  ==============  ===========  =========  ==============  =============
trial  change                                          LCLKA latency,  hold cells   hold, FF   LCLKA skew      block power,
                                                       spread (CTS)                            through both    search, locked
=====  ==============================================  ==============  ===========  =========  ==============  =============
R18    baseline                                        400.1, 74.5     3,656        +6.4 ps    79.5 ps (R15)   191.72, 158.24
N1     24 two-drive gates (``979c715``)                444.2, 95.9     6,126        -7.6 ps    105.5 ps        138.21, 158.74
N2     N1, each gate hung up its branch after CTS      (FCLK macros    -            -          -               -
                                                       122 ps early)
N3     four-drive gates in the RTL                     floorplan stop  -            -          -               -
N4     two-drive in RTL, four-drive at CTS             419.0, 90.9     5,079        +5.3 ps    102.5 ps        137.99, 158.44
N5     N4 and power recovery at CTS                    -               -            +12.2 ps   -               -, 158.42
N6     N4, gated nets kept as they are                 398.9, 73.4     -            -          -               -
N7-N9  N4 or eight-drive gates moved to the pins       434.8 to 463.1  -            -          -               -
V2     N4 without the FIFO write-clock gates           394.9, 72.7     -            -          -               -
=====  ==============================================  ==============  ===========  =========  ==============  =============

N1. The gates cut the search state by 53.5 mW, but the locked state rose by
0.5 mW: the memories saved 1.5 mW there (each lookahead macro is accessed in
every cycle and each FIFO port in 97% of them), while the hold cells, repair
buffers and gates added 2.0 mW. A two-drive gate took about 93 ps at SS into a
macro clock pin and the builder put a root buffer behind it, so the macros
came late, the builder made the rest of the top's tree later to match (the
latest line-clock sink at 461.9 ps through both levels), and the skew through
both levels reached 105.5 ps against 100 ps. Sign-off also found one hold
miss in func_b at FF (-7.6 ps), which the final stage now repairs with a
second ECO pass in func_b (commit ``287f45c``).

N2. Moving each gate after the tree to the buffer whose arrival lay closest
to its leaf's less the gate's delay overshot: the builder had already delayed
the rest of the tree to the gates, so the FIFO read clocks arrived at 219 ps
against 341 ps at the FEC output registers. Not routed further.

N3. With ICGx4 in the wrappers the top's synthesis came out 444 cells larger
and the floorplan stopped at 53.5% of the rows against 52% and one point.
Synthesis therefore keeps ICGx2, and the clock-tree stage swaps the memory
gates (commit ``ff41ff5``).

N4. Latency and hold improved (5,079 hold cells, +5.3 ps hold in shift at
FF), slack, clocks and electrical passed in every mode, but the skew through
both levels stayed at 102.5 ps. The latest sinks were a FIFO write clock in
the north-east corner (445.6 ps) and channel 0's deframer registers, with the
earliest in lane 3's correlators.

N5. ``repair_timing -recover_power 100`` after the hold repair of the
clock-tree stage gave the locked state 158.42 mW against N4's 158.44 mW: the
top's logic has little slack to trade on its long buses, and its register and
clock power is set by the data that moves every cycle. Not adopted.

N6 to N9. Keeping each gated net as it is, with no root buffer, brought the
latency to 398.9 ps but left the macro clock pins at up to 266.6 ps of slew,
with the gates up to 77 um from their pins. Moving four-drive or eight-drive
gates to their macro pins made the tree later (434.8 to 463.1 ps), because the
FIFO macros' pins face each other across a narrow column and the gates landed
15 to 44 um away. The tree builder's skew bound at 25 ps in place of 30 gave
N4's tree unchanged.

V2. The north-east FIFO write gates set the line clock's latency, so their
clocks were left ungated (commit ``c246323``), keeping the FIFO read gates and
the lookahead gates. The tree came out as the baseline's (394.9 ps, registers
72.7 ps apart), and that layout is the one that R20 builds. The FIFO write
clocks drew 21.5 mW of the search state's 43.0 mW in the FIFO macros, which V2
gives up.

Not run on the trials: the whole sign-off, the own checks other than flat
timing in func_a, and the locked power of N6 to V2.
