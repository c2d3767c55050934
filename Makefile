# Visor-FSI build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# thread counts
SYNTH_THREADS := 4
PNR_THREADS := 4
SIM_THREADS := 4
EQUIV_THREADS := 4
SIGNOFF_CORES := 4

# Speed grade of the constraints (constraints/visor_grade.sdc). The one layout is built at the 1,100 MHz
# grade; the checks of each grade name theirs, and sign-off sets it in each configuration's modes.
GRADE := 1100
export VISOR_GRADE = $(GRADE)

# final layout of the top and its sign-off run, which the views and own checks read
LAYOUT_TOP ?= build/visor_fsi/6_final
SIGNOFF_TOP ?= build/signoff/visor_fsi
top_folder = $(patsubst %/,%,$(dir $(LAYOUT_TOP)))

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk

LEVEL ?= visor_lane
LEVELS := visor_lane visor_fsi
design_visor_lane := designs/visor_lane.json
design_visor_fsi := design.json
config_visor_lane := signoff/visor_lane.toml
config_visor_fsi := signoff/visor_fsi.toml
sdc_visor_lane := constraints/visor_lane_func_a.sdc
sdc_visor_fsi := constraints/visor_fsi_func_a.sdc
rtl_files = $(shell python3 scripts/design_info.py $(design_$(1)) files)
# The lane's correlators take high effort: at 909 ps medium effort gave 3538 um2, a point over the lane's
# planned utilization band. High effort gave 3381 um2, which placed at 56.9%, under the band, so the lane's
# synthesis also keeps a late derate of 1.10 in place of 1.05 and spends that area on margin for layout.
synth_effort_visor_lane := high
synth_effort_visor_fsi := medium
synth_late_derate_visor_lane := 1.10

# layout files that later targets read
LANE_PLACED := build/visor_lane/3_place.odb
LANE_PLACED_DEF := build/visor_lane/3_place.def
LANE_PLACED_NETLIST := build/visor_lane/3_place.v
final_def = build/$(1)/6_final.def
final_gds = build/$(1)/6_final.gds
layout_folder_visor_lane = build/visor_lane
layout_folder_visor_fsi = $(top_folder)
views_of = $(addprefix $(layout_folder_$(1))/views/$(1),.gds .lef .v _SS.spef _TT.spef _FF.spef _func_a.sdc _func_b.sdc _shift.sdc _SS.lib _TT.lib _FF.lib)

# Checks of the bench runs: coverage and mutants run with them in CI
BENCH_CHECKS := lock,design,bench,coverage,mutants

# steps of the continuous-integration run, in order, and the top's bench beside them
TEST_STEPS := proof-report proof-report-case line-reset-test line-reset-test-case lane-en-lock-test lane-en-lock-test-case \
  fec-reset-test fec-reset-test-case check-buffer-test check-buffer-test-case reset-crossing-test reset-crossing-test-case bench-lane bench-grade synth-lane place-lane check-placed \
  check-placed-case check-spares-placed-visor_lane equiv-lane synth-top early-lane early-top check-floorplan
TEST_SIDE_STEPS := bench-top

# Stop with a plain message where no rule builds a stage yet, then build it.
define need
	@for target in $(1); do \
	  $(MAKE) --no-print-directory -n $$target > /dev/null 2>&1 || { echo "make: nothing builds $$target yet, so '$@' stops here"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(1)
endef

.PHONY: signoff-locked power-breakdown power-breakdown-case
.PHONY: help synth synth-lane synth-top place-lane check-placed check-placed-case equiv-lane check-floorplan early early-lane early-top bench bench-lane bench-top bench-grade grade-bench-case \
        sim fourstate proof-report proof-report-case formal formal-case test signoff release views versions clean

help:
	@echo "targets: synth LEVEL=visor_lane|visor_fsi, synth-lane, synth-top, place-lane, check-placed,"
	@echo "         check-placed-case, equiv-lane,"
	@echo "         early, bench, sim, fourstate, proof-report, formal, formal-case, check-spares, spare-mix,"
	@echo "         line-reset-test, lane-en-lock-test, fec-reset-test, check-buffer-test, reset-crossing-test"
	@echo "         and their -case targets,"
	@echo "         test, signoff, views, versions, clean"

# synthesis
synth: build/$(LEVEL)/1_synth.v
synth-lane: build/visor_lane/1_synth.v
synth-top: build/visor_fsi/1_synth.v

# Each level's synthesis settings, rewritten only when they change, so that a change redoes synthesis
.PHONY: synth-settings-always
build/%/synth_settings.txt: synth-settings-always
	@mkdir -p $(@D)
	@echo "grade $(GRADE), effort $(synth_effort_$*), late derate $(or $(synth_late_derate_$*),as constrained)" | cmp -s - $@ \
	  || echo "grade $(GRADE), effort $(synth_effort_$*), late derate $(or $(synth_late_derate_$*),as constrained)" > $@

define synth_rule
build/$(1)/1_synth.v: $(call rtl_files,$(1)) $(design_$(1)) $(sdc_$(1)) tools/synth.tcl build/$(1)/synth_settings.txt
	@mkdir -p build/$(1)
	@echo "synthesis of $(1)"
	SYNTH_SDC=$(sdc_$(1)) SYNTH_EFFORT=$(synth_effort_$(1)) $(if $(synth_late_derate_$(1)),SYNTH_LATE_DERATE=$(synth_late_derate_$(1))) $(SYNTH) $(1) $(SYNTH_THREADS) > build/$(1)/synth.log 2>&1 || { tail -n 20 build/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/synth.log
	@cat build/$(1)/synth_vt.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# lane through global placement, and its database as DEF and netlist
place-lane: $(LANE_PLACED_DEF)

$(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST) &: $(LANE_PLACED) scripts/export_layout.tcl
	LAYOUT_DB=$(LANE_PLACED) LAYOUT_DEF=$(LANE_PLACED_DEF) LAYOUT_NETLIST=$(LANE_PLACED_NETLIST) \
	  $(PNR) scripts/export_layout.tcl > build/visor_lane/export.log 2>&1 || { tail -n 20 build/visor_lane/export.log; exit 1; }

# equivalence of the placed lane with its RTL
equiv-lane: $(LANE_PLACED_NETLIST)
	EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV) visor_lane $(LANE_PLACED_NETLIST)

# constraints and taps before routing
early: early-lane early-top

# Both grades run side by side on the one placed lane and synthesized top, each with its log, shown after.
# $(1) is the level, $(2) what is judged.
define early_grades
	@mkdir -p build/signoff
	@signoff run signoff/$(1).toml --early $(2) --out build/signoff/$(1).early -j $(SIGNOFF_CORES) \
	  > build/signoff/$(1).early.log 2>&1 & first=$$!; \
	signoff run signoff/$(1)_1100.toml --early $(2) --out build/signoff/$(1)_1100.early -j $(SIGNOFF_CORES) \
	  > build/signoff/$(1)_1100.early.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	cat build/signoff/$(1).early.log build/signoff/$(1)_1100.early.log; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]
endef

early-lane: $(LANE_PLACED_DEF)
	$(call early_grades,visor_lane,$(LANE_PLACED_DEF))

early-top: build/visor_fsi/1_synth.v $(foreach corner,SS TT FF,build/visor_lane/views/visor_lane_$(corner).lib)
	$(call early_grades,visor_fsi,build/visor_fsi/1_synth.v)

# bench runs judged by the sign-off command
bench: bench-lane bench-top

bench-lane:
	signoff run $(config_visor_lane) --only $(BENCH_CHECKS) --out build/signoff/visor_lane.bench -j $(SIGNOFF_CORES)

bench-top:
	signoff run $(config_visor_fsi) --only $(BENCH_CHECKS) --out build/signoff/visor_fsi.bench -j $(SIGNOFF_CORES)

# The 1,100 MHz grade's bench: the locked bench and classes with FCLK and LCLKB scaled to the grade, and
# the grade's design files, all written by scripts/grade_bench.py. The check fails when a committed file
# differs from what the script writes, or gives the grade's bench the locked lock delay.
bench-grade: grade-bench-case
	python3 scripts/grade_bench.py --check
	signoff run signoff/visor_fsi_1100.toml --only lock,design,bench --out build/signoff/visor_fsi_1100.bench -j $(SIGNOFF_CORES)

# Each case edits a copy of the script's inputs and outputs, and the script or its check must fail on it
# with the message given: $(1) the case, $(2) the edit, $(3) the script's option, $(4) the message.
grade_case_folder := build/grade_bench_case
grade_case_files := tb/visor_fsi_tb.sv tb/visor_tb_pkg.sv design.json designs tests/grade_1100 \
  signoff/visor_fsi_1100.toml signoff/visor_fsi_1100-locked.toml

define grade_bench_case
	@rm -rf $(grade_case_folder)/$(1) && mkdir -p $(grade_case_folder)/$(1)
	@cp -r --parents $(grade_case_files) $(grade_case_folder)/$(1)/
	@cd $(grade_case_folder)/$(1) && $(2)
	@if (cd $(grade_case_folder)/$(1) && python3 $(abspath scripts/grade_bench.py) $(3)) > $(grade_case_folder)/$(1).log 2>&1; then \
	  echo "grade-bench-case: the script passed the case $(1)"; exit 1; \
	elif ! grep -h "$(4)" $(grade_case_folder)/$(1).log; then \
	  echo "grade-bench-case: the case $(1) failed without naming its fault"; tail -n 2 $(grade_case_folder)/$(1).log; exit 1; \
	fi
endef

grade-bench-case:
	$(call grade_bench_case,locked_fclk,sed -i 's/FCLK_HALF = 0.499;/FCLK_HALF = 0.500;/' tb/visor_fsi_tb.sv,,FAIL 'localparam real FCLK_HALF = 0.499;' found 0 times)
	$(call grade_bench_case,locked_lock_delay,sed -i 's/LOCK_FCLK_EDGES + 1.0;/LOCK_FCLK_EDGES + 2.0;/' tb/visor_tb_pkg.sv,,FAIL the lock delay .* found 0 times)
	$(call grade_bench_case,edited_bench,echo "// edited" >> tests/grade_1100/visor_fsi_tb.sv,--check,FAIL tests/grade_1100/visor_fsi_tb.sv differs)
	$(call grade_bench_case,old_lock_delay,cp tb/visor_tb_pkg.sv tests/grade_1100/visor_tb_pkg.sv,--check,FAIL tests/grade_1100/visor_tb_pkg.sv counts FCLK edges as 1 ns)
	$(call grade_bench_case,design_locked_classes,sed -i 's|tests/grade_1100/visor_tb_pkg.sv|tb/visor_tb_pkg.sv|' designs/visor_fsi_1100.json,--check,FAIL designs/visor_fsi_1100.json compiles tb/visor_tb_pkg.sv)
	$(call grade_bench_case,config_locked_classes,sed -i 's|^bench_package = .*|bench_package = "tb/visor_tb_pkg.sv"|' signoff/visor_fsi_1100-locked.toml,--check,FAIL signoff/visor_fsi_1100-locked.toml gives its extra benches tb/visor_tb_pkg.sv)
	@echo "grade-bench-case: all six cases fail"

# the bench in the simulator, every run
sim:
	SIM="$(SIM)" bash scripts/run_bench.sh $(design_visor_fsi) build/sim

# Line reset with LCLKA stopped in test mode, then a switch to LCLKB, which ends only when the reset
# has cleared every mux's LCLKA side
.PHONY: line-reset-test line-reset-test-case
line-reset-test:
	SIM="$(SIM)" bash scripts/line_reset_test.sh rtl build/line_reset/rtl

# The test must fail on lanes whose mux never resets its LCLKA reset synchronizer (u_clock_mux.u_rst_a),
# with no lock in every run
line-reset-test-case:
	@mkdir -p build/line_reset
	@if SIM="$(SIM)" bash scripts/line_reset_test.sh mutant build/line_reset/mutant > build/line_reset/mutant.log 2>&1; then \
	  echo "line-reset-test-case: the test passed lanes whose LCLKA reset synchronizer is never reset"; exit 1; \
	fi
	@runs=$$(ls build/line_reset/mutant/run*.log 2>/dev/null | wc -l); \
	unlocked=$$(grep -l "BENCH FAIL: subcarrier 0 not locked" build/line_reset/mutant/run*.log 2>/dev/null | wc -l); \
	if [ $$runs -eq 0 ] || [ $$unlocked -ne $$runs ] || ! grep -qx "0 passed, $$runs failed" build/line_reset/mutant.log; then \
	  echo "line-reset-test-case: the mutant failed other than by a missing lock in every run"; tail -n 5 build/line_reset/mutant.log; exit 1; \
	fi; \
	grep -h -m 1 "BENCH FAIL: subcarrier 0 not locked" build/line_reset/mutant/run*.log | sed "s/^.*BENCH FAIL: /  /" | head -n 1; \
	echo "line-reset-test-case: all $$runs runs fail without a lock, as they must"

# LANE_EN = 0xE written so that it changes in each cycle around lane 0's lock decision, at the design's
# LAGS and at 11, two seeds each
.PHONY: lane-en-lock-test lane-en-lock-test-case
lane-en-lock-test:
	SIM="$(SIM)" bash scripts/lane_en_lock_test.sh rtl build/lane_en_lock/rtl

# The test must fail on a sequencer that loads the deframer on every confirming hit, in every run at
# offset 0 alone, by the words that subcarrier 0 still delivers
lane_en_lock_fault := BENCH FAIL: offset 0: subcarrier 0 delivered [1-9]

lane-en-lock-test-case:
	@mkdir -p build/lane_en_lock
	@if SIM="$(SIM)" bash scripts/lane_en_lock_test.sh unfixed build/lane_en_lock/unfixed > build/lane_en_lock/unfixed.log 2>&1; then \
	  echo "lane-en-lock-test-case: the test passed a sequencer that loads settings as LANE_EN clears the lane"; exit 1; \
	fi
	@runs=0; \
	for log in build/lane_en_lock/unfixed/lags*.log; do \
	  [ -f $$log ] || continue; \
	  runs=$$((runs + 1)); \
	  others=$$(grep -h "BENCH FAIL: \|lane_en_lock: offset .*: FAIL" $$log | grep -v "$(lane_en_lock_fault)\|lane_en_lock: offset 0: FAIL"); \
	  if ! grep -q "$(lane_en_lock_fault)" $$log || [ -n "$$others" ] || ! grep -q "^lane_en_lock: [0-9]* offsets," $$log; then \
	    echo "lane-en-lock-test-case: $$log fails other than by words delivered at offset 0"; echo "$$others" | head -n 3; exit 1; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ] || ! grep -qx "0 passed, $$runs failed" build/lane_en_lock/unfixed.log; then \
	  echo "lane-en-lock-test-case: the runs did not all fail"; tail -n 5 build/lane_en_lock/unfixed.log; exit 1; \
	fi; \
	grep "^run \|$(lane_en_lock_fault)" build/lane_en_lock/unfixed.log | sed "s/^ *\[[0-9. ]*ns\] BENCH FAIL: /    /"; \
	echo "lane-en-lock-test-case: all $$runs runs fail at offset 0 alone, as they must"

# lrst_n alone and frst_n alone, each falling at 20 points of an FCLK period with every lane delivering
.PHONY: fec-reset-test fec-reset-test-case
fec-reset-test:
	SIM="$(SIM)" bash scripts/fec_reset_test.sh rtl build/fec_reset/rtl

# The test must fail on a fec_lock register that either reset clears asynchronously, at every reset of
# both runs and by that alone
fec-reset-test-case:
	@mkdir -p build/fec_reset
	@if SIM="$(SIM)" bash scripts/fec_reset_test.sh unfixed build/fec_reset/unfixed > build/fec_reset/unfixed.log 2>&1; then \
	  echo "fec-reset-test-case: the test passed a fec_lock that resets between FCLK edges"; exit 1; \
	fi
	@runs=0; \
	for log in build/fec_reset/unfixed/line.log build/fec_reset/unfixed/fclk.log; do \
	  runs=$$((runs + 1)); \
	  resets=$$(grep -c "fec_reset: reset [0-9]*, .*: FAIL$$" $$log); \
	  faults=$$(grep -c "BENCH FAIL: .*: fec_lock (to [01]*) changed at .* after the latest FCLK rise" $$log); \
	  others=$$(grep -h "BENCH FAIL: " $$log | grep -vc "BENCH FAIL: .*: fec_lock (to [01]*) changed at .* after the latest FCLK rise"); \
	  if [ $$resets -eq 0 ] || [ $$faults -ne $$resets ] || [ $$others -ne 0 ] \
	      || [ $$(grep -c "fec_reset: reset [0-9]*, " $$log) -ne $$resets ]; then \
	    echo "fec-reset-test-case: $$log fails other than by one fec_lock change off FCLK at every reset"; tail -n 3 $$log; exit 1; \
	  fi; \
	  grep -m 1 "BENCH FAIL: " $$log | sed "s/^.*BENCH FAIL: /  /"; \
	  echo "  $$faults of $$resets resets fail by that alone"; \
	done; \
	grep -qx "0 passed, $$runs failed" build/fec_reset/unfixed.log \
	  || { echo "fec-reset-test-case: the runs did not all fail"; tail -n 5 build/fec_reset/unfixed.log; exit 1; }; \
	echo "fec-reset-test-case: both runs fail at every reset, as they must"

# The lane's check report buffer with the link held across three or four check reports: the dropped
# ones come from a new arming at another ID and phase, or from a frame without its training word
.PHONY: check-buffer-test check-buffer-test-case
check-buffer-test:
	SIM="$(SIM)" bash scripts/check_buffer_test.sh rtl build/check_buffer/rtl

# The test must fail on a buffer that loads in every cycle but the one that stores a report, in every
# run, by the payload that the buffered report carries alone
check_buffer_fault := BENCH FAIL: window [0-9]* (.*) from the buffer: link kind 1

check-buffer-test-case:
	@mkdir -p build/check_buffer
	@if SIM="$(SIM)" bash scripts/check_buffer_test.sh unfixed build/check_buffer/unfixed > build/check_buffer/unfixed.log 2>&1; then \
	  echo "check-buffer-test-case: the test passed a check buffer that follows the check slot after storing"; exit 1; \
	fi
	@runs=0; \
	for log in build/check_buffer/unfixed/*_seed*.log; do \
	  [ -f $$log ] || continue; \
	  runs=$$((runs + 1)); \
	  others=$$(grep -h "BENCH FAIL: " $$log | grep -v "$(check_buffer_fault)"); \
	  if ! grep -q "$(check_buffer_fault)" $$log || [ -n "$$others" ]; then \
	    echo "check-buffer-test-case: $$log fails other than by the buffered report's payload"; echo "$$others" | head -n 3; exit 1; \
	  fi; \
	  grep -m 1 "$(check_buffer_fault)" $$log | sed "s/^.*BENCH FAIL: /  /"; \
	done; \
	if [ $$runs -eq 0 ] || ! grep -qx "0 passed, $$runs failed" build/check_buffer/unfixed.log; then \
	  echo "check-buffer-test-case: the runs did not all fail"; tail -n 5 build/check_buffer/unfixed.log; exit 1; \
	fi; \
	echo "check-buffer-test-case: all $$runs runs fail by the buffered report's payload, as they must"

# lrst_n alone at 20 points of an FCLK period, and frst_n alone at 20 points of an FCLK period and of a
# line clock period, with the D inputs behind the FEC bus watched against their clocks
RESET_CROSSING_OFFSETS := 20

.PHONY: reset-crossing-test reset-crossing-test-case
reset-crossing-test:
	SIM="$(SIM)" OFFSETS=$(RESET_CROSSING_OFFSETS) bash scripts/reset_crossing_test.sh rtl build/reset_crossing/rtl

# The test must fail on a read enable that also takes both reset pins, and on a line-side FIFO reset that
# frst_n also clears at once, at every offset of every run and only by D inputs that change off their own
# clock: fec_clk for the first, line_clk for the second. lrst_n never meets the second edit, which runs
# frst_n alone. $(1) is the case, $(2) its runs, $(3) the clock and $(4) the changes that each reset
# must report.
define reset_crossing_case
	@if RUNS="$(2)" SIM="$(SIM)" OFFSETS=$(RESET_CROSSING_OFFSETS) bash scripts/reset_crossing_test.sh $(1) \
	    build/reset_crossing/$(1) > build/reset_crossing/$(1).log 2>&1; then \
	  echo "reset-crossing-test-case: the test passed case $(1)"; exit 1; \
	fi
	@fault="BENCH FAIL: .*: [^ ]* changed at .* after the latest $(3) rise at"; \
	runs=0; \
	for run in $(2); do \
	  runs=$$((runs + 1)); \
	  log=build/reset_crossing/$(1)/$${run%%:*}_$${run##*:}.log; \
	  resets=$$(grep -c "reset_crossing: reset [0-9]*, " $$log); \
	  failed=$$(grep -c "reset_crossing: reset [0-9]*, .* $(4) off their clock: FAIL$$" $$log); \
	  others=$$(grep -h "BENCH FAIL: " $$log | grep -vc "$$fault"); \
	  if [ $$resets -ne $(RESET_CROSSING_OFFSETS) ] || [ $$failed -ne $$resets ] || [ $$others -ne 0 ]; then \
	    echo "reset-crossing-test-case: $$log fails other than by D inputs off $(3) at every offset"; \
	    grep -h "BENCH FAIL: " $$log | grep -v "$$fault" | head -n 3; tail -n 2 $$log; exit 1; \
	  fi; \
	  echo "  $(1), $$run: $$failed of $$resets offsets fail by D inputs off $(3) alone, such as"; \
	  grep -m 2 "$$fault" $$log | sed "s/^.*BENCH FAIL: /    /"; \
	done; \
	grep -qx "0 passed, $$runs failed" build/reset_crossing/$(1).log \
	  || { echo "reset-crossing-test-case: the runs of case $(1) did not all fail"; tail -n 3 build/reset_crossing/$(1).log; exit 1; }
endef

reset-crossing-test-case:
	@mkdir -p build/reset_crossing
	$(call reset_crossing_case,read_enable_pins,line:fclk fclk:fclk fclk:line,fec_clk,[1-9][0-9]* FCLK and 0 line D changes)
	$(call reset_crossing_case,line_clear_pin,fclk:fclk fclk:line,line_clk,0 FCLK and [1-9][0-9]* line D changes)
	@echo "reset-crossing-test-case: both cases fail at every offset, as they must"

# equivalence proofs of mutants that change nothing at the ports, and their bad cases
formal:
	bash formal/prove.sh

formal-case:
	bash formal/prove.sh case

# four-state run: no control output unknown after reset, on the RTL of FOURSTATE_DESIGN
FOURSTATE_DESIGN ?= $(design_visor_fsi)
fourstate:
	@mkdir -p build/fourstate
	@printf '%s\n' $(shell python3 scripts/design_info.py $(FOURSTATE_DESIGN) files) tb/models/*.sv tb/cells/*.sv tb/visor_fourstate_tb.sv > build/fourstate/files.f
	$(SIM) -f build/fourstate/files.f --top visor_fourstate_tb $(FOURSTATE_ARGS) > build/fourstate/run.log 2>&1; \
	  status=$$?; grep "^fourstate:\|FOURSTATE\|^ERROR" build/fourstate/run.log | head -n 20; \
	  [ $$status -eq 0 ] && grep -qx "FOURSTATE PASS" build/fourstate/run.log && ! grep -q "FOURSTATE FAIL" build/fourstate/run.log

# lane report link: in order and never dropped while the top takes every report
proof-report: model/formal/lane_report_order.sby model/formal/lane_report_order.sv rtl/visor_lane_report.sv
	@rm -rf build/formal/ready && mkdir -p build/formal
	@sby -f -d build/formal/ready model/formal/lane_report_order.sby ready > build/formal/ready.log 2>&1; \
	  status=$$?; grep "summary: engine\|DONE" build/formal/ready.log; \
	  [ $$status -eq 0 ] && grep -q "DONE (PASS" build/formal/ready.log

# the same proof with a link that stalls must find a held or dropped report
proof-report-case: model/formal/lane_report_order.sby model/formal/lane_report_order.sv rtl/visor_lane_report.sv
	@rm -rf build/formal/stalls && mkdir -p build/formal
	@if sby -f -d build/formal/stalls model/formal/lane_report_order.sby stalls > build/formal/stalls.log 2>&1; then \
	  echo "proof-report-case: the proof passed with a stalling link"; exit 1; \
	elif ! grep -q "failed assertion" build/formal/stalls.log; then \
	  echo "proof-report-case: the run failed without a counterexample"; exit 1; \
	else grep -m 1 "failed assertion" build/formal/stalls.log; fi

# placed lane: constraints, endpoints, macros and supplies in every mode
check-placed: $(LANE_PLACED) scripts/check_placed.tcl scripts/spare_clock.tcl
	@for mode in func_a func_b shift; do \
	  LEVEL=visor_lane MODE=$$mode $(PNR) scripts/check_placed.tcl > build/visor_lane/check_placed_$$mode.log 2>&1; \
	  status=$$?; grep -h "^check_placed: \|^CHECK PLACED" build/visor_lane/check_placed_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The check must fail, naming the clock pin, on copies of the placed lane with a spare flop's clock on
# another cluster's tie net and with a functional flop's clock on a tie net, and on the lane's mode A
# constraints with the check gate held off
check-placed-case: $(LANE_PLACED) scripts/check_placed.tcl scripts/check_placed_case.sh scripts/spare_clock.tcl \
    tests/cases/spare_edit.tcl tests/cases/check_placed_stopped_gate.sdc
	@PNR="$(PNR)" bash scripts/check_placed_case.sh $(LANE_PLACED) build/visor_lane/check_placed_case

# Sign-off runs that the own timing checks read, those of the grade unless named. Each check writes to a
# folder of its grade, such as build/flat_timing/1000.
grade_suffix = $(if $(filter 1100,$(GRADE)),_1100)
other_suffix = $(if $(filter 1100,$(GRADE)),,_1100)
SIGNOFF_RUNS ?= build/signoff
FLAT_LANE ?= $(SIGNOFF_RUNS)/visor_lane$(grade_suffix)
FLAT_TOP ?= $(SIGNOFF_RUNS)/visor_fsi$(grade_suffix)
# runs of the other grade, which each grade's failing case must refuse
OTHER_GRADE_LANE ?= $(SIGNOFF_RUNS)/visor_lane$(other_suffix)
OTHER_GRADE_TOP ?= $(SIGNOFF_RUNS)/visor_fsi$(other_suffix)
other_grade_fault = FAIL .*report.json was judged with LCLKA at

# A check given no grade, or one that is not 1000 or 1100, must stop and say so: $(1) the command, $(2) the
# start of its logs' names
define grade_case
	@for grade in unset 900; do \
	  if [ $$grade = unset ]; then run="env -u VISOR_GRADE"; else run="env VISOR_GRADE=$$grade"; fi; \
	  if $$run $(1) > $(2)_$$grade.log 2>&1; then \
	    echo "$@: the check passed with VISOR_GRADE $$grade"; exit 1; \
	  elif ! grep -m 1 "FAIL VISOR_GRADE is" $(2)_$$grade.log; then \
	    echo "$@: with VISOR_GRADE $$grade the check failed without naming the grade"; tail -n 3 $(2)_$$grade.log; exit 1; \
	  fi; \
	done
endef

# Flat timing of both routed levels from their sign-off runs
flat_timing = build/flat_timing/$(GRADE)

.PHONY: flat-timing flat-timing-case
flat-timing: scripts/flat_timing.sh scripts/flat_timing.tcl scripts/spare_clock.tcl scripts/speed_grade.py scripts/speed_grade.tcl $(wildcard constraints/visor_flat_*.sdc)
	bash scripts/flat_timing.sh $(FLAT_LANE) $(FLAT_TOP) $(flat_timing)

# A flat run on copies of the lane's netlist and slow parasitics with the clock pins of two instances swapped
# must fail with a fault that names a clock pin, and with no fault but those that the case may also give. $(1)
# is the case, $(2) and $(3) the instances as the timer names them, $(4) the fault and $(5) the others.
define flat_swap_case
	@rm -rf $(flat_timing)/$(1) && mkdir -p $(flat_timing)/$(1)/lane/layout $(flat_timing)/$(1)/lane/parasitics
	@ln -s $(abspath $(FLAT_LANE))/report.json $(abspath $(FLAT_LANE))/timing $(flat_timing)/$(1)/lane/
	@for file in layout/final.v parasitics/SS.spef; do \
	  awk -v first='$(2)' -v second='$(3)' -f tests/cases/flat_timing_swap_clocks.awk \
	    $(FLAT_LANE)/$$file $(FLAT_LANE)/$$file > $(flat_timing)/$(1)/lane/$$file || exit 1; \
	done
	@if MODES=func_a CORNERS=SS bash scripts/flat_timing.sh $(flat_timing)/$(1)/lane $(FLAT_TOP) $(flat_timing)/$(1) \
	    > $(flat_timing)/$(1).log 2>&1; then \
	  echo "flat-timing-case: the run passed case $(1)"; exit 1; \
	elif ! grep -m 1 -E "$(4)" $(flat_timing)/$(1).log; then \
	  echo "flat-timing-case: case $(1) failed without '$(4)'"; grep -m 3 "FAIL" $(flat_timing)/$(1).log; exit 1; \
	elif grep "FAIL" $(flat_timing)/$(1).log | grep -v -E "$(4)|$(5)|^FLAT TIMING (SESSION )?FAIL" | grep -m 3 .; then \
	  echo "flat-timing-case: case $(1) failed for another reason too"; exit 1; \
	fi
endef

# A spare flop clocked from another cluster's tie net leaves nothing else untimed. A functional flop on a tie
# net also leaves untimed the ends that only it fed, and the spare flop that takes its clock net captures a
# constant.
flat_tie_fault = FAIL unclocked register clock pin u_lane0/spare_0_dff_0/CLK is on net u_lane0/spare_1_lo, not on its own
flat_tie_others = FAIL unclocked register clock pin u_lane[0-3]/spare_[01]_dff_0/CLK is on net u_lane[0-3]/spare_[01]_lo, \
  not on its own|FAIL 8 unclocked register clock pins in all are no spare's
flat_register_fault = FAIL unclocked register clock pin u_lane0/u_check\.close[^ ]*/CLK belongs to u_lane0/u_check\.close[^ ]*, \
  which is no spare cell
flat_register_others = FAIL unclocked register clock pin u_lane[0-3]/u_check\.close[^ ]*/CLK belongs to|FAIL [0-9]+ of \
  [0-9]+ unconstrained endpoints? have no timed path

# The flat run must fail on a lane without parasitics, on a line clock tightened to 600 ps, on a lane with two
# spare flops clocked from each other's cluster's tie net, on a lane with a functional flop clocked from a tie
# net, on the sign-off runs of the other grade and with no grade
flat-timing-case: scripts/flat_timing.sh scripts/flat_timing.tcl scripts/spare_clock.tcl tests/cases/flat_timing_tight_clock.sdc \
    tests/cases/flat_timing_swap_clocks.awk
	@rm -rf $(flat_timing)/case_spef && mkdir -p $(flat_timing)/case_spef/lane
	@ln -s $(abspath $(FLAT_LANE))/layout $(abspath $(FLAT_LANE))/report.json $(abspath $(FLAT_LANE))/timing $(flat_timing)/case_spef/lane/
	@if bash scripts/flat_timing.sh $(flat_timing)/case_spef/lane $(FLAT_TOP) $(flat_timing)/case_spef > $(flat_timing)/case_spef.log 2>&1; then \
	  echo "flat-timing-case: the run passed a lane without parasitics"; exit 1; \
	elif ! grep -q "FAIL missing input .*parasitics" $(flat_timing)/case_spef.log; then \
	  echo "flat-timing-case: the run failed without naming the missing parasitics"; exit 1; \
	else grep -m 1 "FAIL missing input" $(flat_timing)/case_spef.log; fi
	@if MODES=func_a CORNERS=SS FLAT_SDC=tests/cases/flat_timing_tight_clock.sdc \
	    bash scripts/flat_timing.sh $(FLAT_LANE) $(FLAT_TOP) $(flat_timing)/case_clock > $(flat_timing)/case_clock.log 2>&1; then \
	  echo "flat-timing-case: the run passed a line clock of 600 ps"; exit 1; \
	elif ! grep -q "FAIL clock LCLKA has a period of 600.0 ps" $(flat_timing)/case_clock.log \
	    || ! grep -q "FAIL setup slack is negative" $(flat_timing)/case_clock.log; then \
	  echo "flat-timing-case: the run failed without reporting the 600 ps clock and the negative setup slack"; exit 1; \
	else grep -m 1 "FAIL clock LCLKA has a period" $(flat_timing)/case_clock.log; grep -m 1 "FAIL setup slack is negative" $(flat_timing)/case_clock.log; fi
	$(call flat_swap_case,case_spare_tie,spare_0_dff_0,spare_1_dff_0,$(flat_tie_fault),$(flat_tie_others))
	$(call flat_swap_case,case_register_tie,u_check.close$$_SDFF_PP0_,spare_0_dff_1,$(flat_register_fault),$(flat_register_others))
	@if bash scripts/flat_timing.sh $(OTHER_GRADE_LANE) $(OTHER_GRADE_TOP) $(flat_timing)/case_grade > $(flat_timing)/case_grade.log 2>&1; then \
	  echo "flat-timing-case: the run passed sign-off runs of the other grade"; exit 1; \
	elif ! grep -q "$(other_grade_fault)" $(flat_timing)/case_grade.log; then \
	  echo "flat-timing-case: the run of the other grade failed without naming its period"; tail -n 3 $(flat_timing)/case_grade.log; exit 1; \
	else grep -m 1 "$(other_grade_fault)" $(flat_timing)/case_grade.log; fi
	$(call grade_case,bash scripts/flat_timing.sh $(FLAT_LANE) $(FLAT_TOP) $(flat_timing)/case_no_grade,$(flat_timing)/case_no_grade)

# Clock trees of both routed levels from their sign-off runs: insertion and skew of the functional clocks,
# and the slew at every pin of the trees, in every mode at every corner
clock_report = build/clock_report/$(GRADE)

.PHONY: clock-report clock-report-case
clock-report: scripts/clock_report.sh scripts/clock_report.tcl scripts/speed_grade.py scripts/speed_grade.tcl
	TIMER="$(PNR)" bash scripts/clock_report.sh $(FLAT_LANE) $(FLAT_TOP) $(clock_report)

# The report must fail on lanes whose clock leaf buffers are the kit's weakest buffer, on a lane without the
# wires of one clock leaf net, on a top without parasitics, on the sign-off runs of the other grade and with
# no grade. The weak leaves are judged by their skew at SS and by their slew at TT, where the limit holds.
# $(1) is the case, $(2) its settings, $(3) and $(4) the lane and top runs, and $(5) the faults that it must
# report.
clock_report_case = $(clock_report)/case
define clock_report_case_run
	@if $(2) TIMER="$(PNR)" bash scripts/clock_report.sh $(3) $(4) $(clock_report_case)/$(1)/out \
	    > $(clock_report_case)/$(1).log 2>&1; then \
	  echo "clock-report-case: the report passed case $(1)"; exit 1; \
	fi
	@echo "clock-report-case: case $(1) fails"
	@grep -m 2 -E "$(5)" $(clock_report_case)/$(1).log \
	  || { echo "clock-report-case: case $(1) failed without '$(5)'"; tail -n 3 $(clock_report_case)/$(1).log; exit 1; }
endef

clock-report-case: scripts/clock_report.sh scripts/clock_report.tcl tests/cases/clock_report_weak_leaf.sed \
    tests/cases/clock_report_cut_spef.awk
	@rm -rf $(clock_report_case) && mkdir -p $(clock_report_case)/weak_leaf/layout $(clock_report_case)/cut_spef/parasitics \
	  $(clock_report_case)/no_spef
	@ln -s $(abspath $(FLAT_LANE))/parasitics $(abspath $(FLAT_LANE))/report.json $(abspath $(FLAT_LANE))/timing $(clock_report_case)/weak_leaf/
	@sed -f tests/cases/clock_report_weak_leaf.sed $(FLAT_LANE)/layout/final.v > $(clock_report_case)/weak_leaf/layout/final.v
	@ln -s $(abspath $(FLAT_LANE))/layout $(abspath $(FLAT_LANE))/report.json $(abspath $(FLAT_LANE))/timing $(clock_report_case)/cut_spef/
	@awk -v net=clknet_leaf_0_lclka -f tests/cases/clock_report_cut_spef.awk $(FLAT_LANE)/parasitics/SS.spef \
	  > $(clock_report_case)/cut_spef/parasitics/SS.spef
	@ln -s $(abspath $(FLAT_TOP))/layout $(abspath $(FLAT_TOP))/report.json $(abspath $(FLAT_TOP))/timing $(clock_report_case)/no_spef/
	$(call clock_report_case_run,weak_leaf,MODES=func_a CORNERS=SS,$(clock_report_case)/weak_leaf,$(FLAT_TOP),FAIL LCLKA skew)
	$(call clock_report_case_run,weak_leaf_typical,MODES=func_a CORNERS=TT,$(clock_report_case)/weak_leaf,$(FLAT_TOP),FAIL .*tree pins over)
	$(call clock_report_case_run,cut_spef,MODES=func_a CORNERS=SS,$(clock_report_case)/cut_spef,$(FLAT_TOP),FAIL .*drivers of loaded nets without parasitics)
	$(call clock_report_case_run,no_spef,MODES=func_a CORNERS=SS,$(FLAT_LANE),$(clock_report_case)/no_spef,FAIL missing input .*parasitics)
	$(call clock_report_case_run,grade,,$(OTHER_GRADE_LANE),$(OTHER_GRADE_TOP),$(other_grade_fault))
	$(call grade_case,TIMER="$(PNR)" bash scripts/clock_report.sh $(FLAT_LANE) $(FLAT_TOP) $(clock_report_case)/no_grade,$(clock_report_case)/no_grade)

# Liberty views of both levels against the flat timing of the routed netlists
VIEWS_LANE ?= build/visor_lane/views
VIEWS_TOP ?= $(top_folder)/views
check_views = build/check_views/$(GRADE)
check_views_files = scripts/check_views.sh scripts/check_views.tcl scripts/check_views.py constraints/visor_views_check.sdc \
  scripts/speed_grade.py scripts/speed_grade.tcl

.PHONY: check-views check-views-case
check-views: $(check_views_files)
	TIMER="$(PNR)" bash scripts/check_views.sh $(VIEWS_LANE) $(VIEWS_TOP) $(FLAT_LANE) $(FLAT_TOP) $(check_views)

# The check must fail on a lane view with one input's setup and hold arcs removed, with them moved by 300 ps,
# with no view at all, on the sign-off runs of the other grade and with no grade, and name that input where
# the unedited view keeps it within the margin. No view is a prerequisite here, so that the target never
# starts a layout.
case_views = $(check_views)/case
check_views_case_run = LEVELS=visor_lane MODES=func_a CORNERS=SS TIMER="$(PNR)" bash scripts/check_views.sh \
  $(case_views)/$(1) $(VIEWS_TOP) $(2) $(3) $(case_views)/$(1)/out > $(case_views)/$(1).log 2>&1

define check_views_case
	@rm -rf $(case_views)/$(1) && mkdir -p $(case_views)/$(1)
	@ln -s $(abspath $(VIEWS_LANE))/visor_lane.v $(case_views)/$(1)/
	$(2)
	@if $(call check_views_case_run,$(1),$(or $(4),$(FLAT_LANE)),$(or $(5),$(FLAT_TOP))); then \
	  echo "check-views-case: the check passed case $(1)"; exit 1; \
	elif ! grep -m 1 -E "$(3)" $(case_views)/$(1).log; then \
	  echo "check-views-case: case $(1) failed without '$(3)'"; tail -n 5 $(case_views)/$(1).log; exit 1; \
	fi
endef

check-views-case: $(check_views_files)
	@rm -rf $(case_views)/unedited && mkdir -p $(case_views)/unedited
	@ln -s $(abspath $(VIEWS_LANE))/visor_lane.v $(abspath $(VIEWS_LANE))/visor_lane_SS.lib $(case_views)/unedited/
	@$(call check_views_case_run,unedited,$(FLAT_LANE),$(FLAT_TOP)) || true
	@grep -E "^s_cmd_valid in (setup|hold) .* within$$" $(case_views)/unedited/out/visor_lane/func_a_SS.compare | grep -c . | grep -qx 2 \
	  || { echo "check-views-case: s_cmd_valid is not timed within the margin in the unedited view"; exit 1; }
	@echo "check-views-case: unedited view, s_cmd_valid setup and hold within the margin"
	$(call check_views_case,removed,python3 scripts/check_views.py edit-lib $(VIEWS_LANE)/visor_lane_SS.lib \
	  $(case_views)/removed/visor_lane_SS.lib s_cmd_valid remove,FAIL setup of s_cmd_valid missing in the view)
	$(call check_views_case,moved,python3 scripts/check_views.py edit-lib $(VIEWS_LANE)/visor_lane_SS.lib \
	  $(case_views)/moved/visor_lane_SS.lib s_cmd_valid 300,FAIL setup of s_cmd_valid over the margin)
	$(call check_views_case,absent,@true,FAIL missing input .*visor_lane_SS.lib)
	$(call check_views_case,grade,@ln -s $(abspath $(VIEWS_LANE))/visor_lane_SS.lib $(case_views)/grade/,$(other_grade_fault),$(OTHER_GRADE_LANE),$(OTHER_GRADE_TOP))
	$(call grade_case,LEVELS=visor_lane MODES=func_a CORNERS=SS TIMER="$(PNR)" bash scripts/check_views.sh \
	  $(VIEWS_LANE) $(VIEWS_TOP) $(FLAT_LANE) $(FLAT_TOP) $(case_views)/no_grade,$(case_views)/no_grade)

# The timing model must fold a derate into its setup and hold arcs and leave its clock-to-output and clock
# tree arcs as they are, because the views' derates and the integration notes rest on it. The comparison
# must fail on a model written without the derate, and the model must not be written with no grade.
model_derate = build/timing_model_derate/$(GRADE)
.PHONY: timing-model-derate timing-model-derate-case
timing-model-derate: scripts/timing_model_derate.tcl tests/cases/timing_model_derate.v scripts/check_views.py constraints/visor_grade.sdc
	@mkdir -p $(model_derate)
	OUT=$(model_derate) $(PNR) scripts/timing_model_derate.tcl > $(model_derate)/model.log 2>&1 \
	  || { tail -n 20 $(model_derate)/model.log; exit 1; }
	@grep -h "^timing_model_derate: " $(model_derate)/model.log
	python3 scripts/check_views.py derate-arcs $(model_derate)/plain.lib $(model_derate)/derated.lib
	@echo "timing-model-derate: pass at the $(GRADE) MHz grade"

timing-model-derate-case: timing-model-derate
	@if python3 scripts/check_views.py derate-arcs $(model_derate)/plain.lib $(model_derate)/plain.lib \
	    > $(model_derate)/case.log 2>&1; then \
	  echo "timing-model-derate-case: the comparison passed a model without the derate"; exit 1; \
	elif ! grep -m 1 "FAIL .* did not grow" $(model_derate)/case.log; then \
	  echo "timing-model-derate-case: the comparison failed without naming an arc"; tail -n 3 $(model_derate)/case.log; exit 1; \
	fi
	$(call grade_case,OUT=$(model_derate)/case_no_grade $(PNR) scripts/timing_model_derate.tcl,$(model_derate)/case_no_grade)

# Each own timing check and its failing case at both grades, one after the other. Each grade gives its
# verdict, and the target fails where either fails. Runs named on the command line (FLAT_LANE and the
# like) hold for both grades.
GRADES := 1000 1100
grade_checks := flat-timing clock-report check-views timing-model-derate

define grades_rule
.PHONY: $(1)-grades
$(1)-grades:
	@mkdir -p build/grades
	@failed=0; verdicts=(); \
	for grade in $(GRADES); do \
	  echo "$(1)-grades: $$$$grade MHz grade, log in build/grades/$(1)_$$$$grade.log"; \
	  start=$$$$SECONDS; \
	  $$(MAKE) --no-print-directory $(1) GRADE=$$$$grade 2>&1 | tee build/grades/$(1)_$$$$grade.log; \
	  status=$$$${PIPESTATUS[0]}; \
	  verdict=$$$$([ $$$$status -eq 0 ] && echo pass || echo FAIL); \
	  verdicts+=("$(1)-grades: $$$$grade MHz $$$$verdict after $$$$((SECONDS - start)) s"); \
	  [ $$$$status -eq 0 ] || failed=1; \
	done; \
	echo; printf '%s\n' "$$$${verdicts[@]}"; \
	exit $$$$failed
endef
$(foreach check,$(grade_checks),$(eval $(call grades_rule,$(check))))
$(foreach check,$(grade_checks),$(eval $(call grades_rule,$(check)-case)))

# placed lane against the floorplan and scan targets
check-floorplan: check-floorplan-visor_lane

# what continuous integration runs
test:
	@SIDE_STEPS="$(TEST_SIDE_STEPS)" bash scripts/run_steps.sh $(TEST_STEPS)

# every level to GDS, then the sign-off command and the own scripts
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
# The own checks run one after another and each gives its verdict, so that one miss hides no other.
OWN_CHECKS := views fourstate proof-report formal check-floorplan-visor_lane check-floorplan-visor_fsi check-cells \
  check-routed check-spares check-spares-case clock-report-grades scan-shift scan-shift-top flat-timing-grades \
  mode-switch mode-switch-sweep-grades check-views-grades timing-model-derate-grades power-breakdown power-breakdown-case

signoff:
	$(call need,$(call final_def,visor_lane))
	$(call need,$(call final_gds,visor_lane))
	$(call need,$(call views_of,visor_lane))
	signoff run $(config_visor_lane) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/visor_lane_1100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(call need,$(call final_def,visor_fsi))
	$(call need,$(call final_gds,visor_fsi))
	signoff run $(config_visor_fsi) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/visor_fsi_1100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-locked
	STEPS_OUT=build/own_checks bash scripts/run_steps.sh $(OWN_CHECKS)

# The locked state, which the leaf runs in, at each grade: the lane's whole run in the workload's locked
# window, then the top's power and drop in that window with each lane at its locked power. At 1,000 MHz
# the top's goals run too, for release 1.3's power goal; the limits' goals on throughput and die area
# need the whole run, which visor_fsi.toml and visor_fsi_1100.toml judge.
signoff-locked:
	signoff run signoff/visor_lane-locked.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/visor_fsi-locked.toml --only power,ir,goals -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/visor_lane_1100-locked.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/visor_fsi_1100-locked.toml --only power,ir -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The release bars on both levels at both grades, after make signoff: nothing may be open, and extra
# benches do not count. Each run gives its verdict, the 1,000 MHz grade first.
release:
	@failed=0; \
	for config in visor_lane visor_fsi visor_lane_1100 visor_fsi_1100; do \
	  echo "signoff run signoff/$$config.toml --release -j $(SIGNOFF_CORES)"; \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_CORES) || failed=1; \
	done; \
	exit $$failed

# Power of both routed levels in both states by group and by unit, from each sign-off run's table of
# instances, with its total beside the run's power_mw
PLATFORM := $(FLOW_HOME)/platforms/asap7
power_lef = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef build/visor_lane/views/visor_lane.lef
power_liberty = $(foreach vt,RVT LVT SLVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
power_breakdown = python3 scripts/power_breakdown.py --level $(1) --state $(2) --run $(3) --def $(4) \
  --limits signoff/$(1).limits.toml --lef $(power_lef) --liberty $(power_liberty) $(5)

power-breakdown: scripts/power_breakdown.py
	@mkdir -p build/power
	$(call power_breakdown,visor_lane,search,build/signoff/visor_lane,$(call final_def,visor_lane),--out build/power/visor_lane_search.txt)
	$(call power_breakdown,visor_lane,locked,build/signoff/visor_lane-locked,$(call final_def,visor_lane),--out build/power/visor_lane_locked.txt)
	$(call power_breakdown,visor_fsi,search,$(SIGNOFF_TOP),$(LAYOUT_TOP).def,--lane-run build/signoff/visor_lane --out build/power/visor_fsi_search.txt)
	$(call power_breakdown,visor_fsi,locked,build/signoff/visor_fsi-locked,$(LAYOUT_TOP).def,--lane-run build/signoff/visor_lane-locked --out build/power/visor_fsi_locked.txt)

# The breakdown must stop on an instance line that it cannot read and on a run with no power table
power-breakdown-case: scripts/power_breakdown.py
	@rm -rf build/power/case && mkdir -p build/power/case/unread/power build/power/case/unread/activity build/power/case/absent
	@ln -s $(abspath build/signoff/visor_lane/report.json) build/power/case/unread/report.json
	@ln -s $(abspath build/signoff/visor_lane/activity/activity.tcl) build/power/case/unread/activity/activity.tcl
	@awk 'NR == 100 { $$3 = "n/a" } { print }' OFS='\t' build/signoff/visor_lane/power/instances.tsv > build/power/case/unread/power/instances.tsv
	@ln -s $(abspath build/signoff/visor_lane/report.json) build/power/case/absent/report.json
	@for case in unread absent; do \
	  if $(call power_breakdown,visor_lane,search,build/power/case/$$case,$(call final_def,visor_lane),--out build/power/case/$$case.txt) \
	      > build/power/case/$$case.log 2>&1; then \
	    echo "power-breakdown-case: the breakdown passed case $$case"; exit 1; \
	  fi; \
	  grep -m 1 "^power_breakdown: FAIL" build/power/case/$$case.log || { echo "power-breakdown-case: case $$case failed with no reason"; exit 1; }; \
	done

# SLVT share of each routed level and of the top with its four lanes
routed_def_visor_lane ?= $(call final_def,visor_lane)
routed_def_visor_fsi ?= $(LAYOUT_TOP).def

.PHONY: check-cells check-cells-case check-routed check-routed-case
check-cells: $(routed_def_visor_lane) $(routed_def_visor_fsi) scripts/check_cells.py
	@mkdir -p build/targets
	python3 scripts/check_cells.py $(routed_def_visor_lane) $(routed_def_visor_fsi) | tee build/targets/check_cells.log

# The check must fail on a lane over the share, on a component that it cannot read and on a missing layout
check-cells-case: scripts/check_cells.py tests/cases/check_cells_over_limit.def tests/cases/check_cells_unparsed.def
	@mkdir -p build/targets
	@rm -f build/targets/absent.def
	@for layout in tests/cases/check_cells_over_limit.def tests/cases/check_cells_unparsed.def build/targets/absent.def; do \
	  if python3 scripts/check_cells.py $$layout > build/targets/check_cells_case.log 2>&1; then \
	    echo "check-cells-case: the check passed $$layout"; exit 1; \
	  fi; \
	  grep -h "^check_cells: FAIL" build/targets/check_cells_case.log || { echo "check-cells-case: $$layout failed with no reason given"; exit 1; }; \
	done

# Floorplan and scan targets of the routed levels, utilization reported only
check-routed: check-routed-visor_lane check-routed-visor_fsi

define routed_rule
.PHONY: check-routed-$(1)
check-routed-$(1): $$(routed_def_$(1)) scripts/check_floorplan.tcl
	@mkdir -p build/targets
	LEVEL=$(1) DEF=$$(routed_def_$(1)) openroad -no_splash -exit scripts/check_floorplan.tcl > build/targets/check_routed_$(1).log 2>&1; \
	  status=$$$$?; grep "^check_floorplan: \|^CHECK FLOORPLAN\|^Error" build/targets/check_routed_$(1).log; [ $$$$status -eq 0 ]
endef
$(foreach level,visor_lane visor_fsi,$(eval $(call routed_rule,$(level))))

# The check must find the routed lane's M6 wires when the settings allow only M5
check-routed-case: $(routed_def_visor_lane) scripts/check_floorplan.tcl tests/cases/floorplan_routed_m5.cfg.tcl
	@mkdir -p build/targets
	@if LEVEL=visor_lane DEF=$(routed_def_visor_lane) CONFIG=tests/cases/floorplan_routed_m5.cfg.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > build/targets/check_routed_case.log 2>&1; then \
	  echo "check-routed-case: the check passed a routed lane with wires above its layer"; exit 1; \
	fi
	grep "signal nets above M5" build/targets/check_routed_case.log

# Spare cells of each level on one stage's layout, the final one unless SPARE_STAGE names another
# (make check-spares-visor_lane SPARE_STAGE=3_place). The placed layouts are those of build/LEVEL.
SPARE_STAGE ?= 6_final
spare_layout = $(if $(filter 6_final,$(SPARE_STAGE)),$(layout_folder_$(1)),build/$(1))/$(SPARE_STAGE).odb

.PHONY: check-spares check-spares-case
check-spares:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-spares-$$level || failed=1; \
	done; \
	exit $$failed

define spares_rule
.PHONY: check-spares-$(1) check-spares-placed-$(1)
check-spares-$(1): scripts/check_spares.tcl scripts/spare_targets.txt
	@mkdir -p build/spares
	@LEVEL=$(1) LAYOUT_DB=$$(call spare_layout,$(1)) $$(PNR) scripts/check_spares.tcl > build/spares/$(1)_$$(SPARE_STAGE).log 2>&1; \
	  status=$$$$?; grep "^check_spares: \(PASS\|FAIL\|unit\|spares\|with\|$(1)\)\|^CHECK SPARES\|^Error" build/spares/$(1)_$$(SPARE_STAGE).log; \
	  [ $$$$status -eq 0 ]

check-spares-placed-$(1):
	@$$(MAKE) --no-print-directory check-spares-$(1) SPARE_STAGE=3_place
endef
$(foreach level,$(LEVELS),$(eval $(call spares_rule,$(level))))

# The check must fail on copies of each level's layout with a cluster removed, a kind missing, a cell moved
# away, a spare output on a net, an input open, a flop clock on the tree or no spare at all, on targets with
# a unit that has no register, a minimum over the count or a line that it cannot read, and with no layout.
check-spares-case: scripts/check_spares.tcl scripts/check_spares_case.sh scripts/spare_targets.txt tests/cases/spare_edit.tcl
	@PNR="$(PNR)" bash scripts/check_spares_case.sh visor_lane $(call spare_layout,visor_lane) build/spares/case/visor_lane; \
	  lane=$$?; \
	  PNR="$(PNR)" bash scripts/check_spares_case.sh visor_fsi $(call spare_layout,visor_fsi) build/spares/case/visor_fsi; \
	  top=$$?; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ]

# Control cells of each level by spare kind, from its synthesized netlist
.PHONY: spare-mix
spare-mix: scripts/spare_mix.py scripts/spare_targets.txt
	python3 scripts/spare_mix.py build --out doc/spare_mix.rst

# Mode switch on the routed netlists of both levels, with the parasitics from sign-off, at every corner, with
# three seeds at SS and FF. The runs go side by side, each in a folder of its own.
MODE_SWITCH_TOP ?= $(LAYOUT_TOP).v
MODE_SWITCH_LANE ?= build/visor_lane/6_final.v
MODE_SWITCH_PARASITICS ?= build/signoff
MODE_SWITCH_RUNS ?= SS:1 SS:2 SS:3 TT:1 FF:1 FF:2 FF:3
mode_switch_spef = $(SIGNOFF_TOP)/parasitics/$(1).spef $(MODE_SWITCH_PARASITICS)/visor_lane/parasitics/$(1).spef
mode_switch_inputs = $(MODE_SWITCH_TOP) $(MODE_SWITCH_LANE) $(call mode_switch_spef,SS)

.PHONY: mode-switch mode-switch-case
mode-switch: SIM_THREADS = 2
mode-switch:
	@mkdir -p build/mode_switch
	@for run in $(MODE_SWITCH_RUNS); do \
	  corner=$${run%%:*}; seed=$${run##*:}; name=$${corner}_seed$$seed; \
	  echo "mode-switch: $$corner delays, seed $$seed, output in build/mode_switch/$$name"; \
	  rm -f build/mode_switch/$$name/timed/result.txt; \
	  CORNER=$$corner SEED=$$seed SIM="$(SIM)" bash scripts/mode_switch.sh $(MODE_SWITCH_TOP) $(MODE_SWITCH_LANE) \
	    $(SIGNOFF_TOP)/parasitics/$$corner.spef $(MODE_SWITCH_PARASITICS)/visor_lane/parasitics/$$corner.spef \
	    build/mode_switch/$$name > build/mode_switch/$$name.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for run in $(MODE_SWITCH_RUNS); do \
	  corner=$${run%%:*}; seed=$${run##*:}; name=$${corner}_seed$$seed; \
	  pulse=$$(sed -n "s/^mode_switch: \(shortest pulse.*\)/\1/p" build/mode_switch/$$name/timed/result.txt 2>/dev/null); \
	  verdict=$$(grep -hx "MODE SWITCH PASS\|MODE SWITCH FAIL" build/mode_switch/$$name.log | tail -n 1); \
	  echo "mode-switch: $$corner seed $$seed: $${pulse:-no shortest pulse recorded}, $${verdict:-no verdict}"; \
	  [ "$$verdict" = "MODE SWITCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Edit one netlist so that its mux makes short pulses, and see the simulation fail on them
define mode_switch_case
	@mkdir -p build/mode_switch/$(1)
	@if $(2)=tests/cases/mode_switch_$(1).sed SIM="$(SIM)" bash scripts/mode_switch.sh $(mode_switch_inputs) \
	    build/mode_switch/$(1) > build/mode_switch/$(1).log 2>&1; then \
	  echo "mode-switch-case: the simulation passed case $(1)"; exit 1; \
	elif ! grep -m 2 "pulse of" build/mode_switch/$(1).log; then \
	  echo "mode-switch-case: case $(1) failed without a short pulse"; tail -n 3 build/mode_switch/$(1).log; exit 1; \
	fi
endef

mode-switch-case:
	$(call mode_switch_case,lane_no_sync,LANE_EDIT)
	$(call mode_switch_case,top_plain_gate,TOP_EDIT)

# Mode switch of one grade at every phase between the line clocks, on the routed netlists of both levels
# with SS and FF delays. The two runs go side by side, each in a folder of its own.
MODE_SWEEP_CORNERS ?= SS FF
MODE_SWEEP_PHASES ?= 32
mode_sweep_folder = build/mode_switch_sweep/$(GRADE)
mode_sweep_env = PHASES=$(MODE_SWEEP_PHASES) SIM="$(SIM)" SIM_SDF_MISSED="$(SIM_SDF_MISSED)"

.PHONY: mode-switch-sweep mode-switch-sweep-case
mode-switch-sweep: SIM_THREADS = 1
mode-switch-sweep:
	@mkdir -p $(mode_sweep_folder)
	@start=$$SECONDS; \
	for corner in $(MODE_SWEEP_CORNERS); do \
	  echo "mode-switch-sweep: grade $(GRADE), $$corner delays, output in $(mode_sweep_folder)/$$corner"; \
	  CORNER=$$corner GRADE=$(GRADE) $(mode_sweep_env) bash scripts/mode_switch_sweep.sh $(MODE_SWITCH_TOP) $(MODE_SWITCH_LANE) $(call mode_switch_spef,$$corner) \
	    $(mode_sweep_folder)/$$corner > $(mode_sweep_folder)/$$corner.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for corner in $(MODE_SWEEP_CORNERS); do \
	  verdict=$$(grep -hx "MODE SWEEP PASS\|MODE SWEEP FAIL" $(mode_sweep_folder)/$$corner.log | tail -n 1); \
	  echo "mode-switch-sweep: grade $(GRADE) at $$corner: $${verdict:-no verdict}"; \
	  grep "^mode_sweep: u_" $(mode_sweep_folder)/$$corner/result.txt 2>/dev/null | sed "s/^mode_sweep: /  $$corner /" \
	    || { echo "mode-switch-sweep: no pulse widths from $$corner"; tail -n 3 $(mode_sweep_folder)/$$corner.log; failed=1; }; \
	  [ "$$verdict" = "MODE SWEEP PASS" ] || failed=1; \
	done; \
	echo "mode-switch-sweep: both runs took $$((SECONDS - start)) s"; \
	exit $$failed

# The sweep at both grades, one after the other
.PHONY: mode-switch-sweep-grades
mode-switch-sweep-grades:
	@failed=0; \
	for grade in 1000 1100; do \
	  $(MAKE) --no-print-directory mode-switch-sweep GRADE=$$grade || failed=1; \
	done; \
	exit $$failed

# Edit one netlist so that its mux makes short pulses, and see the sweep fail on them at SS.
# The plain gate runs at 1,000 MHz. At 1,100 MHz the B side's enable reaches the gate only 7 ps before
# the end of LCLKB's high phase there, and the simulator swallows so short a runt in the gate's own delay.
MODE_SWEEP_CASES := lane_no_sync:LANE_EDIT:1100 top_plain_gate:TOP_EDIT:1000
mode_sweep_case_folder = build/mode_switch_sweep/case

mode-switch-sweep-case: SIM_THREADS = 1
mode-switch-sweep-case:
	@mkdir -p $(mode_sweep_case_folder)
	@for case in $(MODE_SWEEP_CASES); do \
	  IFS=: read -r name edit grade <<< "$$case"; \
	  echo "mode-switch-sweep-case: case $$name at grade $$grade, output in $(mode_sweep_case_folder)/$$name"; \
	  env $$edit=tests/cases/mode_switch_$$name.sed CORNER=SS GRADE=$$grade $(mode_sweep_env) \
	    bash scripts/mode_switch_sweep.sh $(mode_switch_inputs) \
	    $(mode_sweep_case_folder)/$$name > $(mode_sweep_case_folder)/$$name.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for case in $(MODE_SWEEP_CASES); do \
	  name=$${case%%:*}; log=$(mode_sweep_case_folder)/$$name.log; \
	  if grep -qx "MODE SWEEP PASS" $$log; then \
	    echo "mode-switch-sweep-case: the sweep passed case $$name"; failed=1; \
	  elif ! grep -q "BENCH FAIL: .* pulse of" $$log; then \
	    echo "mode-switch-sweep-case: case $$name failed without a short pulse"; tail -n 3 $$log; failed=1; \
	  else \
	    echo "mode-switch-sweep-case: case $$name failed on short pulses, as it must:"; \
	    grep -m 3 "BENCH FAIL: .* pulse of" $$log | sed "s/^.*BENCH FAIL: /  /"; \
	    grep "^mode_sweep: shortest pulse" $$log | sed "s/^mode_sweep: /  /"; \
	    echo "  $$(grep -c ' FAIL$$' $(mode_sweep_case_folder)/$$name/table.txt) rows of the table fail"; \
	  fi; \
	done; \
	exit $$failed

# hand-off views of both levels
views:
	$(call need,$(call views_of,visor_lane))
	$(call need,$(call views_of,visor_fsi))

versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

# Remove only what this Makefile writes, since build/ may be shared.
clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff sim fourstate test line_reset lane_en_lock fec_reset reset_crossing)

