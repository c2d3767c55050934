# Layout stages of each level

LAYOUT_LEVELS := visor_lane visor_fsi
# The views' constraints are read only by the timing view step, so a change to them redoes the views alone.
layout_common = flow/load.tcl flow/$(1).cfg.tcl $(filter-out %_views.sdc,$(wildcard constraints/$(1)_*.sdc))

# Run one stage script of a level in the router, with its log beside the database
define run_stage
	@echo "$(2) of $(1)"
	LEVEL=$(1) $(PNR) flow/$(3) > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; exit 1; }
endef

define layout_rules
build/$(1)/2_1_floorplan.odb: build/$(1)/1_synth.v flow/floorplan.tcl flow/$(1).pins.tcl $(call layout_common,$(1))
	$$(call run_stage,$(1),2_1_floorplan,floorplan.tcl)

build/$(1)/2_2_scan.odb: build/$(1)/2_1_floorplan.odb flow/scan_swap.tcl
	$$(call run_stage,$(1),2_2_scan,scan_swap.tcl)

build/$(1)/2_floorplan.odb build/$(1)/2_floorplan.def &: build/$(1)/2_2_scan.odb flow/pdn.tcl
	$$(call run_stage,$(1),2_3_pdn,pdn.tcl)

build/$(1)/3_1_place.odb: build/$(1)/2_floorplan.odb flow/place.tcl
	$$(call run_stage,$(1),3_place,place.tcl)

build/$(1)/3_place.odb: build/$(1)/3_1_place.odb flow/spares.tcl
	$$(call run_stage,$(1),3_2_spares,spares.tcl)

build/$(1)/%.png: build/$(1)/%.def flow/picture.tcl
	LEVEL=$(1) STAGE=$$* $(if $(SPARES),SPARES=1) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > build/$(1)/$$*_picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/$$*_picture.log; exit 1; }

# Timing of the placed level in one mode: make build/LEVEL/3_place_MODE.rpt
build/$(1)/3_place_%.rpt: build/$(1)/3_place.odb flow/report_timing.tcl
	LEVEL=$(1) MODE=$$* $(PNR) flow/report_timing.tcl > build/$(1)/3_place_$$*.log 2>&1 || { tail -n 30 build/$(1)/3_place_$$*.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# Hand-off views of each level from its final layout. The lane's abstract and timing views are also what the
# top is built and timed with. Timing views are written one corner a session from the views' constraints.
# $(1) is the level and $(2) its layout folder, which an ECO of the level has of its own.
define view_rules
$(2)/views/$(1).lef: $(2)/6_final.odb flow/abstract.tcl
	@mkdir -p $(2)/views
	@echo "abstract of $(notdir $(2))"
	LEVEL=$(1) BUILD_DIR=$(2) $$(PNR) flow/abstract.tcl > $(2)/abstract.log 2>&1 || { tail -n 30 $(2)/abstract.log; exit 1; }

$(2)/views/$(1)_%.lib: $(2)/6_final.odb $(2)/views/$(1)_%.spef flow/timing_model.tcl constraints/$(1)_views.sdc
	@mkdir -p $(2)/views
	@echo "timing view of $(notdir $(2)) at $$*"
	LEVEL=$(1) BUILD_DIR=$(2) MODE=views CORNER=$$* $$(PNR) flow/timing_model.tcl > $(2)/timing_model_$$*.log 2>&1 \
	  || { tail -n 30 $(2)/timing_model_$$*.log; exit 1; }

$(2)/views/$(1)_%.sdc: $(2)/6_final.odb flow/views.tcl $$(call layout_common,$(1))
	@mkdir -p $(2)/views
	LEVEL=$(1) BUILD_DIR=$(2) MODE=$$* $$(PNR) flow/views.tcl > $(2)/views_$$*.log 2>&1 || { tail -n 30 $(2)/views_$$*.log; exit 1; }

# Parasitics are extracted in OpenROAD from the DEF, as sign-off extracts them
$(2)/views/$(1)_SS.spef $(2)/views/$(1)_TT.spef $(2)/views/$(1)_FF.spef &: $(2)/6_final.def \
    flow/parasitics.tcl flow/$(1).cfg.tcl
	@mkdir -p $(2)/views
	@echo "parasitics of $(notdir $(2))"
	LEVEL=$(1) BUILD_DIR=$(2) openroad -no_splash -exit flow/parasitics.tcl > $(2)/parasitics.log 2>&1 \
	  || { tail -n 30 $(2)/parasitics.log; exit 1; }

$(2)/views/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level),build/$(level))))

# The view step must stop when a library of another corner is loaded (the top's fast view with the lane's
# slow view), and on parasitics that leave a loaded driver out (the lane's without its first net, lclka)
.PHONY: timing-view-case
timing-view-case: build/visor_fsi/6_final.odb build/visor_lane/views/visor_lane_SS.lib build/visor_lane/views/visor_lane_SS.spef \
    flow/timing_model.tcl
	@if LEVEL=visor_fsi MODE=views CORNER=FF CONFIG=tests/cases/timing_view_mixed_corner.cfg.tcl \
	    $(PNR) flow/timing_model.tcl > build/visor_fsi/timing_view_case.log 2>&1; then \
	  rm -f build/visor_fsi/views/visor_fsi_FF.lib; \
	  echo "timing-view-case: the view was written with the lane's slow view loaded"; exit 1; \
	elif ! grep "is not of the corner" build/visor_fsi/timing_view_case.log; then \
	  echo "timing-view-case: the view step failed without naming the library"; tail -n 3 build/visor_fsi/timing_view_case.log; exit 1; \
	fi
	awk '/^\*D_NET/ && !cut { skip = 1 } skip { if (/^\*END/) { skip = 0; cut = 1 }; next } { print }' \
	  build/visor_lane/views/visor_lane_SS.spef > build/visor_lane/timing_view_case.spef
	@if LEVEL=visor_lane MODE=views CORNER=SS SPEF=build/visor_lane/timing_view_case.spef \
	    $(PNR) flow/timing_model.tcl > build/visor_lane/timing_view_case.log 2>&1; then \
	  rm -f build/visor_lane/views/visor_lane_SS.lib; \
	  echo "timing-view-case: the view was written on parasitics without the net of lclka"; exit 1; \
	elif ! grep -m 1 "parasitics leave out" build/visor_lane/timing_view_case.log; then \
	  echo "timing-view-case: the view step failed without naming a driver"; tail -n 3 build/visor_lane/timing_view_case.log; exit 1; \
	fi

.PHONY: lane-views
lane-views: build/visor_lane/views/visor_lane.lef $(foreach corner,SS TT FF,build/visor_lane/views/visor_lane_$(corner).lib)

# The top's synthesis times the paths through the lane's pins on the routed lane's slow-corner view
build/visor_fsi/1_synth.v: build/visor_lane/views/visor_lane_SS.lib
build/visor_fsi/2_1_floorplan.odb: build/visor_lane/views/visor_lane.lef
build/visor_fsi/3_1_place.odb: build/visor_lane/views/visor_lane_SS.lib

build/visor_fsi/3_place.def build/visor_fsi/3_place.v &: build/visor_fsi/3_place.odb scripts/export_layout.tcl
	LAYOUT_DB=build/visor_fsi/3_place.odb LAYOUT_DEF=build/visor_fsi/3_place.def LAYOUT_NETLIST=build/visor_fsi/3_place.v \
	  $(PNR) scripts/export_layout.tcl > build/visor_fsi/export.log 2>&1 || { tail -n 20 build/visor_fsi/export.log; exit 1; }

.PHONY: floorplan-lane floorplan-top place-top placed-timing
floorplan-lane: build/visor_lane/2_floorplan.png
floorplan-top: build/visor_fsi/2_floorplan.png
place-top: build/visor_fsi/3_place.def
placed-timing: $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,func_a func_b shift,build/$(level)/3_place_$(mode).rpt))

# Floorplan and scan targets of a placed level: make check-floorplan-visor_lane
check-floorplan-%: build/%/3_place.def scripts/check_floorplan.tcl
	LEVEL=$* DEF=build/$*/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on lane settings with a wrong layer and utilization, on a lane outline one site
# wider than the layout's, and on a lane abstract that leaves a layer open at the top. The floorplan must
# stop on a lane whose cells no longer fit its outline.
.PHONY: check-floorplan-case
check-floorplan-case: build/visor_lane/3_place.def build/visor_fsi/3_place.def scripts/check_floorplan.tcl
	@if LEVEL=visor_lane DEF=build/visor_lane/3_place.def CONFIG=tests/cases/floorplan_wrong_layer.cfg.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > build/visor_lane/check_floorplan_case.log 2>&1; then \
	  echo "check-floorplan-case: the check passed a bad lane settings file"; exit 1; \
	else grep "FAIL" build/visor_lane/check_floorplan_case.log; fi
	@if LEVEL=visor_lane DEF=build/visor_lane/3_place.def CONFIG=tests/cases/floorplan_wide_outline.cfg.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > build/visor_lane/check_floorplan_wide.log 2>&1; then \
	  echo "check-floorplan-case: the check passed a lane outline one site wider"; exit 1; \
	elif ! grep -q "FAIL the layout's outline differs" build/visor_lane/check_floorplan_wide.log; then \
	  echo "check-floorplan-case: the wider outline failed without naming the outline"; exit 1; \
	else grep "FAIL" build/visor_lane/check_floorplan_wide.log; fi
	@echo "floorplan of visor_lane with 2% more cells"
	@if LEVEL=visor_lane CONFIG=tests/cases/floorplan_lane_overfull.cfg.tcl \
	    $(PNR) flow/floorplan.tcl > build/visor_lane/floorplan_overfull.log 2>&1; then \
	  rm -f build/visor_lane/2_1_floorplan.odb; \
	  echo "check-floorplan-case: the floorplan took a lane whose cells no longer fit"; exit 1; \
	elif ! grep "no longer fit" build/visor_lane/floorplan_overfull.log; then \
	  echo "check-floorplan-case: the floorplan stopped without naming the fit"; tail -n 3 build/visor_lane/floorplan_overfull.log; exit 1; \
	fi
	sed '/^ *OBS/,/^ *END *$$/{/LAYER M3 ;/{N;d}}' build/visor_lane/views/visor_lane.lef > build/visor_lane/views/visor_lane_open_m3.lef
	@if LEVEL=visor_fsi DEF=build/visor_fsi/3_place.def CONFIG=tests/cases/floorplan_open_abstract.cfg.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > build/visor_fsi/check_floorplan_case.log 2>&1; then \
	  echo "check-floorplan-case: the check passed a lane abstract with M3 open"; exit 1; \
	else grep "FAIL" build/visor_fsi/check_floorplan_case.log; fi

# Write a level's pin table from one of its layouts. Run it by hand only, since the table fixes the pins
# that the floorplan places: make pin-table-visor_lane PIN_DEF=build/visor_lane/6_final.def
pin-table-%: scripts/pin_table.tcl
	LEVEL=$* DEF=$(or $(PIN_DEF),build/$*/6_final.def) openroad -no_splash -exit scripts/pin_table.tcl

# Cell areas of a level's layout by kind: make cell-areas-visor_fsi CELL_STAGE=3_place
CELL_STAGE ?= 3_place
cell-areas-%: scripts/cell_areas.tcl
	LAYOUT_DB=build/$*/$(CELL_STAGE).odb $(PNR) scripts/cell_areas.tcl | grep -v "^\[INFO\|^read \|^generated-by"

# Placed pictures for the documents, reduced to 32 colours to stay small
.PHONY: doc-images
doc-images: build/visor_lane/3_place.png build/visor_fsi/3_place.png
	@mkdir -p doc/images
	convert build/visor_lane/3_place.png -colors 32 PNG8:doc/images/visor_lane_place.png
	convert build/visor_fsi/3_place.png -colors 32 PNG8:doc/images/visor_fsi_place.png
