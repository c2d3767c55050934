# Clock tree, routing and final layout of the lane

PYTHON ?= python3
# PNR_OPTIONS (tools/tools.mk) names the router options that stock OpenROAD lacks
lane_backend_common := flow/corners.tcl flow/visor_lane.cfg.tcl $(filter-out %_views.sdc,$(wildcard constraints/visor_lane_*.sdc))

build/visor_lane/4_cts.odb: build/visor_lane/3_place.odb flow/cts.tcl $(PNR_OPTIONS) $(lane_backend_common)
	$(call run_stage,visor_lane,4_cts,cts.tcl)

build/visor_lane/5_route.odb: build/visor_lane/4_cts.odb flow/route.tcl $(lane_backend_common)
	$(call run_stage,visor_lane,5_route,route.tcl)

build/visor_lane/6_1_fill.odb build/visor_lane/6_1_fill.def &: build/visor_lane/5_route.odb flow/finish.tcl
	@echo "6_finish of visor_lane"
	LEVEL=visor_lane FINAL_NAME=6_1_fill $(PNR) flow/finish.tcl > build/visor_lane/6_finish.log 2>&1 \
	  || { tail -n 30 build/visor_lane/6_finish.log; exit 1; }

# Extract the routed lane in OpenROAD as sign-off does, and mend on those wires what is over a limit or short
# of the clock. The router's own extraction left a net at 355 ps of slew against 320.
build/visor_lane/eco_parasitics/visor_lane_SS.spef build/visor_lane/eco_parasitics/visor_lane_FF.spef &: \
    build/visor_lane/6_1_fill.odb flow/parasitics.tcl
	@echo "parasitics of visor_lane for the ECO"
	LEVEL=visor_lane DEF=6_1_fill.def VIEWS_DIR=build/visor_lane/eco_parasitics openroad -no_splash -exit \
	  flow/parasitics.tcl > build/visor_lane/eco_parasitics.log 2>&1 || { tail -n 30 build/visor_lane/eco_parasitics.log; exit 1; }

build/visor_lane/6_final.odb build/visor_lane/6_final.def build/visor_lane/6_final.v build/visor_lane/6_final.gds &: \
    build/visor_lane/6_1_fill.odb build/visor_lane/eco_parasitics/visor_lane_SS.spef flow/eco.tcl flow/merge_gds.py
	@echo "6_eco of visor_lane"
	LEVEL=visor_lane ECO_INPUT=6_1_fill.odb ECO_SPEF=build/visor_lane/eco_parasitics/visor_lane_CORNER.spef \
	  $(PNR) flow/eco.tcl > build/visor_lane/6_eco.log 2>&1 || { tail -n 30 build/visor_lane/6_eco.log; exit 1; }
	@grep "^eco: " build/visor_lane/6_eco.log
	@echo "GDS of visor_lane"
	$(PYTHON) flow/merge_gds.py visor_lane > build/visor_lane/6_gds.log 2>&1 || { tail -n 20 build/visor_lane/6_gds.log; exit 1; }

.PHONY: cts-lane route-lane final-lane eco-lane
cts-lane: build/visor_lane/4_cts.odb
route-lane: build/visor_lane/5_route.odb
final-lane: build/visor_lane/6_final.gds

# Repair the last misses on sign-off's parasitics: make eco-lane SIGNOFF_OUT=build/signoff/visor_lane.full ECO_MODE=func_b
SIGNOFF_OUT ?= build/signoff/visor_lane
ECO_MODE ?= func_a
eco-lane: build/visor_lane/6_final.odb flow/eco.tcl
	@echo "ECO of visor_lane on $(SIGNOFF_OUT)"
	LEVEL=visor_lane MODE=$(ECO_MODE) SIGNOFF_OUT=$(SIGNOFF_OUT) $(PNR) flow/eco.tcl > build/visor_lane/6_eco.log 2>&1 || { tail -n 30 build/visor_lane/6_eco.log; exit 1; }
	@grep "^eco: " build/visor_lane/6_eco.log
	@if ! grep -q "^eco: nothing to repair" build/visor_lane/6_eco.log; then \
	  $(PYTHON) flow/merge_gds.py visor_lane > build/visor_lane/6_gds.log 2>&1 || { tail -n 20 build/visor_lane/6_gds.log; exit 1; }; \
	fi

.PHONY: scan-shift

# Scan shift through every chain of the final netlist
scan-shift: build/visor_lane/6_final.v scripts/scan_shift.sh tb/visor_scan_shift_tb.sv
	SIM="$(SIM)" bash scripts/scan_shift.sh build/visor_lane/6_final.v build/visor_lane/scan_shift

# Scan shift through the 20 chains of the block, on the routed netlists of both levels
SCAN_SHIFT_TOP ?= $(LAYOUT_TOP).v
SCAN_SHIFT_LANE ?= build/visor_lane/6_final.v

.PHONY: scan-shift-top scan-shift-top-case
scan-shift-top:
	SIM="$(SIM)" bash scripts/scan_shift.sh $(SCAN_SHIFT_TOP) build/scan_shift_top $(SCAN_SHIFT_LANE)

# Edit the netlists and see the simulation fail on a chain of each level edited: $(1) the case,
# $(2) the setting that edits, $(3) the chain numbers that must fail, as patterns
define scan_shift_case
	@mkdir -p build/scan_shift_top
	@if $(2) SIM="$(SIM)" bash scripts/scan_shift.sh $(SCAN_SHIFT_TOP) build/scan_shift_top/$(1) $(SCAN_SHIFT_LANE) \
	    > build/scan_shift_top/$(1).log 2>&1; then \
	  echo "scan-shift-top-case: the simulation passed case $(1)"; exit 1; \
	fi
	@echo "scan-shift-top-case: case $(1) fails, on chains"
	@for chains in $(3); do \
	  grep -m 1 -E "^scan_shift: chain ($$chains) (does not return|has )" build/scan_shift_top/$(1).log \
	    || { echo "scan-shift-top-case: case $(1) failed on no chain $$chains"; tail -n 3 build/scan_shift_top/$(1).log; exit 1; }; \
	done
endef

scan-shift-top-case:
	$(call scan_shift_case,break,BREAK_CHAIN=1,'[0-9]|1[0-5]' '1[6-9]')
	$(call scan_shift_case,lane_gate,LANE_EDIT=tests/cases/scan_shift_lane_gate.sed,'[0-9]|1[0-5]')
	$(call scan_shift_case,top_gate,TOP_EDIT=tests/cases/scan_shift_top_gate.sed,'1[6-9]')
	$(call scan_shift_case,top_lockup,TOP_EDIT=tests/cases/scan_shift_top_lockup.sed,'19')

# Clock tree, routing and final layout of the top, on the routed lane's views
top_backend_common := flow/corners.tcl flow/visor_fsi.cfg.tcl $(filter-out %_views.sdc,$(wildcard constraints/visor_fsi_*.sdc)) \
  build/visor_lane/views/visor_lane.lef $(foreach corner,SS FF,build/visor_lane/views/visor_lane_$(corner).lib)

build/visor_fsi/4_1_cts.odb: build/visor_fsi/3_place.odb flow/top_cts.tcl $(PNR_OPTIONS) $(top_backend_common)
	$(call run_stage,visor_fsi,4_1_cts,top_cts.tcl)

build/visor_fsi/4_cts.odb: build/visor_fsi/4_1_cts.odb flow/top_shift.tcl $(top_backend_common)
	@echo "4_2_shift of visor_fsi"
	LEVEL=visor_fsi MODE=shift $(PNR) flow/top_shift.tcl > build/visor_fsi/4_2_shift.log 2>&1 \
	  || { tail -n 30 build/visor_fsi/4_2_shift.log; exit 1; }

build/visor_fsi/5_route.odb: build/visor_fsi/4_cts.odb flow/top_route.tcl flow/hold_trim.tcl $(top_backend_common)
	$(call run_stage,visor_fsi,5_route,top_route.tcl)

build/visor_fsi/6_1_fill.odb: build/visor_fsi/5_route.odb flow/finish.tcl
	@echo "6_finish of visor_fsi"
	LEVEL=visor_fsi FINAL_NAME=6_1_fill $(PNR) flow/finish.tcl > build/visor_fsi/6_finish.log 2>&1 \
	  || { tail -n 30 build/visor_fsi/6_finish.log; exit 1; }

# Route the macro clock nets again that went the long way round
build/visor_fsi/6_2_clock_pins.odb build/visor_fsi/6_2_clock_pins.def &: build/visor_fsi/6_1_fill.odb flow/clock_pins.tcl
	@echo "6_2_clock_pins of visor_fsi"
	LEVEL=visor_fsi $(PNR) flow/clock_pins.tcl > build/visor_fsi/6_2_clock_pins.log 2>&1 \
	  || { grep "^clock_pins: " build/visor_fsi/6_2_clock_pins.log; tail -n 30 build/visor_fsi/6_2_clock_pins.log; exit 1; }
	@grep "^clock_pins: .*detour\|^clock_pins: .*again" build/visor_fsi/6_2_clock_pins.log

# Extract the routed top in OpenROAD as sign-off does, for the ECO. The router's own extraction read a lane
# input pin's slew at 257 ps where sign-off read 335 ps against the limit of 320.
build/visor_fsi/eco_parasitics/visor_fsi_SS.spef build/visor_fsi/eco_parasitics/visor_fsi_FF.spef &: \
    build/visor_fsi/6_2_clock_pins.odb flow/parasitics.tcl
	@echo "parasitics of visor_fsi for the ECO"
	LEVEL=visor_fsi DEF=6_2_clock_pins.def VIEWS_DIR=build/visor_fsi/eco_parasitics openroad -no_splash -exit \
	  flow/parasitics.tcl > build/visor_fsi/eco_parasitics.log 2>&1 || { tail -n 30 build/visor_fsi/eco_parasitics.log; exit 1; }

# Repair the slew of the scan enable tree, which the routing stage's timer does not see, then what mode B's
# trees and shift's leave, since the stages before time mode A alone. Each pass pads only the ends that
# miss hold, the shift pass by 8 ps.
build/visor_fsi/6_final.odb build/visor_fsi/6_final.def build/visor_fsi/6_final.v build/visor_fsi/6_final.gds &: \
    build/visor_fsi/6_2_clock_pins.odb build/visor_fsi/eco_parasitics/visor_fsi_SS.spef flow/eco.tcl flow/merge_gds.py \
    build/visor_lane/6_final.gds
	@echo "6_eco of visor_fsi"
	LEVEL=visor_fsi ECO_INPUT=6_2_clock_pins.odb ECO_SPEF=build/visor_fsi/eco_parasitics/visor_fsi_CORNER.spef \
	  $(PNR) flow/eco.tcl > build/visor_fsi/6_eco.log 2>&1 \
	  || { tail -n 30 build/visor_fsi/6_eco.log; exit 1; }
	@grep "^eco: " build/visor_fsi/6_eco.log
	@echo "6_eco of visor_fsi in func_b"
	LEVEL=visor_fsi MODE=func_b ECO_INPUT=6_final.odb $(PNR) flow/eco.tcl > build/visor_fsi/6_eco_func_b.log 2>&1 \
	  || { tail -n 30 build/visor_fsi/6_eco_func_b.log; exit 1; }
	@grep "^eco: " build/visor_fsi/6_eco_func_b.log
	@echo "6_eco of visor_fsi in shift"
	LEVEL=visor_fsi MODE=shift ECO_INPUT=6_final.odb ECO_HOLD_MARGIN=8 $(PNR) flow/eco.tcl > build/visor_fsi/6_eco_shift.log 2>&1 \
	  || { tail -n 30 build/visor_fsi/6_eco_shift.log; exit 1; }
	@grep "^eco: " build/visor_fsi/6_eco_shift.log
	@echo "GDS of visor_fsi"
	$(PYTHON) flow/merge_gds.py visor_fsi > build/visor_fsi/6_gds.log 2>&1 || { tail -n 20 build/visor_fsi/6_gds.log; exit 1; }

.PHONY: cts-top route-top final-top
cts-top: build/visor_fsi/4_cts.odb
route-top: build/visor_fsi/5_route.odb
final-top: build/visor_fsi/6_final.gds
