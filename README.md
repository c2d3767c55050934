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

**Release 1.4 passes sign-off at 1,000 MHz at both levels, with the 1,100 MHz
grade's power and drop and one own clock check open, so it is not yet signed
off.** From a clean clone
with an empty build folder, `make signoff` (run R23, from commit `0eacfed` to
`47755c5`, which add the sweep to the own checks and the open rows) built one
layout, closed at the 1,100 MHz constraints. At 1,000 MHz the lane and the top
end SIGNOFF PASS, and `make release` (run R24) ends SIGNOFF PASS on both with
the release bars. At 1,100 MHz every timing, layout and function check passes
at both levels, and both runs end SIGNOFF OPEN (SIGNOFF FAIL with the release
bars) on power and drop, and the top also on its levels check, which reads
the lane's open run: sign-off takes the power on a workload with
LCLKA at 909 ps, and the locked testbench, which keeps FCLK at 998 ps,
overflows its FIFOs there (`signoff/pending`). The own clock report fails at
both grades on one FIFO macro's write clock pin, whose edge is 74.3 ps at TT
against 60 ps; every other own check passes at both grades.

Release 1.4 takes release 1.3's RTL and outline. The lane is synthesized at
high effort with a late derate of 1.10, and the top's FEC output registers are
held under their ports at placement (R22). Nothing changes at the ports. The
integrator's guide is `doc/integration.rst`, whose first section gives what
changed.

## Targets

Figures come from the runs named, recorded in `runs/`: R23 is release 1.4's
`make signoff`, R24 its `make release`, R20 release 1.3's `make signoff`.
Setup is at SS with the 5% derates, hold at FF, both on the parasitics that
sign-off extracted. Power is at TT in func_a, on the routed netlists with the
workload's activity, whose clocks run at 1,000 MHz. One layout serves both
grades, so the layout figures hold at both.

| target (specification) | limit, 1,000 MHz (1,100 MHz) | 1,000 MHz grade | 1,100 MHz grade | run |
|---|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | 1.0 words per cycle, with the bench's clocks at 1,000 MHz | R23, bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles, asserted in every bench run | the same | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select | the same | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +78.0 ps func_a, +232.3 ps func_b and shift | +26.5 ps func_a, +230.6 ps func_b, +232.3 ps shift | R23 |
| hold, lane | 0 at FF | +11.4 ps | +11.4 ps | R23 |
| setup, top | 0 at SS, all modes | +111.8 ps func_a and func_b, +267.2 ps shift | +20.8 ps func_a and func_b, +238.8 ps shift | R23 |
| hold, top | 0 at FF | +15.1 ps func_a and func_b, +14.2 ps shift | the same | R23 |
| setup, flat through both levels | 0 at SS | +111.8 ps func_a and func_b, +240.7 ps shift | +20.8 ps func_a and func_b, +238.8 ps shift | R23, `make flat-timing-grades` |
| hold, flat through both levels | 0 at FF | +11.4 ps | +11.4 ps | R23, `make flat-timing-grades` |
| front-end input delay | 400 ps (364 ps) in A, 530 ps (482 ps) in B | in the constraints, met | in the constraints, met | R23 |
| FEC output delay | 500 ps (455 ps) | in the constraints, met | in the constraints, met | R23 |
| clock insertion through both levels | at most 600 ps at SS | LCLKA 411.9 ps, LCLKB 414.9 ps, FCLK 312.3 ps | the same | R23, `make clock-report-grades` |
| clock skew through both levels | at most 100 ps at SS | LCLKA 89.2 ps, LCLKB 83.6 ps, FCLK 48.5 ps | the same | R23, `make clock-report-grades` |
| clock slew | 60 ps at TT | registers: lane 33.0 ps, top 32.6 ps; every tree pin: 74.3 ps at one FIFO macro's `wclk`, **missed** | the same | R23, sign-off and `make clock-report-grades` |
| SLVT share | at most 35% at each level and overall | lane 11.3%, top 4.0%, overall 9.7% | the same | R23, `make check-cells` |
| utilization at placement | lane 58%, top 52% | 57.4%, 52.9% | the same | R23, `make check-floorplan-visor_*` |
| outline | lane at most 6,897 um2, top at most 52,218 um2 | 6,896.7 um2 and 52,217.6 um2, as frozen | the same | R23 |
| plain channels between lanes | at most 12 um | 2.19 um | the same | R23, `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | the same | R23 |
| power, search state (goal) | at most 164.30 mW, 3% over R20 | lane 15.94 mW, block 158.23 mW | 163.0 mW with the grade's macro power on 1,000 MHz activity, 173.8 mW scaled (not signed off) | R23 |
| power, locked state (goal) | at most 163.70 mW, 3% over R20; release 1.3's 142.42 mW open | lane 4.78 mW, block 159.27 mW (release 1.3's goal **missed, open**) | 164.1 mW and 175.0 mW scaled (not signed off) | R23 |
| static IR drop | lane 1.0%, top 2.0%, macros at 4 and 2 mW (4.4 and 2.2 mW) | searching: lane 0.350%, top 1.577%; locked: lane 0.338%, top 1.446% | not measured, **open** (no workload at 909 ps) | R23 |
| scan | 20 chains, every chain returns its pattern | all 20 returned | the same | R23, `make scan-shift-top` |
| mode switch, shortest mux output pulse | 450 ps (409 ps), relock within one full search | 488 ps at SS, 493 ps at TT, 492 ps at FF (locked bench, seeds 1 to 3); 487 ps at SS and 491 ps at FF over 32 phases each way; relock 5.04 us against 82.26 us | 442 ps at SS and 446 ps at FF over 32 phases each way | R23, `make mode-switch`, `make mode-switch-sweep-grades` |
| control outputs after reset | never unknown | 0 unknown | the same | R23, `make fourstate` |
| coverage | 90% of lines and branches | lane 100%, 100%; top 98.4%, 97.7% | the same | R23 |
| mutants | 85%, control 70% | lane 93.3%, 100%; top 96.7%, 90.0% | the same | R23 |
| Liberty views against flat timing | within the margin | no arc missing, at most +48.3 ps at the top and +27.8 ps at the lane against 80 ps | the same against 75.5 ps | R23, `make check-views-grades` |
| hold cells and repair buffers at the top | not to push placement past 52% | 5,290 hold cells, 7,373 rebuffers (R20: 4,345 hold cells) | the same | R23, `make cell-areas-visor_fsi` |

Each own check named in the last column is seen to fail on a bad input by its
`-case` target, at both grades where it takes one (`make flat-timing-case-grades`,
`clock-report-case-grades`, `check-views-case-grades`,
`timing-model-derate-case-grades`, `check-cells-case`, `check-routed-case`,
`mode-switch-case`, `mode-switch-sweep-case`, `scan-shift-top-case`,
`check-floorplan-case`, `timing-view-case`, `formal-case`,
`proof-report-case`, `power-breakdown-case`).

## Open items and known limitations

- **The 1,100 MHz grade's power and drop are not signed off**
  (`signoff/pending`). Sign-off takes power on the workload with LCLKA at the
  constraints' 909 ps and refuses the bench's 1,000 ps. The locked testbench
  takes only LCLKA's period as a plusarg and keeps FCLK at 998 ps, so with
  LCLKA at 909 ps its FIFOs fill and the workload fails. Both 1,100 MHz runs
  therefore end SIGNOFF OPEN on power and drop, and the top's on its levels
  check, which reads the lane's open run. Computed from the 1,000 MHz runs,
  the block takes 163.0 mW searching and 164.1 mW locked with the grade's
  macro power on 1,000 MHz activity, and 173.8 mW and 175.0 mW scaled to
  1,100 MHz; the drop scaled alike stays under its limits (R23). The
  gate-level runs of the testbench, in sign-off and in the own checks, run
  the netlists at 1,000 MHz only.
- **One FIFO macro's write clock pin misses the clock slew limit**
  (`signoff/pending`): 74.3 ps at TT against 60 ps at
  `u_channel3.u_fifo.u_regfile_low.u_macro/wclk`, at both grades. Its leaf
  buffer stands west of the macro and drives 83 um of wire into the pair's
  inner channel. Sign-off's clocks check, which judges the register clock
  pins, passes (32.6 ps). The pin is also the latest of the line clock's
  macro pins (415 ps at SS), so a buffer in front of it would cost skew; the
  fix is to place its driver at the end of the channel or to route the net
  on the upper layers.
- **The locked-state power goal of release 1.3 is missed** (`signoff/pending`):
  159.27 mW in R23 (158.93 mW in R20) against at most 142.42 mW, 10% below
  R18's 158.24 mW. In the locked state every lookahead macro is written or
  read in every cycle and each FIFO port is used for 496 of every 512 words,
  so the gates save little there. The limits' 48 mW for the macros, the
  memories' 67.1 mW of Liberty power and the lanes' 19.1 mW leave 25.1 mW to
  the top's own logic, which would have to fall by two thirds. The three attempts
  of R19 each came within 0.7 mW of the baseline. The 1,000 MHz grade's own
  goals, at most 3% over release 1.3 in each state, are met (158.23 mW and
  159.27 mW).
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
- In R24's release draw, which counts the lane's design bench alone, a new
  survivor stands beside R21's six: the lane's mux reset synchronizer
  (`u_clock_mux.u_rst_a.stage`) never reset. The RTL's assertions changed
  since R21 to wait for their resets, and no bench test catches the mutant
  yet. The lane keeps its bars (86.7% and 85.0%).
- The same five mutants survive the sign-off draws of R20 and R23. In the lane the buffered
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
with coverage and mutants at both levels, the lane through global placement at
the 1,100 MHz constraints and its equivalence proof, the lane through routing to
its timing views, the early sign-off of both levels at both grades and the
floorplan check, with the top's bench beside them. It took 20 minutes on this
15-core machine at commit `47755c5`, with an empty HOME and build folder and
release 1.4's sign-off runs beside it. The top's bench step, with its mutants
and the overlap tests' extra bench, takes most of it.

The constraints take the speed grade from `VISOR_GRADE` (1000 or 1100), which
the Makefile sets from `GRADE` (1100 for the layout) and each sign-off
configuration sets in its modes. `make signoff` builds both levels to GDS from
a clean checkout with the hand-off views, runs the sign-off command on the lane
and the top at 1,000 MHz (`signoff/visor_lane.toml`, `visor_fsi.toml`) and at
1,100 MHz (`visor_lane_1100.toml`, `visor_fsi_1100.toml`), then the
locked-state runs (`make signoff-locked`: the lane's whole run and the top's
power, drop and goals in the workload's locked window), then the project's own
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

Release 1.3 is rebuilt from its own commit with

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
