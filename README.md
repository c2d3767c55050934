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

**Release 1.0 passed the sign-off command at both levels, and is not signed
off.** The figures below come from commit `2cbba81`, built from a clean clone
with an empty build folder: `make signoff` (run R10) and then the sign-off
command with the release bars on both levels (run R11). Both levels end SIGNOFF
PASS in func_a, func_b and shift at SS, TT and FF, in the whole runs and with
the release bars. The block is signed off only when the sign-off command passes
at every level and every own check passes, and two own checks failed in R10:
the top's utilization at placement is 53.3% against 52% and the check's one
point, and the Liberty views of the top read input setup up to 115 ps more
optimistic than the routed netlists at SS in mode A, over the 80 ps margin on
212 inputs. Both stand in `signoff/pending` with their figures and causes, and
under [Known limitations](#known-limitations) with the other open points.
The integrator's guide is `doc/integration.rst`.

**RTL freeze.** The RTL is frozen at commit `bc6b1a6`. Two changes came later,
each with its reason in its commit message: the lane's report group left the
lane (`d043375`), and the schedule's entry-order assertions moved into a
formal proof (`742f22b`). The outlines, the lane and macro places and every
pin are fixed figures in the level settings in `flow/`: 279.882 x 186.570 um
for the top (1.5:1, long edge north) and 160.650 x 42.930 um for each lane.
The floorplan stops, rather than grow the die, when the cells no longer fit.

## Targets

Figures come from the runs named, recorded in `runs/`. Setup is at SS with the
5% derates, hold at FF, both on the parasitics that sign-off extracted. R10 is
the closure rebuild, R11 the release run on the same layouts.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | R10, bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles for every sample word, asserted in every bench run | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select in the loop | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +37.0 ps func_a, +231.4 ps func_b and shift | R10 |
| hold, lane | 0 at FF | +11.8 ps | R10 |
| setup, top | 0 at SS, all modes | +71.6 ps func_a, +128.8 ps func_b, +263.8 ps shift | R10 |
| hold, top | 0 at FF | +3.4 ps (shift), +4.6 ps func_a | R10 |
| setup, flat through both levels | 0 at SS | +37.0 ps func_a, +128.8 ps func_b, +242.1 ps shift | R10, `make flat-timing` |
| hold, flat through both levels | 0 at FF | +5.7 ps func_a, +9.0 ps func_b, +5.5 ps shift | R10, `make flat-timing` |
| front-end input delay | 400 ps (A), 530 ps (B) | in the constraints, met | R10 |
| FEC output delay | 500 ps | in the constraints, met | R10 |
| clock insertion through both levels (DR-8) | at most 600 ps at SS | LCLKA 423.8 ps (func_a), LCLKB 416.5 ps (func_b), FCLK 297.3 ps | R10, `make flat-timing` |
| clock skew through both levels (DR-8) | at most 100 ps at SS | LCLKA 90.1 ps, LCLKB 94.9 ps, FCLK 55.9 ps | R10, `make flat-timing` |
| clock slew | 60 ps | lane 26.0 ps, top 36.7 ps | R10 |
| SLVT share | at most 35% at each level and overall | lane 5.7%, top 2.6%, overall 5.1% | R10, `make check-cells` |
| size | about 114,000 placed cells and 16 SRAM macros | 128,753 cells placed and 135,214 routed (6,853 of them hold cells), 110,909 synthesized (lane 24,213, top 14,057), 16 macros | R10, `scripts/size_table.py` |
| outline | lane at most 6,897 um2, top at most 52,218 um2 | 6,896.7 um2 and 52,217.6 um2, as frozen | R10 |
| utilization, lane | 58% at placement | 58.7% (60.3% routed) | R10, `make check-floorplan-visor_lane` |
| utilization, top | 52% at placement | **53.3%** (56.5% routed), over the check's one point | R10, `make check-floorplan-visor_fsi` |
| plain channels between lanes | at most 12 um | 2.19 um | R10, `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | R10 |
| power, search state (judged) | none | lane 16.28 mW, block 192.2 mW at TT | R10 |
| static IR drop, search state | 3% per rail (lane 1.0%, top 2.0%) | lane 0.33% VDD, 0.32% VSS; top 1.51% VDD, 1.61% VSS with the lanes searching | R10 |
| scan | 20 chains, every chain returns its pattern | 20 chains, 17,506 flops, all returned; longest chain 1,007 flops | R10, `make scan-shift-top` |
| mode switch in a netlist simulation | no pulse under 450 ps, relock within one full search | shortest pulse 487 ps with SS delays, 489 ps with TT, 492 ps with FF; relock 5.04 us against 82.26 us | R10, `make mode-switch` |
| control outputs after reset (DR-3) | never unknown | 0 unknown in 3,694 samples | R10, `make fourstate` |
| coverage | 90% of lines and branches | lane 100%, 100% (96.7%, 94.8% by the design's bench alone, which binds at a release); top 98.4%, 97.7% | R10, R11 |
| mutants | 85%, control 70% | lane 93.3%, 100% (90%, 85% by the design's bench alone); top 96.7%, 90% | R10, R11 |
| Liberty views against flat timing | within the derate and uncertainty margin | no arc missing, every port with a port delay within the margin: at most +52.8 ps at the top and +26.3 ps at the lane (setup at SS, mode A), with the views written with the block's derates on sign-off's wires (R10 gave +114.8 ps, 212 inputs over) | views check of R10, `make check-views`, `make timing-model-derate` |

Each own check named in the last column is seen to fail on a bad input by its
`-case` target (`make flat-timing-case`, `check-cells-case`,
`check-routed-case`, `mode-switch-case`, `scan-shift-top-case`,
`check-floorplan-case`, `timing-view-case`, `check-views-case`,
`timing-model-derate-case`, `formal-case`, `proof-report-case`).

## Known limitations

- The top is placed at 53.3% of its free rows against the specification's
  52% (R10). The even scan chains took 282 more repair buffers on their
  longer hops than the chains of R08 (52.7%). `make check-floorplan-visor_fsi`
  fails on it.
- The Liberty views of R10 read input setup slack up to 115 ps more
  optimistic than the routed netlists at SS in mode A (212 front-end inputs
  over the 80 ps margin), because they were written without the 5% derate,
  which the chip cannot add to setup and hold arcs. The flow now writes them
  with the block's derates and on sign-off's wires, and on the R10 layouts
  `make check-views` then passes at both levels (views check of R10). Ports
  with a bound alone (`lrst_n`, `frst_n`, `mode_sel` at the top) are not
  carried by the views.
- Hold at the top is thin: +3.4 ps in shift and +4.6 ps in func_a at FF in
  sign-off, +5.5 ps flat (R10).
- The LCLKB skew through both levels is 94.9 ps against the 100 ps of DR-8.
- Surviving mutants (R10): the FIFO register file's read enable held at 1
  now fails the bench test `fec_hold`. The buffered check report's metric
  (`visor_lane_report`, line 86), a lag slot's `window[4]` inverted, slot 6's
  `last_slot` load value and the lane's `best_swap` condition are proved to
  change nothing at the block's ports (`make formal`), so the mutant checks
  still count these four as survivors. The mutant checks have not been run
  since R10 and R11, so the figures above are theirs (`runs/mutant_proofs.rst`).
- The lane testbench (`tb/visor_lane_tb.sv`) reaches every line of the lane,
  but it runs as an extra bench, so it does not count at a release and does
  not run on the lane's netlists.
- `fifo_resets` asserts each reset alone and both together at every step of
  one FIFO transfer, after random traffic and register writes, but lane 0 is
  always locked with no more than one word in its FIFO and the other FIFOs are
  empty. The bench never sets the block's flops, so only the first reset of a
  run can meet an arbitrary state, and in the sign-off runs that state is
  random only on the netlists (the RTL runs start from zeros).
- With the simulator's random initial values, the design's own assertions can
  fire in the first cycles of a run, before the reset sequence has cleared the
  registers they read. On RTL, `visor_lane_schedule` (line 195) or the FIFO's
  `never_full` stopped 5 of 8 seeds of `+test=fifo_resets`. In the top's
  netlist runs the lanes are simulated from their RTL, and the same lane
  assertion stopped `+test=workload` and `+test=fifo_resets` on the routed
  netlist of release 1.0 at simulator seed 4. The seeds that sign-off uses
  (1 to 3 and all ones) pass.
- Training words of different IDs can reach THRESH against each other where
  they overlap in part (IDs 3 and 4 reach 6,528 against 6,144 in a model of
  the specification's metric, not in a run of the design). A lane that
  searches for an ID that is not on the line could then form a false
  candidate. The search-state workload picks IDs that stay below THRESH.
- The lock-state power figures (lane 4.95 mW, block 158.7 mW) were measured
  on the layouts of R07 and R08, not on R10.
- The three SPEF files of each level come from one extraction, since the kit
  has one set of extraction rules.
- The top's drc check ran the deck on 107 of the die's 532 windows, as the
  sign-off command draws them.
- The lookahead and FIFO macros have typical-only timing views, so paths
  through them are estimates, and the kit has no antenna rules.
- The four lane instances in `visor_fsi.sv` are written out, and the lane's
  and top's clock-tree and routing scripts repeat some steps.

## Building and testing

You need the installed `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
test command, which CI runs through `.ci/run`, is:

    make test

It runs the proof of the lane's report link (`make proof-report`, and `make
proof-report-case`, which must find a counterexample), the bench, design and
lock checks with coverage and mutants at both levels, the lane through global
placement, the equivalence proof of that netlist against the RTL, the lane
through routing to its timing views (which the top's synthesis reads), the
early sign-off of both levels and the floorplan check. It took 23 minutes on
this 15-core machine.

`make signoff` runs outside CI. It builds every level to GDS from a clean
checkout, with the hand-off views, runs the sign-off command on the lane and
then on the top, and then the project's own checks, each of which reports its
own verdict. `make signoff SIGNOFF_FLAGS=--record` also writes the runs'
figures to `runs/signoff.csv`. `make release` then runs the sign-off command
with the release bars on both levels. `make views` writes the
hand-off views of both levels (GDS, LEF, netlist, SDC per mode, SPEF and
Liberty per corner). `make check-views` times the Liberty views of both
levels under their port constraints against the flat timing of the routed
netlists, and `make check-views-case` sees it fail on bad views. `make sim`
runs the bench in the simulator, `make fourstate` the four-state reset check.
`make formal` runs the equivalence proofs of the mutants that no test can
catch, and `make formal-case` shows each proof failing when one parameter
makes it false.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the block and lane testbenches, macro models, scan shift, mode switch and four-state benches |
| `model/` | the reference model and the search coverage proof |
| `formal/` | formal proofs: surviving mutants and the lane schedule's entry order |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, and their make rules |
| `tools/` | the tool layer: make variables, synthesis script, equivalence jobs |
| `scripts/` | own checks (floorplan, cells, clocks, flat timing, scan shift, mode switch) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | test inputs written here (replay vectors, bad floorplan settings) |
