# Functional ECO of the top on the routed database of release 1.1

# The RTL and bench stay frozen. The patches in eco/ are applied to a copy, which the ECO's synthesis,
# equivalence and sign-off read through its own design JSON.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCE := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_BUILD := build/visor_fsi_eco
ECO_START := build/visor_fsi/6_final.odb
eco_start_folder := $(patsubst %/,%,$(dir $(ECO_START)))
ECO_CONFIG := signoff/visor_fsi-eco.toml
ECO_SIGNOFF := build/signoff/visor_fsi-eco
eco_copied := rtl tb tests model designs design.json

.PHONY: eco eco-source eco-bench eco-bench-fails eco-layout eco-slack eco-synth eco-equiv eco-equiv-case signoff-eco

eco: eco-source eco-layout eco-slack eco-equiv

# Copy the sources and apply the patches. A patch that does not apply exactly stops the copy, since a
# fuzzy hunk could land on the wrong line of a frozen file.
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(eco_copied) 2>/dev/null)
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco-source: FAIL no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(eco_copied) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  if ! patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --dry-run < $$patch > build/eco/patch.log 2>&1; then \
	    echo "eco-source: FAIL $$patch does not apply to the frozen sources"; cat build/eco/patch.log; \
	    rm -rf $(ECO_SOURCE); exit 1; \
	  fi; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  echo "eco-source: applied $$patch"; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE) $@

# Run every bench run of the patched copy, then the new tests on the frozen RTL, where each must fail
ECO_NEW_RUNS := "+test=cross_ids" "+test=cross_pairs" "+test=cross_ids +seed=2" "+test=cross_pairs +seed=2"

eco-bench: $(ECO_DESIGN) scripts/eco_bench.sh
	bash scripts/eco_bench.sh $(ECO_SOURCE) build/eco/bench pass

eco-bench-fails: $(ECO_DESIGN) scripts/eco_bench.sh
	@rm -rf build/eco/frozen_rtl && cp -r $(ECO_SOURCE) build/eco/frozen_rtl
	@rm -rf build/eco/frozen_rtl/rtl && cp -r rtl build/eco/frozen_rtl/
	bash scripts/eco_bench.sh build/eco/frozen_rtl build/eco/bench_frozen_rtl fail $(ECO_NEW_RUNS)

# the changed cells placed and routed on the release database, then the GDS
eco-layout: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_START) flow/eco_thresh.tcl \
    flow/visor_fsi_eco.cfg.tcl $(PNR_ECO)
	@mkdir -p $(ECO_BUILD)
	@echo "ECO of visor_fsi from $(ECO_START)"
	LEVEL=visor_fsi ECO_OUT=$(ECO_BUILD) $(PNR) flow/eco_thresh.tcl > $(ECO_BUILD)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/6_eco.log; exit 1; }
	@grep "^eco: \|^largest\|^cells \|^fill \|^nets \|^routing " $(ECO_BUILD)/6_eco.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/merge_gds.py build/visor_lane/6_final.gds
	@echo "GDS of visor_fsi_eco"
	$(PYTHON) flow/merge_gds.py visor_fsi $(ECO_BUILD) > $(ECO_BUILD)/6_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_gds.log; exit 1; }

# Endpoint slack of the release layout and the ECO's in each mode, and the largest change outside the cone
eco_modes := func_a func_b shift

eco-slack: $(ECO_BUILD)/6_final.odb flow/eco_slack.tcl scripts/eco_slack_change.py
	@mkdir -p $(ECO_BUILD)/slack
	@for mode in $(eco_modes); do \
	  for layout in $(eco_start_folder) $(ECO_BUILD); do \
	    table=$(ECO_BUILD)/slack/$$(basename $$layout)_$$mode; \
	    LEVEL=visor_fsi BUILD_DIR=$$layout MODE=$$mode SLACK_TABLE=$$table.tsv $(PNR) flow/eco_slack.tcl > $$table.log 2>&1 \
	      || { tail -n 20 $$table.log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/eco_slack_change.py $$mode $(ECO_BUILD)/slack/$(notdir $(eco_start_folder))_$$mode.tsv \
	    $(ECO_BUILD)/slack/$(notdir $(ECO_BUILD))_$$mode.tsv $(ECO_BUILD)/eco_cone.txt || exit 1; \
	done | tee $(ECO_BUILD)/slack/changes.txt

# synthesis of the patched RTL, the reference of the equivalence proof and of sign-off's equiv check
eco-synth: $(ECO_BUILD)/synth/1_synth.v

$(ECO_BUILD)/synth/1_synth.v: $(ECO_DESIGN) tools/synth.tcl $(sdc_visor_fsi) build/visor_lane/views/visor_lane_SS.lib
	@mkdir -p $(@D)
	@echo "synthesis of the patched visor_fsi"
	SYNTH_OUT=$(@D) SYNTH_DESIGN=$(ECO_DESIGN) SYNTH_INCLUDE=$(ECO_SOURCE)/rtl SYNTH_SDC=$(sdc_visor_fsi) \
	  $(SYNTH) visor_fsi $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# the ECO's netlist against the patched RTL
eco-equiv: $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/6_final.v
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_INCLUDE=$(ECO_SOURCE)/rtl \
	  EQUIV_SYNTH=$(ECO_BUILD)/synth/1_synth.v EQUIV_WORK=$(ECO_BUILD)/equiv $(EQUIV) visor_fsi $(ECO_BUILD)/6_final.v

# The same proof against the frozen RTL must find the changed reset values.
$(ECO_BUILD)/synth_frozen/1_synth.v: $(design_visor_fsi) $(call rtl_files,visor_fsi) tools/synth.tcl $(sdc_visor_fsi) \
    build/visor_lane/views/visor_lane_SS.lib
	@mkdir -p $(@D)
	@echo "synthesis of the frozen visor_fsi"
	SYNTH_OUT=$(@D) SYNTH_SDC=$(sdc_visor_fsi) $(SYNTH) visor_fsi $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

eco-equiv-case: $(ECO_BUILD)/synth_frozen/1_synth.v $(ECO_BUILD)/6_final.v
	@mkdir -p $(ECO_BUILD)
	@if EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SYNTH=$(ECO_BUILD)/synth_frozen/1_synth.v EQUIV_WORK=$(ECO_BUILD)/equiv_frozen \
	    $(EQUIV) visor_fsi $(ECO_BUILD)/6_final.v > $(ECO_BUILD)/equiv_frozen.log 2>&1; then \
	  echo "eco-equiv-case: the ECO's netlist was proved equal to the frozen RTL"; exit 1; \
	elif ! grep -q "^equiv: NOT EQUIVALENT" $(ECO_BUILD)/equiv_frozen.log; then \
	  echo "eco-equiv-case: the proof failed without a difference"; tail -n 5 $(ECO_BUILD)/equiv_frozen.log; exit 1; \
	else grep "^equiv: " $(ECO_BUILD)/equiv_frozen.log; fi

# hand-off views of the ECO's layout
$(eval $(call view_rules,visor_fsi,$(ECO_BUILD)))

# The sign-off command on the ECO's configuration, then every own check that reads the top's layout, on the
# ECO's layout. The lane keeps release 1.1's layout and sign-off run.
ECO_OWN_CHECKS := views fourstate check-cells check-routed-visor_fsi scan-shift-top flat-timing mode-switch check-views

signoff-eco:
	$(call need,eco-source eco-layout eco-synth)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	LAYOUT_TOP=$(ECO_BUILD)/6_final SIGNOFF_TOP=$(ECO_SIGNOFF) FOURSTATE_DESIGN=$(ECO_DESIGN) STEPS_OUT=build/own_checks_eco \
	  bash scripts/run_steps.sh $(ECO_OWN_CHECKS)
