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

**Release 1.2, signed off.** Release 1.2 is release 1.1 with one functional
ECO at the top: THRESH now resets to 10,368 in place of 6,144, so that a lane
no longer locks to another ID where two training words overlap in part (the
specification, Search threshold, and the interface specification, Registers).
Nothing else changes at the ports. The ECO is three gates and eight nets
routed again on release 1.1's routed top, which `make` still rebuilds, with
the rest of the layout held to it, and the lane is release 1.1's. From a clean
clone of commit `d7e288a` with an empty build folder, `make signoff` (run R15)
built release 1.1 and the ECO, and ended SIGNOFF PASS on the lane and on the
ECO's top with every own check and ECO check passing, and `make release-eco`
(run R16) ended SIGNOFF PASS on both with the release bars. `signoff/pending`
is empty. Run R17 rebuilt release 1.2 the same way from commit `59a1ea9`,
which adds a check of the ECO's final routing, failing cases for the ECO
stage's stops (all but the antenna stop, since the kit has no antenna rule),
and a run of the kit flow's deck on every tile where
the ECO's GDS differs from release 1.1's. It gave the same DEF and GDS files,
SIGNOFF PASS on the lane and the ECO's top, and all 24 own and ECO checks
passing. The integrator's guide is `doc/integration.rst`, whose first section
gives what changed for you.

**Release 1.1, signed off.** From commit `0cc4fbc`, built from a clean clone
with an empty build folder: `make signoff` (run R13) ended SIGNOFF PASS at both
levels in func_a, func_b and shift at SS, TT and FF with all 15 own checks
passing, and `make release` (run R14) ended SIGNOFF PASS at both levels with
the release bars.

Release 1.1 takes the same RTL, outlines and pins as release 1.0 and mends
what a review of 1.0 found. Release 1.0 (runs R10 and R11) passed the sign-off
command at both levels but was not signed off, because two own checks failed:
the top's utilization at placement (53.3%) and the views check (input setup up
to 114.8 ps optimistic in the top's Liberty views). In 1.1 the lane input
buffers are held under their ports through global placement, which places the
top at 52.2%, and the views are written with the block's derates, which the
timing model folds into its check arcs. The reset test between clocks now
covers every reset at every step of a FIFO transfer from a random state, a new
bench test and two proofs settle the surviving mutants, and the locked-state
power was measured on the new layouts. The design review's release 1.0 table
gives each fix.

**RTL freeze.** The RTL is frozen at commit `bc6b1a6`. Two changes came later,
each with its reason in its commit message: the lane's report group left the
lane (`d043375`), and the schedule's entry-order assertions moved into a
formal proof (`742f22b`). The outlines, the lane and macro places and every
pin are fixed figures in the level settings in `flow/`: 279.882 x 186.570 um
for the top (1.5:1, long edge north) and 160.650 x 42.930 um for each lane.
The floorplan stops, rather than grow the die, when the cells no longer fit.

## Targets

Figures come from the runs named, recorded in `runs/`. Setup is at SS with the
5% derates, hold at FF, both on the parasitics that sign-off extracted. R13 is
the rebuild of release 1.1 from commit `0cc4fbc`, R14 its release run. R15 is
release 1.2's ECO run from commit `d7e288a` and R16 its release run. R17
rebuilt release 1.2 with the ECO's new checks and gave the same files. Where
the ECO moved a figure of the top by 0.1 ps or more, the row gives R15's.
Every other figure is R13's, which the ECO leaves as it was but for its three
gates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | R13, bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles for every sample word, asserted in every bench run | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select in the loop | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +37.0 ps func_a, +242.1 ps func_b and shift | R13 |
| hold, lane | 0 at FF | +11.8 ps | R13 |
| setup, top | 0 at SS, all modes | +65.6 ps func_a, +200.1 ps func_b, +280.4 ps shift | R13 |
| hold, top | 0 at FF | +11.0 ps func_b, +12.4 ps func_a and shift (R13: +10.9 ps func_b) | R15 |
| setup, flat through both levels | 0 at SS | +37.0 ps func_a, +111.2 ps func_b, +242.1 ps shift | R13, `make flat-timing` |
| hold, flat through both levels | 0 at FF | +12.4 ps func_a, +11.0 ps func_b, +12.4 ps shift | R15, `make flat-timing` |
| front-end input delay | 400 ps (A), 530 ps (B) | in the constraints, met | R13 |
| FEC output delay | 500 ps | in the constraints, met | R13 |
| clock insertion through both levels (DR-8) | at most 600 ps at SS | LCLKA 418.8 ps (func_a), LCLKB 422.4 ps (func_b), FCLK 269.3 ps | R15, `make flat-timing` |
| clock skew through both levels (DR-8) | at most 100 ps at SS | LCLKA 79.5 ps, LCLKB 87.8 ps, FCLK 49.0 ps | R15, `make flat-timing` |
| clock slew | 60 ps | lane 26.0 ps, top 24.0 ps | R13 |
| SLVT share | at most 35% at each level and overall | lane 5.7%, top 2.9%, overall 5.1% | R13, `make check-cells` |
| size | about 114,000 placed cells and 16 SRAM macros | 127,910 cells placed and 134,221 routed (6,813 of them hold cells), 110,921 synthesized (lane 24,213, top 14,069), 16 macros | R13, `scripts/size_table.py` |
| outline | lane at most 6,897 um2, top at most 52,218 um2 | 6,896.7 um2 and 52,217.6 um2, as frozen | R13 |
| utilization, lane | 58% at placement | 58.7% (60.3% routed) | R13, `make check-floorplan-visor_lane` |
| utilization, top | 52% at placement | 52.2% (55.5% routed); R10 gave 53.3% | R13, `make check-floorplan-visor_fsi` |
| plain channels between lanes | at most 12 um | 2.19 um | R13, `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | R13 |
| power, search state (judged) | none | lane 16.28 mW, block 191.6 mW at TT | R13 |
| power, locked state | none | lane 4.85 mW, block 157.7 mW at TT; top drop 1.37% VDD, 1.16% VSS | R13, workload's locked window |
| static IR drop, search state | 3% per rail (lane 1.0%, top 2.0%) | lane 0.33% VDD, 0.32% VSS; top 1.51% VDD, 1.61% VSS with the lanes searching | R13 |
| scan | 20 chains, every chain returns its pattern | 20 chains, 17,506 flops, all returned; longest chain 1,007 flops | R13, `make scan-shift-top` |
| mode switch in a netlist simulation | no pulse under 450 ps, relock within one full search | shortest pulse 486 ps with SS delays, 487 ps with TT, 490 ps with FF; relock 5.04 us against 82.26 us | R13, `make mode-switch` |
| control outputs after reset (DR-3) | never unknown | 0 unknown in 3,694 samples | R13, `make fourstate` |
| coverage | 90% of lines and branches | lane 100%, 100% (96.7%, 94.8% by the design's bench alone, which binds at a release); top 98.4%, 97.7% | R13, R14 |
| mutants | 85%, control 70% | lane 93.3%, 100% (90%, 85% by the design's bench alone); top 100%, 90% | R13, R14 |
| Liberty views against flat timing | within the derate and uncertainty margin | no arc missing, every port with a port delay within the margin: at most +33.6 ps at the top and +26.3 ps at the lane (setup at SS, mode A); R10 gave +114.8 ps, 212 inputs over | R15, `make check-views`, `make timing-model-derate` |
| THRESH reset value (release 1.2) | above every metric of a partial overlap of two training words | 10,368 against a largest cross metric of 8,640 in the scan; no pair of IDs reaches it; the matched window gives 12,288 | R12 |
| ECO cells and nets (release 1.2) | the cells that the patch needs, the rest held to release 1.1 | 3 gates added, none removed, resized or moved, 8 nets routed again, every other M6 and M7 wire held | R15, sign-off goals and frozen |
| ECO slack change outside its cone | at most 5 ps either way, every mode | +1.2 ps setup, -0.5 ps hold; 1.2 ps at most in sign-off's worst paths | R15, `make eco-slack` |
| ECO netlist against the patched RTL | equivalent | proved, and not equivalent to release 1.1 | R15, `make eco-equiv`, `make eco-equiv-case` |
| ECO routing in the routed and filled top | no violation | 0 left by the router, 0 in the check of the whole top after fill | R17, ECO stage |
| design rules where the ECO's GDS differs | no marker that release 1.1 lacks | 15 tiles of 10 um, no judged new marker; 2 new M5.S.5 markers listed, not judged (a rule that the technology LEF does not give the router) | R17, `make eco-drc`, `make eco-drc-case` |

Each own check named in the last column is seen to fail on a bad input by its
`-case` target (`make flat-timing-case`, `check-cells-case`,
`check-routed-case`, `mode-switch-case`, `scan-shift-top-case`,
`check-floorplan-case`, `timing-view-case`, `check-views-case`,
`timing-model-derate-case`, `formal-case`, `proof-report-case`).

## Known limitations

- The Liberty views do not carry the bounds of the ports that have a bound
  alone (`lrst_n`, `frst_n`, `mode_sel` at the top), and the views check
  reports those ports apart without judging them.
- Hold at the top is thin: +11.0 ps in func_b at FF, in sign-off and in
  flat timing (R15, +10.9 ps in R13).
- Four mutants survive the mutant checks in R13: in the lane the buffered
  check report's send condition held at 0 (`visor_lane_report`, line 86) and
  slot 6's `last_slot` load value, at the top the control mutants of the
  lane's `best_swap` condition and a lag slot's `window[4]` inverted. `make
  formal` proves each of the four to change nothing at the block's ports, so
  no test can catch them there, and the mutant checks still count them as
  survivors (`runs/mutant_proofs.rst`).
- The lane testbench (`tb/visor_lane_tb.sv`) reaches every line of the lane,
  but it runs as an extra bench, so it does not count at a release and does
  not run on the lane's netlists.
- `fifo_resets` meets each reset in a random state that traffic and register
  writes reach, not an arbitrary one, because the bench never sets the
  block's flops. The word in flight at each reset is a lone word in lane 0's
  FIFO. In the sign-off runs the flops start from random values only on the
  netlists (the RTL runs start from zeros).
- With the simulator's random initial values, the design's own assertions can
  fire in the first cycles of a run, before the reset sequence has cleared the
  registers they read. On RTL, `visor_lane_schedule` (line 195) or the FIFO's
  `never_full` stopped 5 of 8 seeds of `+test=fifo_resets`. In the top's
  netlist runs the lanes are simulated from their RTL, and the same lane
  assertion stopped `+test=workload` and `+test=fifo_resets` on the routed
  netlist of release 1.0 at simulator seed 4. The seeds that sign-off uses
  (1 to 3 and all ones) pass.
- THRESH's reset value of 10,368 (release 1.2) holds for a training amplitude
  of 48 at the lane input. At another amplitude THRESH must be written to
  `216*A`, and a lane finds its own ID only while the amplitude stays between
  27/32 and 1.2 times the `A` that THRESH was written for (R12). Release 1.1
  reset it to 6,144, at which IDs 3 and 4 reach 6,528 against each other.
- The ECO stage's antenna stop has not been seen to fail on a bad input: the
  kit's technology and cell LEFs give no antenna rule, so the antenna check
  finds nothing on any layout of this kit. Its other stops on a missing register bit, a held
  cell that moved, a routing violation and an unreadable report line each fail
  in `make eco-layout-case`.
- The new bench tests of the ECO run at seeds 1 and 2 in the patched bench,
  which sign-off runs, and at seeds 3 to 5 only in `make eco-bench`.
- The three SPEF files of each level come from one extraction, since the kit
  has one set of extraction rules.
- The top's drc check ran the deck on 107 of the die's 532 windows, as the
  sign-off command draws them. In R15 and R17 none of them held the ECO's
  three gates, and 8 held parts of its rerouted wires. `make eco-drc` runs the kit flow's deck on the
  15 tiles of 10 um where the ECO's GDS differs from release 1.1's and finds no
  judged marker that release 1.1 lacks. It finds 2 new M5.S.5 markers (parallel
  run of two M5 wires on adjacent tracks under 44 nm, at 169.5, 87.0 um), a rule
  that the technology LEF does not give the router and that release 1.1's GDS
  breaks 12 times in the same tile; they are listed and not judged (R17).
- The lookahead and FIFO macros have typical-only timing views, so paths
  through them are estimates, and the kit has no antenna rules.
- The mode switch ran one seed and one switch in each direction at each
  corner.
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
early sign-off of both levels and the floorplan check. The top's bench runs
beside the other steps. It took 13 minutes on this 15-core machine, at commit
`df4246f` with an empty HOME and build folder, while the own checks of a
`make signoff` run went on beside it (17 minutes at `dc39b44`, 23 at release
1.0).

`make signoff` runs outside CI. It builds every level to GDS from a clean
checkout, with the hand-off views, runs the sign-off command on the lane,
builds release 1.1's top and the ECO on it (below), runs the sign-off command
on the ECO's top, and then the project's own checks on that top, each of which
reports its own verdict. `make signoff SIGNOFF_FLAGS=--record` also writes the
runs' figures to `runs/signoff.csv`. `make release-eco` then runs the sign-off
command with the release bars on the lane and the ECO's top, and `make release`
on release 1.1's two levels. On this machine release 1.1's `make signoff` took
84 minutes and `make release` 45 (R13 and R14), and release 1.2's `make
signoff` 76 minutes (R17). `make views` writes the
hand-off views of both levels (GDS, LEF, netlist, SDC per mode, SPEF and
Liberty per corner). `make check-views` times the Liberty views of both
levels under their port constraints against the flat timing of the routed
netlists, and `make check-views-case` sees it fail on bad views. `make sim`
runs the bench in the simulator, `make fourstate` the four-state reset check.
`make formal` runs the equivalence proofs of the mutants that no test can
catch, and `make formal-case` shows each proof failing when one parameter
makes it false.

A functional change after release is made as an ECO on the released top, which
stays as make rebuilds it. `make eco-source` applies the patches in `eco/` to
a copy of the sources (`build/eco/src`), and `make eco-bench` runs every bench
run on that copy, while `make eco-bench-fails` shows the new tests failing on
the frozen RTL. `make eco-layout` runs the ECO stage on the routed top
(`flow/eco_thresh.tcl`, which changes the reset value of the registers listed
in `flow/visor_fsi_eco.cfg.tcl`) and merges its GDS into
`build/visor_fsi_eco`. `make eco-slack` compares the slack of every endpoint
with the start in each mode and fails on a change outside the ECO's cone over
the plan's bound (Functional ECO), and `make eco-equiv` proves the ECO's
netlist against the patched RTL. The ECO stage itself stops on another cell
moved and on a routing or antenna violation, and it checks the rules over the
whole routed and filled top once fill is back. `make eco-drc` runs the kit
flow's deck on every 10 um tile where the ECO's GDS differs from release 1.1's,
in both GDS files, and fails on a marker that only the ECO's tile has, since
sign-off's drc samples windows that need not hold the change. `make eco-bench`
also runs the new tests at seeds 3 to 5. `make eco-layout-case`, `make
eco-drc-case`, `make eco-slack-case` and `make eco-equiv-case` show those checks
failing on bad inputs. `make
signoff-eco` is the top's part of `make signoff`. It runs the sign-off command
on `signoff/visor_fsi-eco.toml`, which holds all but the ECO's cells to the
released database and bounds the cells and nets that the ECO changes, and then
the own checks on the ECO's layout. Any own check or `make views` takes the
ECO's layout alone with
`LAYOUT_TOP=build/visor_fsi_eco/6_final SIGNOFF_TOP=build/signoff/visor_fsi-eco`.
The tools that run each step are named in `tools/README.rst`.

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
