# Visor-FSI

Visor-FSI is the frame and subcarrier identifier of a coherent point-to-multipoint
leaf modem, in ASAP7 at 1.0 GHz. It takes up to four digital subcarriers from the
front end on a 512-bit sample bus, finds which of the hub's sixteen IDs each one
carries, its frame phase and any polarization swap, and delivers the payload of
the locked subcarriers to the FEC on a second 512-bit bus in the FEC's clock. Four
hardened lane partitions (`visor_lane`, correlator arrays, LAGS = 7 search slots
and a check slot each) sit beside a top (`visor_fsi`) with the sequencer, the
configuration parser, four deframer channels with 8 lookahead SRAMs and 8
two-clock FIFO macros. The line side runs on LCLKA (1.0 GHz, mode A) or LCLKB
(750 MHz, mode B), the FEC side on FCLK (1.0 GHz), scan shift on SCLK, in the modes
func_a, func_b and shift.

![The routed top: four lanes at the west, lookahead macros and the FIFO column at the east](doc/images/visor_fsi_final_small.png)

**Release 1.3, signed off at both levels, with its locked-state power goal
missed and open.** From a clean clone of commit `9308f08` with an empty build
folder, `make signoff` (run R20) ended SIGNOFF PASS on the lane and the top,
with all 17 own checks passing, and `make release` (run R21) ended SIGNOFF
PASS on both with the release bars. Release 1.3 is release 1.2 with THRESH's reset value of 10,368 in the RTL in
place of the ECO, and with clock gates in front of the memory macros, which
draw their clock-pin energy on every edge. In the search state, which the
lanes are in after start-up, after a mode switch and while an ID of ID_MASK is
off the line, the block takes 159.5 mW against 191.7 mW before (-16.8%). In
the locked state it takes 158.9 mW against 158.2 mW (+0.4%), which misses the
goal of 10% below the baseline: there every memory is accessed in nearly every
cycle, so the gates save little. The goal stands in its own configuration
(`signoff/visor_fsi-locked.toml`), and it is listed in `signoff/pending` with
the three attempts of R19. Nothing changes at the ports. The integrator's
guide is `doc/integration.rst`, whose first section gives what changed.

## Targets

Figures come from the runs named, recorded in `runs/`: R20 is release 1.3's
`make signoff` from commit `9308f08` and R21 its `make release`, R18 the
baseline of the power work. Setup is at SS with the 5% derates, hold at FF,
both on the parasitics that sign-off extracted. Power is at TT in func_a, on
the routed netlists with the workload's activity.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | R20, bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles for every sample word, asserted in every bench run | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select in the loop | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +37.0 ps func_a, +231.4 ps func_b and shift | R20 |
| hold, lane | 0 at FF | +11.8 ps | R20 |
| setup, top | 0 at SS, all modes | +49.9 ps func_a, +85.8 ps func_b, +263.3 ps shift | R20 |
| hold, top | 0 at FF | +15.6 ps func_a and func_b, +15.2 ps shift | R20 |
| setup, flat through both levels | 0 at SS | +37.0 ps func_a, +85.8 ps func_b, +242.1 ps shift | R20, `make flat-timing` |
| hold, flat through both levels | 0 at FF | +13.5 ps func_a and func_b, +13.5 ps shift | R20, `make flat-timing` |
| front-end input delay | 400 ps (A), 530 ps (B) | in the constraints, met | R20 |
| FEC output delay | 500 ps | in the constraints, met | R20 |
| clock insertion through both levels (DR-8) | at most 600 ps at SS | LCLKA 413.1 ps (func_a), LCLKB 423.2 ps (func_b), FCLK 290.8 ps | R20, `make flat-timing` |
| clock skew through both levels (DR-8) | at most 100 ps at SS | LCLKA 83.0 ps, LCLKB 80.8 ps, FCLK 51.3 ps | R20, `make flat-timing` |
| clock slew | 60 ps | lane 26.0 ps, top 23.4 ps | R20 |
| SLVT share | at most 35% at each level and overall | lane 5.7%, top 2.7%, overall 5.1% | R20, `make check-cells` |
| size | about 114,000 placed cells and 16 SRAM macros | 136,531 cells placed and routed (4,345 of them the top's hold cells), 110,923 synthesized (lane 24,213 four times, top 14,071), 16 macros | R20 |
| outline | lane at most 6,897 um2, top at most 52,218 um2 | 6,896.7 um2 and 52,217.6 um2, as frozen | R20 |
| utilization, lane | 58% at placement | 58.7% | R20, `make check-floorplan-visor_lane` |
| utilization, top | 52% at placement | 52.6% | R20, `make check-floorplan-visor_fsi` |
| plain channels between lanes | at most 12 um | 2.19 um | R20, `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | R20 |
| power, search state (sign-off goal) | at most the baseline's 191.72 mW | lane 16.26 mW, block 159.51 mW at TT (-16.8%) | R20, baseline R18 |
| power, locked state (goal of release 1.3) | at most 142.42 mW, 10% below the baseline's 158.24 mW | lane 4.85 mW, block 158.93 mW at TT (+0.4%), **missed, open** | R20 (`make signoff-locked`), baseline R18 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | searching: lane 0.335% VDD, 0.317% VSS, top 1.503% VDD, 1.609% VSS; locked: lane 0.321%, 0.316%, top 1.347%, 1.178% | R20 |
| scan | 20 chains, every chain returns its pattern | 20 chains, 17,506 flops, all returned; longest chain 1,007 flops | R20, `make scan-shift-top` |
| mode switch in a netlist simulation | no pulse under 450 ps, relock within one full search | shortest pulse 490 ps at SS (seeds 1 to 3), 490 ps at TT, 492 ps at FF (seeds 1 to 3); longest relock 5.04 us against 82.26 us | R20, `make mode-switch` |
| control outputs after reset (DR-3) | never unknown | 0 unknown in 3,694 samples | R20, `make fourstate` |
| coverage | 90% of lines and branches | lane 100%, 100% (96.7%, 94.8% by the design's bench alone, which binds at a release); top 98.4%, 97.7% | R20 |
| mutants | 85%, control 70% | lane 93.3%, 100% (90.0%, 85.0% by the design's bench alone); top 96.7%, 90.0% | R20 |
| Liberty views against flat timing | within the derate and uncertainty margin | no arc missing, every port with a port delay within the margin: at most +48.7 ps at the top and +26.3 ps at the lane (setup at SS, mode A) | R20, `make check-views`, `make timing-model-derate` |
| THRESH reset value | above every metric of a partial overlap of two training words | 10,368 against a largest cross metric of 8,640 in the scan; the matched window gives 12,288 | R12 |

Each own check named in the last column is seen to fail on a bad input by its
`-case` target (`make flat-timing-case`, `check-cells-case`,
`check-routed-case`, `mode-switch-case`, `mode-switch-sweep-case`, `scan-shift-top-case`,
`check-floorplan-case`, `timing-view-case`, `check-views-case`,
`timing-model-derate-case`, `formal-case`, `proof-report-case`,
`power-breakdown-case`).

## Open items and known limitations

- **The locked-state power goal is missed** (`signoff/pending`): 158.93 mW
  against at most 142.42 mW, 10% below R18's 158.24 mW. In the locked state
  every lookahead macro is written or read in every cycle and each FIFO port
  is used for 496 of every 512 words, so the gates save 0.8 mW of memory
  clock energy there while their hold cells and buffers cost 1.5 mW. The
  limits' 48 mW for the macros, the memories' 67.0 mW of Liberty power and
  the lanes' 19.4 mW leave 24.5 mW to the top's own logic, which would have
  to fall by two thirds. The three attempts of R19 (the gates, a four-drive
  gate at the tree, power recovery at the clock-tree stage) each came within
  0.7 mW of the baseline.
- The FIFO macros' write clocks stay ungated. With gates there, the eight
  gates in the north-east corner set the line clock's tree latency and its
  skew through both levels came out at 102.5 ps (R19). They drew 21.5 mW of
  the baseline's search state.
- The locked run (`make signoff-locked`) takes the top's power, drop and goals
  alone, so the limits' goals on throughput and die area, which the top's
  whole run judges, show there as not measured; they stand under the same
  open row.
- A mutant that drops the `set_valid` term of the deframer's read request
  skips one read when settings reach an idle deframer, and no bench run can
  catch it. `make formal` proves (`read_request`) that every word that it
  passes to the FIFO was still read, provided that settings never arrive in
  the cycle that reads their start word. The RTL's decision latency (10 to 17
  cycles) keeps them at least 49 reads ahead, and the deframer's assertion
  `settings_before_start` checks it in every bench run. Settings right at the
  specification's deadline would need the term, so it stays, and the mutant
  checks still count the mutant as a survivor if they draw it.
- The proof `swap_lane` reached its 15-minute limit once in release 1.4's
  runs of `make formal` and passed in 107 s and 291 s in others, on the same
  model. Its solver sets slow properties aside by time, so its run time varies
  with the machine's load, and `make formal` can fail on it
  (`runs/mutant_proofs.rst`).
- Five mutants survive the sign-off draws of R20. In the lane the buffered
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

It runs the proof of the lane's report link, the bench, design and lock checks
with coverage and mutants at both levels, the lane through global placement and
its equivalence proof, the lane through routing to its timing views, the early
sign-off of both levels and the floorplan check, with the top's bench beside
them. It took 20 minutes on this 15-core machine at commit `3305913`, alone,
with an empty HOME and build folder (13 minutes at release 1.2). The top's
bench step, with its mutants and the overlap tests' extra bench, takes most of
it.

`make signoff` builds both levels to GDS from a clean checkout with the hand-off
views, runs the sign-off command on the lane and the top, then the locked-state
runs (`make signoff-locked`: the lane's whole run and the top's power, drop and
goals in the workload's locked window), then the project's own checks, each of
which reports its own verdict. `make signoff SIGNOFF_FLAGS=--record` also
writes the runs' figures to `runs/signoff.csv`. `make release` then runs the
sign-off command with the release bars on both levels. Pass
`SIGNOFF_CORES=8 PNR_THREADS=8` to repeat the recorded layouts exactly.
`make power-breakdown` reports each level's power in both states by group and
by unit from the sign-off runs' instance tables. `make views` writes the
hand-off views (GDS, LEF, netlist, SDC per mode, SPEF and Liberty per corner),
`make sim` runs the bench in the simulator, `make fourstate` the four-state
reset check and `make formal` the equivalence proofs of the mutants that no
test can catch.

Release 1.2 (the THRESH ECO on release 1.1's routed top) is rebuilt from its
own commit with

    git checkout 0fb5eff && make signoff SIGNOFF_CORES=8 PNR_THREADS=8 && make release-eco

The history of the releases is in the integration notes
(`doc/integration.rst`, Changes).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the block and lane testbenches, macro and cell models, scan shift, mode switch and four-state benches |
| `model/` | the reference model and the search coverage proof |
| `formal/` | formal proofs: surviving mutants and the lane schedule's entry order |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, and their make rules |
| `tools/` | the tool layer: make variables, synthesis script, equivalence jobs |
| `scripts/` | own checks (floorplan, cells, clocks, flat timing, scan shift, mode switch, power breakdown) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | test inputs written here (replay vectors, bad floorplan settings) |
