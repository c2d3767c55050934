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

![The top placed: four lanes at the west, lookahead macros and FIFO column at the east](doc/images/visor_fsi_place.png)

**Status: not signed off.** Both levels are routed to GDS. The lane's whole
sign-off run ends SIGNOFF OPEN with timing, DRC, LVS, IR drop and clocks passing
(run R04). The top's whole run (R05) meets setup and hold in every mode with DRC
and LVS clean, and misses its IR-drop share (4.65% against 2.0%) and the slew
limit on 37 pins. Flat timing through both levels and the mode-switch netlist
simulation are not written yet, and RTL freeze is not declared. Open items stand
in `signoff/pending`.

## Targets

Figures come from the runs named, recorded in `runs/`, on the commits their records
give.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles for every sample word, asserted in every bench run | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select in the loop | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +30.0 ps func_a, +230.7 ps func_b and shift | R04 |
| hold, lane | 0 at FF | +11.5 ps | R04 |
| setup, top (routed) | 0 at SS | +104.6 ps func_a, +137.3 ps func_b | R05 |
| hold, top | 0 at FF | +13.8 ps | R05 |
| front-end input delay | 400 ps (A), 530 ps (B) | in the constraints; met after routing | R05 |
| FEC output delay | 500 ps | in the constraints; met after routing | R05 |
| clock insertion through both levels | at most 600 ps | lane alone 303.5 ps (A), 313.6 ps (B); top registers 419 ps; estimated 317 to 390 ps through both from the lane views, flat run not written | R04, R05 |
| clock skew through both levels | at most 100 ps | lane alone 58.6 ps (A), 67.1 ps (B); top 49 ps; estimated 73 ps through both, flat run not written | R04, R05 |
| SLVT share | at most 35% | lane 4.1% (routed), top 0.7% (synthesis) | R04, R01 |
| utilization, lane | 58% | 58.4% at placement, 60.5% routed | R03, R04 |
| utilization, top | 52% | 50.1% at placement (R03), 50.5% routed | R03, R05 |
| plain channels between lanes | at most 12 um | 2.19 um | R03 |
| routing layers | lane M6, top M7 | lane M6, top M7 | R04, R05 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.37%; top 4.65% (missed) | R04, R05 |
| mode switch in a netlist simulation | no pulse under 450 ps, relock within one full search | RTL bench relocks within one full search; netlist run not written | bench `+test=mode_switch` |

## Building and testing

You need the installed `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
test command, which CI runs through `.ci/run`, is:

    make test

It runs the bench, design and lock checks with mutants at both levels, the lane
through global placement, the equivalence proof of that netlist against the RTL,
the early sign-off of both levels and the floorplan check. `make signoff` builds
every level to GDS and runs the sign-off command and the project's own scripts;
it stops where a stage does not exist yet. `make sim` runs the bench in the
simulator, `make fourstate` the four-state reset check.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, macro models, scan shift and four-state benches |
| `model/` | the reference model and the search coverage proof |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, and their make rules |
| `tools/` | the tool layer: make variables, synthesis script, equivalence jobs |
| `scripts/` | own checks (floorplan, placed design, clocks, scan shift) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | test inputs written here (replay vectors, bad floorplan settings) |
