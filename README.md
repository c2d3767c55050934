# Visor-FSI

Visor-FSI is the frame and subcarrier identifier of a coherent point-to-multipoint
leaf modem, in ASAP7, with one layout signed off at two speed grades: 1.0 GHz and
1.1 GHz. It takes up to four digital subcarriers from the front end on a 512-bit
sample bus, finds which of the hub's sixteen IDs each one carries, its frame
phase and any polarization swap, and delivers the payload of the locked
subcarriers to the FEC on a second 512-bit bus in the FEC's clock. Four hardened
lane partitions (`visor_lane`, correlator arrays, LAGS = 7 search slots and a
check slot each) sit beside a top (`visor_fsi`) with the sequencer, the
configuration parser, four deframer channels with 8 lookahead SRAMs and 8
two-clock FIFO macros. The line side runs on LCLKA (mode A) or LCLKB (mode B),
the FEC side on FCLK, scan shift on SCLK, in the modes func_a, func_b and shift.
At the 1,000 MHz grade LCLKA and FCLK run at 1.0 GHz and LCLKB at 750 MHz, at
the 1,100 MHz grade at 1.1 GHz and 825 MHz.

![The routed top: four lanes at the west, lookahead macros and the FIFO column at the east](doc/images/visor_fsi_final_small.png)

**Release 1.4 is signed off at both speed grades.** From a clean clone with an
empty build folder, `make signoff` built one layout, closed at the 1,100 MHz
constraints (run R25, from commit `65f5e60` to `7a25edd`; the record gives the
steps that ran by hand). The lane and the top end SIGNOFF PASS at 1,000 MHz and
at 1,100 MHz, every own check passes at both grades, and `make release` (run
R26) ends SIGNOFF PASS on both levels at both grades with the release bars.
At 1,100 MHz sign-off takes power and drop on the grade's own bench, which is
the locked testbench with its LCLKB and FCLK scaled to the grade
(`tests/grade_1100`, written by `scripts/grade_bench.py`). The only open row
is release 1.3's locked-state power goal (`signoff/pending`).

Release 1.4 takes release 1.3's RTL and outline. The lane is synthesized at
high effort with a late derate of 1.10, and the top's FEC output registers are
held under their ports at placement (R22). Two steps keep the FIFO macros'
clock nets short: the clock-tree stage drives channel 3's low write clock from
the south end of its pair's channel, and a stage on the routed top routes
again any macro clock net that went the long way round (R25). Nothing changes
at the ports. The integrator's guide is `doc/integration.rst`, whose first
section gives what changed.

## Targets

Figures come from the runs named, recorded in `runs/`: R25 is release 1.4's
`make signoff`, R26 its `make release`, R20 release 1.3's `make signoff`.
Setup is at SS with the 5% derates, hold at FF, both on the parasitics that
sign-off extracted. Power is at TT in func_a, on the routed netlists with the
workload's activity at each grade's clocks. One layout serves both grades, so
the layout figures hold at both.

| target (specification) | limit, 1,000 MHz (1,100 MHz) | 1,000 MHz grade | 1,100 MHz grade | run |
|---|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | 1.0 words per cycle | R25, bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles, asserted in every run of `make sim` | the same | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select | the same | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +78.0 ps func_a, +232.3 ps func_b and shift | +26.5 ps func_a, +230.6 ps func_b, +232.3 ps shift | R25 |
| hold, lane | 0 at FF | +11.4 ps | +11.4 ps | R25 |
| setup, top | 0 at SS, all modes | +128.8 ps func_a, +154.2 ps func_b, +282.2 ps shift | +37.8 ps func_a, +84.2 ps func_b, +213.4 ps shift | R25 |
| hold, top | 0 at FF | +15.3 ps func_a and func_b, +12.8 ps shift | the same | R25 |
| setup, flat through both levels | 0 at SS | +117.5 ps func_a, +174.2 ps func_b, +240.7 ps shift | +26.5 ps func_a, +83.2 ps func_b, +213.4 ps shift | R25, `make flat-timing-grades` |
| hold, flat through both levels | 0 at FF | +11.4 ps | +11.4 ps | R25, `make flat-timing-grades` |
| front-end input delay | 400 ps (364 ps) in A, 530 ps (482 ps) in B | in the constraints, met | in the constraints, met | R25 |
| FEC output delay | 500 ps (455 ps) | in the constraints, met | in the constraints, met | R25 |
| clock insertion through both levels | at most 600 ps at SS | LCLKA 409.7 ps, LCLKB 418.1 ps, FCLK 311.2 ps | the same | R25, `make flat-timing-grades` |
| clock skew through both levels | at most 100 ps at SS | LCLKA 86.7 ps, LCLKB 84.6 ps, FCLK 48.9 ps | the same | R25, `make flat-timing-grades` |
| clock slew | 60 ps at TT | registers: lane 33.0 ps, top 27.3 ps; every tree pin: at most 57.8 ps | the same | R25, sign-off and `make clock-report-grades` |
| SLVT share | at most 35% at each level and overall | lane 11.3%, top 4.6%, overall 9.9% | the same | R25, `make check-cells` |
| utilization at placement | lane 58%, top 52% | 57.4%, 52.9% | the same | R25, `make check-floorplan-visor_*` |
| outline | lane at most 6,897 um2, top at most 52,218 um2 | 6,896.7 um2 and 52,217.6 um2, as frozen | the same | R25 |
| plain channels between lanes | at most 12 um | 2.19 um | the same | R25, `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | the same | R25 |
| power, search state | goal at 1,000 MHz: at most 164.30 mW, 3% over R20 | lane 15.94 mW, block 158.27 mW | lane 17.51 mW, block 173.76 mW | R25 |
| power, locked state | goal at 1,000 MHz: at most 163.70 mW, 3% over R20; release 1.3's 142.42 mW open | lane 4.78 mW, block 159.11 mW (release 1.3's goal **missed, open**) | lane 5.25 mW, block 174.67 mW | R25 |
| static IR drop, worse rail | lane 1.0%, top 2.0%, macros at 4 and 2 mW (4.4 and 2.2 mW) | searching: lane 0.350%, top 1.577%; locked: lane 0.338%, top 1.523% | searching: lane 0.385%, top 1.732%; locked: lane 0.372%, top 1.673% | R25 |
| scan | 20 chains, every chain returns its pattern | all 20 returned | the same | R25, `make scan-shift-top` |
| mode switch, shortest mux output pulse | 450 ps (409 ps), relock within one full search | 487 ps at SS, 492 ps at TT, 492 ps at FF (locked bench, seeds 1 to 3); 486 ps at SS and 491 ps at FF over 32 phases each way; relock 5.04 us against 82.26 us | 441 ps at SS and 446 ps at FF over 32 phases each way | R25, `make mode-switch`, `make mode-switch-sweep-grades` |
| control outputs after reset | never unknown | 0 unknown | the same | R25, `make fourstate` |
| coverage | 90% of lines and branches | lane 100%, 100%; top 98.4%, 97.8% | the same, on the grade's bench | R25 |
| mutants | 85%, control 70% | lane 90.0%, 100%; top 96.7%, 90.0% | the same, on the grade's bench | R25 |
| Liberty views against flat timing | within the margin | no arc missing, at most +49.5 ps at the top and +27.8 ps at the lane | the same | R25, `make check-views-grades` |
| hold cells and repair buffers at the top | not to push placement past 52% | 5,411 hold cells, 6,913 rebuffers (R20: 4,345 hold cells) | the same | R25, `make cell-areas-visor_fsi` |

Each own check named in the last column is seen to fail on a bad input by its
`-case` target, at both grades where it takes one (`make flat-timing-case-grades`,
`clock-report-case-grades`, `check-views-case-grades`,
`timing-model-derate-case-grades`, `check-cells-case`, `check-routed-case`,
`mode-switch-case`, `mode-switch-sweep-case`, `scan-shift-top-case`,
`check-floorplan-case`, `timing-view-case`, `formal-case`,
`proof-report-case`, `power-breakdown-case`, `grade-bench-case`,
`line-reset-test-case`).

## Open items and known limitations

- **The locked-state power goal of release 1.3 is missed** (`signoff/pending`):
  159.11 mW in R25 (158.93 mW in R20) against at most 142.42 mW, 10% below
  R18's 158.24 mW. In the locked state every lookahead macro is written or
  read in every cycle and each FIFO port is used for 496 of every 512 words,
  so the gates save little there. The limits' 48 mW for the macros, the
  memories' 67.1 mW of Liberty power and the lanes' 19.1 mW leave 24.9 mW to
  the top's own logic, which would have to fall by two thirds. The three attempts
  of R19 each came within 0.7 mW of the baseline. The 1,000 MHz grade's own
  goals, at most 3% over release 1.3 in each state, are met (158.27 mW and
  159.11 mW).
- The 1,100 MHz grade's bench is the locked testbench with three clock
  constants changed, and its classes with the lock delay's FCLK edges at
  0.909 ns instead of 1 ns, so its checks are those of the locked bench at the
  grade's clocks (`runs/grade_bench_lock_delay.rst`). Sign-off's gate-level runs
  exercise the netlists at each grade's clocks, the locked bench at
  1,000 MHz and the grade's bench at 1,100 MHz. The locked mode-switch bench
  (`make mode-switch`) runs at 1,000 MHz only; the phase sweep runs at both
  grades.
- In the simulator of `make sim`, the grade's run
  `+test=resets,check_clear,fifo_resets` fails: after a line and FCLK reset in
  the first synchronizer stage cycle, lane 0 does not lock within the 3,084
  cycles that the bench allows. Sign-off's runs of the same bench pass, all twelve runs pass in that
  simulator at 1,000 MHz, and the cause is not known. No make target runs the
  grade's bench in that simulator.
- The design's assertions are checked in the simulator's runs of the bench
  (`make sim`, `make fourstate`), not in sign-off's bench runs, which are
  built without assertions.
- The FIFO macros' write clocks stay ungated. With gates there, the eight
  gates in the north-east corner set the line clock's tree latency and its
  skew through both levels came out at 102.5 ps (R19). They drew 21.5 mW of
  the baseline's search state.
- The locked runs (`make signoff-locked`) take the top's power and drop
  alone, with its goals at 1,000 MHz, so the limits' goals on throughput and
  die area, which the top's whole runs judge, show there as not measured;
  at 1,000 MHz they stand under the same open row.
- A mutant that drops the `set_valid` term of the deframer's read request
  skips one read when settings reach an idle deframer, and no bench run can
  catch it. `make formal` proves (`read_request`) that every word that it
  passes to the FIFO was still read, provided that settings never arrive in
  the cycle that reads their start word. The RTL's decision latency (10 to 17
  cycles) keeps them at least 49 reads ahead, and the deframer's assertion
  `settings_before_start` checks it in every run of `make sim`. Settings right at the
  specification's deadline would need the term, so it stays, and the mutant
  checks still count the mutant as a survivor if they draw it.
- The lane's mutant "`u_clock_mux.u_rst_a.stage` is never reset" survives
  the design bench: while LCLKA runs no port shows it. The line reset test
  (`tests/line_reset`, `make line-reset-test`) stops LCLKA in test mode,
  resets the line and switches to LCLKB, and fails on the mutant. It runs
  as an extra bench of the lane, so sign-off's draw catches the mutant (28 of
  30 in a run of the lane's bench and mutant checks, R25), but a release
  counts the design bench alone, where it stays a survivor (R24, R26).
- The same five mutants survive the sign-off draws of R20, R23 and R25. In the lane the buffered
  check report's send condition held at 0 and slot 6's `last_slot` load
  value, at the top the FIFO read gate's enable held high at the macro, and
  the control mutants of the lane's `best_swap` condition and a lag slot's
  `window[4]`. `make formal` proves each to change nothing at the block's
  ports (`runs/mutant_proofs.rst`; the read gate's proof was added after
  R20), and the mutant checks still count them as survivors.
- The lane testbench (`tb/visor_lane_tb.sv`) reaches every line of the lane,
  but it runs as an extra bench, so it does not count at a release and does
  not run on the lane's netlists. It cannot be the lane's design bench,
  because the lane's power is judged on the block's workload, which only the
  top's testbench runs, and a design has one bench. The overlap tests at seeds
  3 to 5 also run as an extra bench of the top, since the design's bench takes
  twelve runs at most.
- The mode switch runs one switch each way per seed. The seed changes the
  data, not the phase of the switch, so the three seeds at SS and FF gave the
  same shortest pulse. `make mode-switch-sweep GRADE=1000` (or `1100`)
  switches at 32 phases each way with SS and FF delays instead, and checks
  the pulses and the switch but not the outputs or the relock. On release
  1.3's netlists no pulse came under the limit at either grade
  (`runs/mode_switch_sweep_r13.rst`).
- `fifo_resets` meets each reset in a random state that traffic and register
  writes reach, not an arbitrary one, because the bench never sets the
  block's flops. In the sign-off runs the flops start from random values only
  on the netlists.
- From random start values, 3 of 40 seeds of `+test=fifo_resets` in the
  simulator's two-state mode and 1 of 40 in Verilator miss the bench's first
  lock. The mode controller's `clk_sel` holds a power-up 1 until the first
  line clock edge when its reset synchronizer's output is low from the start,
  because a simulator applies an asynchronous reset only on a falling edge or
  a clock edge, so the block leaves reset on LCLKB and loses the first
  configuration packet. Hardware resets on the
  level. The design's assertions now wait for the reset that clears the
  registers they read, and none fired in these 80 runs
  (`runs/fifo_resets_seeds.rst`).
- THRESH's reset value of 10,368 holds for a training amplitude of 48 at the
  lane input. At another amplitude THRESH must be written to `216*A` (R12).
- The memories' power is an estimate: their Liberty gives the clock-pin and
  pin energies of the kit's memory models, and the limits add 4 mW for each
  lookahead macro and 2 mW for each FIFO macro. They have typical-only timing
  views, and the kit has no antenna rules.
- The Liberty views do not carry the bounds of the ports that have a bound
  alone (`lrst_n`, `frst_n`, `mode_sel` at the top).
- The three SPEF files of each level come from one extraction, since the kit
  has one set of extraction rules.
- The drc check ran the deck on 107 of the top's 532 windows and 36 of the
  lane's 85, as the sign-off command draws them.
- The four lane instances in `visor_fsi.sv` are written out, and the lane's
  and top's clock-tree and routing scripts repeat some steps.

## Building and testing

You need the installed `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
test command, which CI runs through `.ci/run`, is:

    make test

It runs the proof of the lane's report link, the line reset test and its
failing case, the bench, design and lock checks with coverage and mutants at
both levels, the 1,100 MHz grade's bench (`make bench-grade`, which also checks
that its files are what `scripts/grade_bench.py` writes), the lane through
global placement at
the 1,100 MHz constraints with the spare check of the placed lane and its
equivalence proof, the lane through routing to
its timing views, the early sign-off of both levels at both grades and the
floorplan check, with the top's bench beside them. It took 18 minutes on this
15-core machine at commit `2031ec3`, with an empty HOME and build folder and
release 1.4's release run beside it. The top's bench step, with its mutants
and the overlap tests' extra bench, takes most of it.

The constraints take the speed grade from `VISOR_GRADE` (1000 or 1100), which
the Makefile sets from `GRADE` (1100 for the layout) and each sign-off
configuration sets in its modes. `make signoff` builds both levels to GDS from
a clean checkout with the hand-off views, runs the sign-off command on the lane
and the top at 1,000 MHz (`signoff/visor_lane.toml`, `visor_fsi.toml`) and at
1,100 MHz (`visor_lane_1100.toml`, `visor_fsi_1100.toml`), then the
locked-state runs (`make signoff-locked`: the lane's whole run and the top's
power and drop in the workload's locked window, at both grades), then the project's own
checks, each of which reports its own verdict. The timing checks run at both
grades (`make flat-timing-grades`, `clock-report-grades`,
`check-views-grades`, `timing-model-derate-grades`, `mode-switch-sweep-grades`;
one grade with `make flat-timing GRADE=1100` and so on). `make signoff
SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`.
`make release` then runs the sign-off command with the release bars on both
levels at both grades and gives each verdict. Pass
`SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8` to repeat the recorded layouts
exactly. `make power-breakdown` reports each level's power in both states by
group and by unit from the sign-off runs' instance tables. `make views` writes
the hand-off views (GDS, LEF, netlist, SDC per mode at the build's grade, SPEF
and Liberty per corner), `make sim` runs the bench in the simulator, `make
fourstate` the four-state reset check and `make formal` the equivalence proofs
of the mutants that no test can catch.

`make check-spares` holds the spare cells of each level's final layout to the
targets in `scripts/spare_targets.txt`, and `make check-spares-visor_lane
SPARE_STAGE=3_place` does so for another stage. It counts the spares by kind
against the level's minimums and checks that every cluster holds every kind
within the given span, that every spare input is on its own cluster's tie net
(flop clocks included) and that no spare output drives another pin. It then
traces the fan-in cones of the control units' registers and reports how many
of their cells lie within the cover distance of a complete cluster, with the
worst distance and its cell. `make check-spares-case` sees the check fail on
edited copies of both layouts and targets. `make spare-mix` writes the control
units' cells by spare kind, counted on the synthesized netlists, to
`doc/spare_mix.rst`.

Release 1.4 is rebuilt, as R25 and R26 ran, with

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8 && make release SIGNOFF_CORES=8

and release 1.3 from its own commit with

    git checkout 9308f08 && make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8 && make release

(its lock check fails against today's lock, which adds the 1,100 MHz grade's
limits), and release 1.2 (the THRESH ECO on release 1.1's routed top) with

    git checkout 0fb5eff && make signoff SIGNOFF_CORES=8 PNR_THREADS=8 && make release-eco

The history of the releases is in the integration notes
(`doc/integration.rst`, Changes).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the block and lane testbenches, macro and cell models, scan shift, mode switch and four-state benches |
| `tests/mode_sweep/` | the mode-switch phase sweep bench |
| `tests/line_reset/` | the line reset bench with LCLKA stopped |
| `tests/grade_1100/` | the 1,100 MHz grade's bench and its classes, written by `scripts/grade_bench.py` |
| `designs/` | the lane's design file, and both levels' 1,100 MHz design files, which `scripts/grade_bench.py` writes |
| `model/` | the reference model and the search coverage proof |
| `formal/` | formal proofs: surviving mutants and the lane schedule's entry order |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, and their make rules |
| `tools/` | the tool layer: make variables, synthesis script, equivalence jobs |
| `scripts/` | own checks (floorplan, cells, spares, clocks, flat timing, scan shift, mode switch, power breakdown) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | test inputs written here (replay vectors, bad floorplan settings) |
