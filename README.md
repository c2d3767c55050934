# Visor-FSI

Visor-FSI is the frame and subcarrier identifier of a coherent point-to-multipoint leaf modem, in
ASAP7. It takes up to four digital subcarriers from the front end on a 512-bit sample bus, finds
each one's hub ID (of sixteen), frame phase and any polarization swap, and delivers the payload of
the locked subcarriers to the FEC on a second 512-bit bus in the FEC's clock. Four hardened lanes
(`visor_lane`, correlator arrays with LAGS = 7 search slots and a check slot each) sit beside a top
(`visor_fsi`) with the sequencer, the configuration parser, four deframer channels, 8 lookahead
SRAMs and 8 two-clock FIFO macros. The line side runs on LCLKA (mode A, func_a) or LCLKB (mode B,
func_b), the FEC side on FCLK and scan shift on SCLK (shift). One layout is signed off at two
speed grades: LCLKA and FCLK run at 1.0 GHz and LCLKB at 750 MHz at the 1,000 MHz grade, and at
1.1 GHz and 825 MHz at the 1,100 MHz grade.

![The routed top of release 1.7: four lanes at the west, lookahead macros and the FIFO column at the east, spare clusters ringed](doc/images/visor_fsi_final_small.png)

## Status

**Release 1.7 is signed off at both speed grades, at commit `f5a471a`.** Make built both levels
from that commit's files, and a clean clone of it, holding copies of both layout folders that make
found up to date, ran the sign-off command on both levels at both grades and in the locked state,
and every own check (run R34). Both levels end SIGNOFF PASS at both grades, every own check passes
(`make formal` in its second run: in the first, one proof reached its time limit beside two
sign-off runs), and the release bars (run R35) end SIGNOFF PASS on both levels at both grades. A
second clean clone with an empty build folder rebuilt both routed DEFs the same. The only open row
is release 1.3's locked-state power goal (`signoff/pending`).

Release 1.7 has release 1.6's RTL, constraints, outline, pins and lane, with a new top layout that
carries no hold cells or buffers that no end needs. The routing stage keeps the hold cells that
shift needs where the FIFO pointers cross between clock branches, the final ECO pads only the ends
that miss hold, and it sizes a hold cell that drives a net over a limit instead of buffering the
whole top again. The block takes 157.16 mW in the locked state at 1,000 MHz. Release 1.6 mended
the path of either reset to the FEC bus, so that the bus and every register behind it change only
on FCLK edges (`make reset-crossing-test`). The integration notes (Changes) give each release's
changes.

## Targets

The figures are release 1.7's, from R34 unless a row names another run. Setup
is at SS with the 5% derates and hold at FF, on the parasitics that sign-off extracted, and power
at TT in func_a on the routed netlists with the workload's activity at each grade's clocks.

| target (specification) | limit, 1,000 MHz (1,100 MHz) | 1,000 MHz grade | 1,100 MHz grade | measured by |
|---|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | 1.0 words per cycle | bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles | 4 cycles | RTL assertion in `visor_fsi`, every run of `make sim` |
| accumulate loop | one cycle | one adder and one select | the same | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +95.4 ps func_a, +231.9 ps func_b and shift | +17.0 ps func_a, +231.9 ps func_b and shift | sign-off |
| hold, lane | 0 at FF | +12.2 ps | +12.2 ps | sign-off |
| setup, top | 0 at SS, all modes | +120.4 ps func_a, +226.9 ps func_b, +292.9 ps shift | +29.4 ps func_a, +152.3 ps func_b, +241.7 ps shift | sign-off |
| hold, top | 0 at FF | +11.9 ps in each mode | the same | sign-off |
| setup, flat through both levels | 0 at SS | +108.0 ps func_a, +226.9 ps func_b, +240.7 ps shift | +17.0 ps func_a, +152.3 ps func_b, +240.7 ps shift | `make flat-timing-grades` |
| hold, flat through both levels | 0 at FF | +11.9 ps in each mode | the same | `make flat-timing-grades` |
| port delays | front end 400 ps (364 ps) in A, 530 ps (482 ps) in B; FEC 500 ps (455 ps) | in the constraints, met | in the constraints, met | sign-off |
| clock insertion through both levels | at most 600 ps at SS | LCLKA 436.7 ps, LCLKB 416.4 ps, FCLK 336.8 ps | the same | `make flat-timing-grades` |
| clock skew through both levels | at most 100 ps at SS | LCLKA 86.8 ps, LCLKB 85.1 ps, FCLK 56.6 ps | the same | `make flat-timing-grades` |
| clock slew | 60 ps at TT | registers: lane 27.3 ps, top 23.9 ps; every tree pin: at most 54.6 ps | the same | sign-off, `make clock-report-grades` |
| SLVT share | at most 35% at each level and overall | lane 9.8%, top 4.1%, overall 8.7% | the same | `make check-cells` |
| utilization at placement | lane 58%, top 52% | 57.5%, 52.6%, spares included | the same | `make check-floorplan-visor_*` |
| outline | lane at most 6,897 um2, top at most 52,218 um2 | 6,896.7 um2 and 52,217.6 um2, as frozen | the same | sign-off |
| plain channels between lanes | at most 12 um | 2.19 um | the same | `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | the same | sign-off |
| power, search state | goal at 1,000 MHz: at most 164.30 mW, 3% over R20 | lane 16.05 mW, block 157.98 mW | lane 17.64 mW, block 173.44 mW | sign-off |
| power, locked state | goal at 1,000 MHz: at most 163.70 mW, 3% over R20; release 1.3's 142.42 mW open | lane 4.84 mW, block 157.16 mW (release 1.3's goal **missed, open**) | lane 5.31 mW, block 172.53 mW | sign-off |
| static IR drop, worse rail | lane 1.0%, top 2.0%, macros at 4 and 2 mW (4.4 and 2.2 mW) | searching: lane 0.353%, top 1.588%; locked: lane 0.353%, top 1.345% | searching: lane 0.388%, top 1.745%; locked: lane 0.388%, top 1.476% | sign-off |
| scan | 20 chains, every chain returns its pattern | all 20 returned | the same | `make scan-shift-top` |
| mode switch, shortest mux output pulse | 450 ps (409 ps), relock within one full search | 485 ps at SS, 490 ps at TT, 492 ps at FF (locked bench, seeds 1 to 3); 484 ps at SS and 491 ps at FF over 32 phases each way; relock 5.04 us against 82.26 us | 439 ps at SS and 446 ps at FF over 32 phases each way | `make mode-switch`, `make mode-switch-sweep-grades` |
| control outputs after reset | never unknown | 0 unknown | the same | `make fourstate` |
| coverage | 90% of lines and branches | lane 100%, 100%; top 98.4%, 97.9% | the same, on the grade's bench | sign-off |
| mutants | 85%, control 70% | lane 93.3%, 100%; top 96.7%, 95.0% | the same, on the grade's bench | sign-off |
| Liberty views against flat timing | within the margin | no arc missing, at most +48.8 ps at the top and +25.0 ps at the lane | the same | `make check-views-grades` |
| hold cells and repair buffers at the top | not to push placement past 52% | 1,967 hold cells, 8,138 rebuffers, 246 other repair buffers (R32: 3,407, 8,138 and 1,012; R30: 1,330, 8,014 and 276) | the same | count in the final DEF |
| spare cells | a cluster within 30 um of every control cell | top 19 clusters, lane 2 each; worst distance 24.85 um in a lane, 25.81 um at the top | the same | `make check-spares` |

The own checks are seen to fail on a bad input by their failing cases, at both grades where they
take one: `make flat-timing-case-grades`, `clock-report-case-grades`, `check-views-case-grades`,
`timing-model-derate-case-grades`, `check-cells-case`, `check-routed-case`, `mode-switch-case`,
`mode-switch-sweep-case`, `scan-shift-top-case`, `check-floorplan-case`, `timing-view-case`,
`formal-case`, `proof-report-case`, `power-breakdown-case`, `grade-bench-case`,
`line-reset-test-case`, `check-buffer-test-case`, `check-placed-case` and `check-spares-case`. The cell count
(`make cell-areas-visor_fsi`) has no failing case.

## Open items and known limitations

The integration notes give each of these in full under Known limitations.

- Release 1.3's locked-state power goal (142.42 mW) is missed at 157.16 mW and stays open.
- The FIFO macros' write clocks are not gated, because gates there broke the clock skew target.
- The memory macros' power and timing are estimates from typical-only models.
- The locked runs show the throughput and die area goals as not measured.
- The Liberty views lack three ports' bounds, and a level's three SPEF files come from one extraction.
- The DRC check runs the deck on a sample of windows, and the kit has no antenna rules.
- The four lane instances are written out, and the levels' clock-tree and routing scripts repeat steps.
- The 1,100 MHz grade's bench is the locked bench scaled, and one of its runs fails in `make sim`'s simulator.
- Sign-off's bench runs are built without the design's assertions.
- The mode switch with traffic runs at 1,000 MHz only, and the phase sweep checks no outputs.
- `+test=fifo_resets` reaches only states that traffic reaches, and a few random starts miss the first lock.
- THRESH's reset value holds for a training amplitude of 48 alone.
- Five mutants survive the draws of R20 to R34 (four of them in R30's, R32's and R34's), each proved to change nothing at the ports.
- The lane's clock mux reset mutant is caught only by the line reset test, an extra bench.
- No bench run catches a mutant that drops the deframer's `set_valid` term, and a proof covers it.
- The lane testbench reaches every lane line but does not count at a release.
- The lane's check buffer test, which catches a buffer that reloads after storing, is an extra bench and does not count at a release.

## Building and testing

You need the installed `signoff` command (the project's sign-off), the synthesis, place-and-route,
simulation and equivalence tools that `tools/` names with their versions, OpenROAD, KLayout,
Verilator and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | what CI runs through `.ci/run`: the proof of the lane's report link, the line reset test, the LANE_EN lock test, the FEC reset test, the lane's check buffer test and the reset-crossing test, each with its failing case (two for the last), the bench, design and lock checks with coverage and mutants at both levels, the 1,100 MHz grade's bench (`make bench-grade`, which also checks that its files are what `scripts/grade_bench.py` writes), the lane through global placement at the 1,100 MHz constraints with the placed-lane check and its failing cases, the spare check of the placed lane and its equivalence proof, the lane through routing to its timing views, the early sign-off of both levels at both grades and the floorplan check, with the top's bench beside them. It took 43.2 minutes at commit `0b9762b`, alone, with an empty HOME and build folder (25 steps), most of it in the top's bench step with its mutants and the overlap tests' extra bench (31.7 minutes beside the other steps) and the lane's bench step (19.3 minutes), over the 20-minute aim |
| `make signoff` | builds both levels to GDS from a clean checkout with the hand-off views, runs the sign-off command on the lane and the top at 1,000 MHz (`signoff/visor_lane.toml`, `visor_fsi.toml`) and at 1,100 MHz (`visor_lane_1100.toml`, `visor_fsi_1100.toml`), then `make signoff-locked` (the lane's whole run and the top's power and drop in the workload's locked window, at both grades), then the project's own checks, each with its own verdict. `SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv` |
| `GRADE=1000` | any target at the 1,000 MHz grade. The constraints take the grade from `VISOR_GRADE` (1000 or 1100), which the Makefile sets from `GRADE` (1100 for the layout) and each sign-off configuration sets in its modes |
| `make release` | the sign-off command with the release bars on both levels at both grades |
| `make flat-timing-grades` | the flat timing through both levels at both grades, and likewise `clock-report-grades`, `check-views-grades`, `timing-model-derate-grades` and `mode-switch-sweep-grades` (one grade with `make flat-timing GRADE=1100` and so on) |
| `make views` | the hand-off views: GDS, LEF, netlist, SDC per mode at the build's grade, SPEF and Liberty per corner |
| `make sim`, `make fourstate` | the bench in the simulator, and the four-state reset check |
| `make formal` | the equivalence proofs of the mutants that no test can catch |
| `make power-breakdown` | each level's power in both states by group and by unit, with the spare cells apart, from the sign-off runs' instance tables |
| `make check-spares` | holds the spare cells of each level's final layout to `scripts/spare_targets.txt` (another stage with `make check-spares-visor_lane SPARE_STAGE=3_place`). It counts the spares by kind against the level's minimums, checks that every cluster holds every kind within the given span, that every spare input is on its own cluster's tie net (flop clocks included) and that no spare output drives another pin, and reports how many cells of the control units' fan-in cones lie within the cover distance of a complete cluster, with the worst distance and its cell. `make check-spares-case` sees it fail on edited copies of both layouts and targets |
| `make spare-mix` | the control units' cells by spare kind, counted on the synthesized netlists, into `doc/spare_mix.rst` |

A release is rebuilt from its own commit (`git checkout COMMIT`) with the tool versions in `tools/`
and the make commands below, whose thread counts repeat the recorded layouts exactly.

| release | commit | make commands |
|---|---|---|
| 1.7 (R34, R35) | `f5a471a` | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8`, then `make release SIGNOFF_CORES=8` |
| 1.6 (R32, R33) | `9f0a279` | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8`, then `make release SIGNOFF_CORES=8` |
| 1.5 (R30, R31) | `53a2225` | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8`, then `make release SIGNOFF_CORES=8` |
| 1.4 (R25, R26) | `808399d` | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8 SYNTH_THREADS=8`, then `make release SIGNOFF_CORES=8` |
| 1.3 | `9308f08` | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8`, then `make release` (its lock check fails against today's lock, which adds the 1,100 MHz grade's limits) |
| 1.2, the THRESH ECO on release 1.1's routed top | `0fb5eff` | `make signoff SIGNOFF_CORES=8 PNR_THREADS=8`, then `make release-eco` |

Release 1.6's last ECO pass in shift padded every end under 8 ps. `flow/eco.tcl` keeps that repair
as `ECO_HOLD_ENDS=all`, which no make target of release 1.7 uses; it runs as release 1.6 ran it at
`9f0a279`.

The RTL is in `rtl/`, the benches in `tb/` and `tests/` (inputs written here in `tests/cases/`),
the SDC in `constraints/`, the layout scripts in `flow/`, the own checks in `scripts/`, the
sign-off configurations and open items in `signoff/`, the documents in `doc/`, the run records in
`runs/`, and the grade's design files, the reference model and the proofs in `designs/`, `model/`
and `formal/`.
