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

**Status: signed off.** Both levels are routed to GDS and their whole
sign-off runs end SIGNOFF PASS in func_a, func_b and shift at SS, TT and FF:
the lane in run R07, then the top on the lane's views in run R08. The block's
own checks (flat timing through both levels, mode switch and scan shift on the
routed netlists, SLVT share, routed floorplan, four-state reset) pass on the
same layouts. Nothing stands in `signoff/pending`. Since then the top's scan
flops have been stitched into even chains (run R09), which changed the top's
cells but not its outline or pins. On that layout only part of the sign-off
checks and the scan shift have been run. Open points are listed
under [Known limitations](#known-limitations).

**RTL freeze.** The RTL is frozen at commit `bc6b1a6`. From there on, a change
under `rtl/` needs a reason from a report, a review or a failing test, named in
its commit message. The outline at freeze is 279.882 x 186.570 um for the top
(1.5:1, long edge north, 52.7% utilization at placement) and 160.650 x
42.930 um for each lane (58.4%). The level settings in `flow/` hold both
outlines, the lane and macro places and every pin as fixed figures, and the
floorplan stops, rather than grow the die, when the cells no longer fit.

## Targets

Figures come from the runs named, recorded in `runs/`. Setup is at SS with the
5% derates, hold at FF, both on the parasitics that sign-off extracted.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput | 1 word a cycle | 1.0 words per cycle | R08, bench `+test=workload` |
| pin to lookahead write | at most 7 cycles | 4 cycles for every sample word, asserted in every bench run | RTL assertion in `visor_fsi` |
| accumulate loop | one cycle | one adder and one select in the loop | RTL, `visor_correlator` |
| setup, lane | 0 at SS, all modes | +30.0 ps func_a, +230.7 ps func_b and shift | R07 |
| hold, lane | 0 at FF | +11.5 ps | R07 |
| setup, top | 0 at SS, all modes | +95.5 ps func_a, +128.6 ps func_b | R08 |
| hold, top | 0 at FF | +12.2 ps | R08 |
| setup, flat through both levels | 0 at SS | +33.6 ps func_a, +128.6 ps func_b, +240.3 ps shift | R08, `make flat-timing` |
| hold, flat through both levels | 0 at FF | +11.5 ps in every mode | R08, `make flat-timing` |
| front-end input delay | 400 ps (A), 530 ps (B) | in the constraints, met | R08 |
| FEC output delay | 500 ps | in the constraints, met | R08 |
| clock insertion through both levels (DR-8) | at most 600 ps at SS | LCLKA 417.4 ps (func_a), LCLKB 418.8 ps (func_b), FCLK 288.2 ps | R08, `make flat-timing` |
| clock skew through both levels (DR-8) | at most 100 ps at SS | LCLKA 79.3 ps, LCLKB 84.6 ps, FCLK 50.2 ps | R08, `make flat-timing` |
| clock slew | 60 ps | lane 25.0 ps, top 24.6 ps; the SDC sets no limit of its own | R07, R08 |
| SLVT share | at most 35% at each level and overall | lane 4.1%, top 3.0%, overall 3.9% | R08, `make check-cells` |
| size | about 114,000 placed cells and 16 SRAM macros (lanes about 24,000 cells each, top about 18,000) | 134,970 cells routed (7,324 of them hold cells), 128,243 after placement and 111,021 synthesized (lane 24,234, top 14,085), 16 macros | R07, R08, `scripts/size_table.py` |
| utilization, lane | 58% at placement | 58.4% (60.5% routed) | R07, `make check-floorplan-visor_lane` |
| utilization, top | 52% at placement | 52.7% (55.1% routed) | R08, `make check-floorplan-visor_fsi` |
| plain channels between lanes | at most 12 um | 2.19 um | R08, `make check-routed` |
| routing layers | lane M6, top M7 | lane M6, top M7 | R07, R08 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.37%, top 1.37% | R07, R08 |
| scan | 20 chains, every chain returns its pattern | 20 chains, 17,586 flops, all returned; longest chain 1,007 flops | R09, `make scan-shift-top` |
| mode switch in a netlist simulation | no pulse under 450 ps, relock within one full search | shortest 487 ps with SS delays, relock 5.04 us against 82.26 us | R08, `make mode-switch` |
| control outputs after reset (DR-3) | never unknown | 0 unknown in 3,694 samples | R08, `make fourstate` |
| coverage | 90% of lines and branches | lane 98.7%, 98.3% (96.8%, 94.8% by the block bench alone); top 98.4%, 97.7% | R07, R08 |
| mutants | 85%, control 70% | lane 96.7%, 100% (90%, 90% by the block bench alone); top 93.3%, 85% | R07, R08 |

Each own check named in the last column is seen to fail on a bad input by its
`-case` target (`make flat-timing-case`, `check-cells-case`,
`check-routed-case`, `mode-switch-case`, `scan-shift-top-case`,
`check-floorplan-case`, `timing-view-case`).

## Known limitations

- Mutants that survive: one in the lane's draw and five in the top's (R07,
  R08). Since then the bench tests `slot_align` and `idle_slots` catch slot 6's
  `busy` condition and a correlator's stream select, and `make formal` proves
  that the lane's `last_slot` load value and `best_swap` condition change
  nothing at the top's ports (`runs/mutant_proofs.rst`). The sign-off mutant
  checks have not been run again, and a proved mutant still counts as
  surviving there. The FIFO register file's read enable stuck at 1 and a lag
  slot's `window[4]` inverted were explained by reasoning only.
- The lane testbench (`tb/visor_lane_tb.sv`) runs in the coverage and mutant
  checks only, not on the lane's netlists, so it does not count at a release.
  It drives search and check commands, the buffered reports, flush and mode B,
  but not test mode.
- The lane's report group (`m_pk_group`) was taken off the lane after RTL
  freeze, because no report of another command can reach the top (see the
  report and clear rules in `doc/interface.rst`, and `make proof-report`).
  R07 and R08 were run on the layouts with that port, so both levels still
  have to be laid out and signed off again with this RTL.
- The top's drc check ran the deck on 107 of the die's 532 windows, as the
  sign-off command draws them.
- The lookahead and FIFO macros have typical-only timing views, so paths
  through them are estimates, and the kit has no antenna rules.
- `make check-views` fails on the R08 views. No arc is missing, but the
  bounded inputs (`mode_sel`, `lrst_n`, `frst_n`) show 150 to 360 ps more
  slack through the Liberty views than flat, and at SS in mode A four input
  arcs exceed the derate and uncertainty margin by up to 0.3 ps, because a
  derate does not reach the views' setup and hold arcs (views check on the
  R08 layouts).
- The top's whole sign-off run has not been repeated on the layout of R09,
  where only the checks that R09 names, flat timing and the scan shift were
  run. The top's other figures in the table come from the layout of R08. On
  the layout of R09 the flat skew of LCLKB in func_b is 94.6 ps against the
  limit of 100 ps (84.6 ps in R08), set by an early leaf in the south-east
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
early sign-off of both levels and the floorplan check. It took 19 minutes on
this 15-core machine.

`make signoff` runs outside CI. It builds every level to GDS from a clean
checkout, with the hand-off views, runs the sign-off command on the lane and
then on the top, and then the project's own scripts. `make views` writes the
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
| `formal/` | equivalence proofs of surviving mutants |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, and their make rules |
| `tools/` | the tool layer: make variables, synthesis script, equivalence jobs |
| `scripts/` | own checks (floorplan, cells, clocks, flat timing, scan shift, mode switch) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | test inputs written here (replay vectors, bad floorplan settings) |
