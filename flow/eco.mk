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

.PHONY: eco eco-source eco-bench eco-bench-fails eco-drc eco-drc-case eco-layout eco-layout-case eco-slack eco-slack-case eco-synth eco-equiv eco-equiv-case signoff-eco release-eco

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

# Run every bench run of the patched copy and the new tests at three more seeds, then the new tests at
# all five seeds on the frozen RTL, where each must fail
ECO_NEW_RUNS := "+test=cross_ids" "+test=cross_pairs" "+test=cross_ids +seed=2" "+test=cross_pairs +seed=2"
ECO_SEED_RUNS := $(foreach seed,3 4 5,"+test=cross_ids +seed=$(seed)" "+test=cross_pairs +seed=$(seed)")

eco-bench: $(ECO_DESIGN) scripts/eco_bench.sh
	bash scripts/eco_bench.sh $(ECO_SOURCE) build/eco/bench pass
	bash scripts/eco_bench.sh $(ECO_SOURCE) build/eco/bench_seeds pass $(ECO_SEED_RUNS)

eco-bench-fails: $(ECO_DESIGN) scripts/eco_bench.sh
	@rm -rf build/eco/frozen_rtl && cp -r $(ECO_SOURCE) build/eco/frozen_rtl
	@rm -rf build/eco/frozen_rtl/rtl && cp -r rtl build/eco/frozen_rtl/
	bash scripts/eco_bench.sh build/eco/frozen_rtl build/eco/bench_frozen_rtl fail $(ECO_NEW_RUNS) $(ECO_SEED_RUNS)

# picture of the ECO's layout
$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.def flow/picture.tcl
	LEVEL=visor_fsi STAGE=6_final LAYOUT_FOLDER=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	  flow/picture.tcl > $(ECO_BUILD)/6_final_picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_final_picture.log; exit 1; }

# the changed cells placed and routed on the release database, then the GDS
eco-layout: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_START) flow/eco_thresh.tcl \
    flow/visor_fsi_eco.cfg.tcl $(PNR_ECO)
	@mkdir -p $(ECO_BUILD)
	@echo "ECO of visor_fsi from $(ECO_START)"
	LEVEL=visor_fsi ECO_OUT=$(ECO_BUILD) $(PNR) flow/eco_thresh.tcl > $(ECO_BUILD)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/6_eco.log; exit 1; }
	@grep "^eco: \|^largest\|^cells \|^fill \|^nets \|^routing " $(ECO_BUILD)/6_eco.log

# The stage must stop, naming the cause and writing no layout: on a register bit that the layout lacks
# (before it changes anything), on a held cell that legalization moved, on a short in the routed layout
# (laid after fill, which only the check of the final routing can see), and on a line of that check's
# report that it cannot read
define eco_layout_case
	@rm -rf $(ECO_BUILD)/case_$(1) && mkdir -p $(ECO_BUILD)/case_$(1)
	@if LEVEL=visor_fsi ECO_OUT=$(ECO_BUILD)/case_$(1) ECO_SETTINGS=tests/cases/eco_thresh_$(1).cfg.tcl \
	    $(PNR) flow/eco_thresh.tcl > $(ECO_BUILD)/case_$(1).log 2>&1; then \
	  echo "eco-layout-case: the stage passed case $(1)"; exit 1; \
	elif ! grep -m 1 "$(2)" $(ECO_BUILD)/case_$(1).log; then \
	  echo "eco-layout-case: case $(1) failed without '$(2)'"; tail -n 3 $(ECO_BUILD)/case_$(1).log; exit 1; \
	elif ls $(ECO_BUILD)/case_$(1)/6_final.* > /dev/null 2>&1; then \
	  echo "eco-layout-case: case $(1) wrote a layout"; exit 1; \
	fi
endef

eco_layout_cases := wide moved short unread
eco-layout-case: $(ECO_START) flow/eco_thresh.tcl $(PNR_ECO) $(foreach case,$(eco_layout_cases),tests/cases/eco_thresh_$(case).cfg.tcl)
	$(call eco_layout_case,wide,^eco: FAIL no flop for u_cfg_parser.thresh\[16\])
	$(call eco_layout_case,moved,^eco: FAIL 1 cells besides the new gates moved or changed)
	$(call eco_layout_case,short,^eco: FAIL the routed change has violations)
	$(call eco_layout_case,unread,^eco: FAIL cannot read the line)
	@grep -h "in the check of the final layout" $(ECO_BUILD)/case_short.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/merge_gds.py build/visor_lane/6_final.gds
	@echo "GDS of visor_fsi_eco"
	$(PYTHON) flow/merge_gds.py visor_fsi $(ECO_BUILD) > $(ECO_BUILD)/6_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_gds.log; exit 1; }

# Endpoint slack of the release layout and the ECO's in each mode, and the largest change outside the cone.
# The rerouted wires change the coupling of their neighbours by a little. A neighbour that the router took up
# and routed anew moved a lane input by 23 ps in the first trial, so 5 ps tells the two apart.
eco_modes := func_a func_b shift
ECO_SLACK_LIMIT_PS := 5
eco_slack = $(ECO_BUILD)/slack
eco_slack_change = $(PYTHON) scripts/eco_slack_change.py $(1) $(eco_slack)/$(notdir $(eco_start_folder))_$(1).tsv \
  $(2) $(ECO_BUILD)/eco_cone.txt $(ECO_SLACK_LIMIT_PS)

eco-slack: $(ECO_BUILD)/6_final.odb flow/eco_slack.tcl scripts/eco_slack_change.py
	@mkdir -p $(eco_slack)
	@for mode in $(eco_modes); do \
	  for layout in $(eco_start_folder) $(ECO_BUILD); do \
	    table=$(eco_slack)/$$(basename $$layout)_$$mode; \
	    LEVEL=visor_fsi BUILD_DIR=$$layout MODE=$$mode SLACK_TABLE=$$table.tsv $(PNR) flow/eco_slack.tcl > $$table.log 2>&1 \
	      || { tail -n 20 $$table.log; exit 1; }; \
	  done; \
	  $(call eco_slack_change,$$mode,$(eco_slack)/$(notdir $(ECO_BUILD))_$$mode.tsv) \
	    || echo "eco-slack: FAIL the comparison in $$mode"; \
	done | tee $(eco_slack)/changes.txt; \
	! grep -q "FAIL" $(eco_slack)/changes.txt

# The comparison must fail on an ECO table with an endpoint outside the cone 20 ps worse, with a slack that
# is not a number and with an endpoint missing. It reads the func_a tables that eco-slack wrote.
eco_slack_case_table = $(eco_slack)/case_$(1).tsv

define eco_slack_case
	@if $(call eco_slack_change,func_a,$(call eco_slack_case_table,$(1))) > $(eco_slack)/case_$(1).log 2>&1; then \
	  echo "eco-slack-case: the comparison passed case $(1)"; exit 1; \
	elif ! grep -m 1 "$(2)" $(eco_slack)/case_$(1).log; then \
	  echo "eco-slack-case: case $(1) failed without '$(2)'"; tail -n 3 $(eco_slack)/case_$(1).log; exit 1; \
	fi
endef

eco-slack-case: scripts/eco_slack_change.py
	@for table in $(eco_slack)/$(notdir $(eco_start_folder))_func_a.tsv $(eco_slack)/$(notdir $(ECO_BUILD))_func_a.tsv \
	    $(ECO_BUILD)/eco_cone.txt; do \
	  [ -s $$table ] || { echo "eco-slack-case: FAIL no $$table, run make eco-slack first"; exit 1; }; \
	done
	@$(call eco_slack_change,func_a,$(eco_slack)/$(notdir $(ECO_BUILD))_func_a.tsv) > $(eco_slack)/case_unedited.log 2>&1 \
	  || { echo "eco-slack-case: the unedited tables fail"; tail -n 3 $(eco_slack)/case_unedited.log; exit 1; }
	@echo "eco-slack-case: unedited tables pass"
	@endpoint=$$(grep -vxF -f $(ECO_BUILD)/eco_cone.txt <(cut -f1 $(eco_slack)/$(notdir $(ECO_BUILD))_func_a.tsv) \
	    | grep -m 1 "^u_"); \
	  awk -F'\t' -v OFS='\t' -v pin="$$endpoint" '$$1 == pin { $$2 -= 20 } { print }' \
	    $(eco_slack)/$(notdir $(ECO_BUILD))_func_a.tsv > $(call eco_slack_case_table,worse); \
	  awk -F'\t' -v OFS='\t' -v pin="$$endpoint" '$$1 == pin { $$3 = "n/a" } { print }' \
	    $(eco_slack)/$(notdir $(ECO_BUILD))_func_a.tsv > $(call eco_slack_case_table,unparsed); \
	  awk -F'\t' -v pin="$$endpoint" '$$1 != pin' $(eco_slack)/$(notdir $(ECO_BUILD))_func_a.tsv > $(call eco_slack_case_table,missing); \
	  echo "eco-slack-case: cases edited at $$endpoint"
	$(call eco_slack_case,worse,FAIL func_a setup)
	$(call eco_slack_case,unparsed,is not a number)
	$(call eco_slack_case,missing,1 gone)

# Design rules where the ECO's GDS differs from release 1.1's. The sign-off run checks the top on a
# sample of its 10 um windows, which holds none of the ECO's gates, so this runs the kit flow's deck on
# every tile of 10 um that reaches a difference, in both GDS files, and fails on a marker that only the
# ECO's tile has. The tip-to-tip and parallel-run spacing of wires on adjacent M4 to M7 tracks is not
# judged: the technology LEF gives the router no such rule, and release 1.1's tiles break it too.
ECO_DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ECO_DRC_JOBS := 6
ECO_DRC_UNJUDGED := $(foreach metal,4 5 6 7,$(foreach rule,3 4 5,M$(metal).S.$(rule)))
eco_drc = $(PYTHON) scripts/eco_drc.py --before $(1) --after $(2) --top visor_fsi --deck $(ECO_DRC_DECK) \
  --out $(3) --tile 10 --jobs $(ECO_DRC_JOBS) --unjudged $(ECO_DRC_UNJUDGED)

eco-drc: $(call final_gds,visor_fsi) $(ECO_BUILD)/6_final.gds scripts/eco_drc.py
	@rm -rf $(ECO_BUILD)/drc
	$(call eco_drc,$(call final_gds,visor_fsi),$(ECO_BUILD)/6_final.gds,$(ECO_BUILD)/drc) > $(ECO_BUILD)/drc.log 2>&1; \
	  status=$$?; grep "^eco_drc: " $(ECO_BUILD)/drc.log; [ $$status -eq 0 ]

# picture of the differences and the tiles
$(ECO_BUILD)/drc_tiles.png: $(call final_gds,visor_fsi) $(ECO_BUILD)/6_final.gds scripts/eco_drc.py scripts/eco_drc_picture.py
	$(PYTHON) scripts/eco_drc_picture.py $(call final_gds,visor_fsi) $(ECO_BUILD)/6_final.gds $@

# The check must find a 12 nm square of M2 laid beside the first new gate of the ECO's GDS
eco-drc-case: $(ECO_BUILD)/6_final.gds scripts/eco_drc.py scripts/gds_with_box.py
	@rm -rf $(ECO_BUILD)/drc_case && mkdir -p $(ECO_BUILD)/drc_case
	@$(PYTHON) scripts/gds_with_box.py $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/drc_case/with_box.gds visor_fsi \
	  20 0 167.400 113.700 167.412 113.712
	@if $(call eco_drc,$(ECO_BUILD)/6_final.gds,$(ECO_BUILD)/drc_case/with_box.gds,$(ECO_BUILD)/drc_case/tiles) \
	    > $(ECO_BUILD)/drc_case.log 2>&1; then \
	  echo "eco-drc-case: the check passed a GDS with a square of M2 under the minimum width"; exit 1; \
	elif ! grep -m 1 "^eco_drc: FAIL .* markers in the ECO's layout" $(ECO_BUILD)/drc_case.log; then \
	  echo "eco-drc-case: the check failed without counting markers"; tail -n 3 $(ECO_BUILD)/drc_case.log; exit 1; \
	fi
	@grep "^eco_drc: new marker" $(ECO_BUILD)/drc_case.log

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

# Each step of the proof must find the changed reset values against the frozen design: the ECO's netlist
# against release 1.1's synthesis (layout step), and the patched synthesis against the frozen RTL (RTL step).
define eco_equiv_case
	@if EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SYNTH=$(2) EQUIV_WORK=$(ECO_BUILD)/equiv_case_$(1) \
	    $(EQUIV) visor_fsi $(3) > $(ECO_BUILD)/equiv_case_$(1).log 2>&1; then \
	  echo "eco-equiv-case: case $(1) was proved equal"; exit 1; \
	elif ! grep -q "^equiv: NOT EQUIVALENT" $(ECO_BUILD)/equiv_case_$(1).log; then \
	  echo "eco-equiv-case: case $(1) failed without a difference"; tail -n 5 $(ECO_BUILD)/equiv_case_$(1).log; exit 1; \
	else echo "eco-equiv-case: case $(1)"; grep "^equiv: .*\(step\|Verdict\|NOT\)" $(ECO_BUILD)/equiv_case_$(1).log; fi
endef

eco-equiv-case: build/visor_fsi/1_synth.v $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/6_final.v
	$(call eco_equiv_case,layout,build/visor_fsi/1_synth.v,$(ECO_BUILD)/6_final.v)
	$(call eco_equiv_case,rtl,$(ECO_BUILD)/synth/1_synth.v,$(ECO_BUILD)/synth/1_synth.v)

# hand-off views of the ECO's layout
$(eval $(call view_rules,visor_fsi,$(ECO_BUILD)))

# The ECO's own checks, each with its failing case
ECO_CHECKS := eco-bench eco-bench-fails eco-layout-case eco-drc eco-drc-case eco-slack eco-slack-case eco-equiv eco-equiv-case

# The top's part of make signoff: release 1.1's routed top, the ECO on it, the sign-off command on the ECO's
# configuration, then every own check with the top's layout, sign-off run and four-state RTL taken from the
# ECO. The lane keeps release 1.1's layout and its own sign-off run, which must be there first.
signoff-eco:
	$(call need,$(call final_def,visor_fsi) $(call final_gds,visor_fsi))
	$(call need,eco-source eco-layout eco-synth)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	LAYOUT_TOP=$(ECO_BUILD)/6_final SIGNOFF_TOP=$(ECO_SIGNOFF) FOURSTATE_DESIGN=$(ECO_DESIGN) STEPS_OUT=build/own_checks \
	  bash scripts/run_steps.sh $(OWN_CHECKS) $(ECO_CHECKS)

# the release bars on the lane and the ECO's top, after make signoff
release-eco:
	signoff run $(config_visor_lane) --release -j $(SIGNOFF_CORES)
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_CORES)
