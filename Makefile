# Kniphofia-GTU build: synthesis, layout to GDS, checks, sign-off and CI

SHELL := /bin/bash
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
# The clock periods in ps that the functional SDC takes: synthesis and layout
# are made for the 1.1 GHz grade, and sign-off passes each configuration's own.
export CORE_CLK_PERIOD ?= 909
export FABRIC_CLK_PERIOD ?= 1818
FLOW_DIR ?= build/flow
NUM_CORES ?= 4
SYNTH_DIR ?= build/synth
LAYOUT_NETLIST = $(FLOW_DIR)/gtu_placed.v
PLACED_DEF = $(FLOW_DIR)/gtu_placed.def
FINAL_DEF = $(FLOW_DIR)/gtu_final.def
FINAL_GDS = $(FLOW_DIR)/gtu_final.gds
FINAL_NETLIST = $(FLOW_DIR)/gtu_final.v
# A metal-only ECO on the routed layout, for the next change on its spares
ECO_DIR ?= build/eco
ECO_DEF = $(ECO_DIR)/gtu_final.def
ECO_GDS = $(ECO_DIR)/gtu_final.gds
ECO_NETLIST = $(ECO_DIR)/gtu_final.v

include $(sort $(wildcard tools/*.mk))

.PHONY: floorplan place cts grt route final signoff check-flow-logs check-floorplan \
	check-floorplan-bad ci-flow signoff-early signoff-ci model ci picture picture-routed picture-eco handoff handoff-check \
	handoff-check-bad views handoff-record port-budget-fixed eco eco-record abstract-pins abstract-pins-bad clean

floorplan: $(FLOW_DIR)/floorplan.stamp

place: $(FLOW_DIR)/place.stamp $(LAYOUT_NETLIST) $(PLACED_DEF)

$(LAYOUT_NETLIST): $(FLOW_DIR)/place.stamp
	cp $(LAYOUT_RESULTS)/3_place.v $@

$(PLACED_DEF): $(FLOW_DIR)/place.stamp
	cp $(LAYOUT_RESULTS)/3_place.def $@

cts: $(FLOW_DIR)/cts.stamp

grt: $(FLOW_DIR)/grt.stamp

route: $(FLOW_DIR)/route.stamp

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

$(FINAL_DEF): $(FLOW_DIR)/final.stamp
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(FINAL_GDS): $(FLOW_DIR)/final.stamp
	cp $(LAYOUT_RESULTS)/6_final.gds $@

$(FINAL_NETLIST): $(FLOW_DIR)/final.stamp
	cp $(LAYOUT_RESULTS)/6_final.v $@

eco: $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST)

# The ECO's record: spare cells used, nets routed again, layers changed and
# spares left, from the base and patched DEFs; then the new logic's timing on
# sign-off's parasitics, setup at SS and hold at FF
ECO_RECORD_DIR ?= $(ECO_DIR)/record
eco_timing_run = DEF=$(ECO_DEF) MODE=func CORNER=$(1) SDC=constraints/gtu_func.sdc SPEF=$(OWN_SPEF_$(1)) \
	ECO_OBJECTS=$(ECO_DIR)/eco_objects.txt REPORT=$(ECO_RECORD_DIR)/timing_$(1).txt \
	timeout 1800 openroad -exit -no_init -threads 1 scripts/eco_timing.tcl > $(ECO_RECORD_DIR)/timing_$(1).log 2>&1
eco-record: $(FINAL_DEF) $(ECO_DEF)
	mkdir -p $(ECO_RECORD_DIR)
	status=0; python3 scripts/eco_record.py $(ECO_PATCH) $(FINAL_DEF) $(ECO_DEF) \
	  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  > $(ECO_RECORD_DIR)/eco_record.txt || status=1; \
	( $(call eco_timing_run,SS) ) & slow=$$!; ( $(call eco_timing_run,FF) ) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	cat $(ECO_RECORD_DIR)/eco_record.txt; grep -h "^func " $(ECO_RECORD_DIR)/timing_SS.txt $(ECO_RECORD_DIR)/timing_FF.txt; \
	exit $$status

$(ECO_DEF): $(ECO_DIR)/eco.stamp
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_GDS): $(ECO_DIR)/eco.stamp
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_NETLIST): $(ECO_DIR)/eco.stamp
	cp $(ECO_RESULTS)/6_final.v $@

# The whole sign-off on the routed block in both configurations, the 1.1 GHz
# grade (gtu_1100) and the 1.0 GHz part (gtu), each recorded in
# runs/signoff.csv, then the project's own checks, their self-test, the pin
# comparison and the timing models' arcs against OpenSTA (model-arcs). The
# two run one after the other: side by side at 6 jobs each they ran out of
# the machine's 47 GB. MAKE_COMMAND in place of MAKE keeps make -n from
# running the sign-off.
SIGNOFF_ARGS ?= --record
SIGNOFF_CONFIGS ?= gtu_1100 gtu
# the own M7 check reads the hand-off abstract, so the views come first
signoff: synth final handoff
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -D synth_dir=$(SYNTH_DIR) -D flow=$(FLOW_DIR) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE_COMMAND) --no-print-directory own-checks || status=1; \
	$(MAKE_COMMAND) --no-print-directory own-checks-selftest || status=1; \
	$(MAKE_COMMAND) --no-print-directory abstract-pins || status=1; \
	$(MAKE_COMMAND) --no-print-directory abstract-pins-bad || status=1; \
	$(MAKE_COMMAND) --no-print-directory model-arcs || status=1; \
	$(MAKE_COMMAND) --no-print-directory model-arcs-bad || status=1; \
	exit $$status

# unconstrained endpoints, unmatched constraints, illegal macros, open supplies
check-flow-logs: place
	$(layout_log_check) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)

# floorplan and scan targets, at the floorplan and on the placed design
floorplan_check = FLOW_CONFIG=flow/config.mk SCAN_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	SDC=$(LAYOUT_RESULTS)/3_place.sdc $(layout_tcl) scripts/check_floorplan.tcl
check-floorplan: place
	STAGE=floorplan DEF=$(LAYOUT_RESULTS)/2_floorplan.def $(floorplan_check)
	STAGE=placed DEF=$(PLACED_DEF) $(floorplan_check)

# The same check on a copy with one SRAM flipped must fail.
check-floorplan-bad: place
	mkdir -p $(FLOW_DIR)/bad
	python3 scripts/flip_macro.py $(PLACED_DEF) > $(FLOW_DIR)/bad/gtu_flipped.def
	if STAGE=placed DEF=$(FLOW_DIR)/bad/gtu_flipped.def $(floorplan_check) > $(FLOW_DIR)/bad/check.log 2>&1; then \
	  echo "floorplan check passed a flipped SRAM"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_DIR)/bad/check.log

ci-flow: check-flow-logs check-floorplan

signoff-early: place
	signoff run signoff/gtu.toml --early $(PLACED_DEF)

# the bench, its coverage and mutants; each sign-off run gets its own folder
signoff-ci:
	signoff run signoff/gtu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff_ci

# ordering models, outside CI
model:
	$(MAKE) -C model

ci: signoff-ci
	$(MAKE) ci-flow $(layout_equivalence) signoff-early check-floorplan-bad

picture: doc/gtu_placed.png

picture-routed: doc/gtu_routed.png

doc/gtu_placed.png: $(PLACED_DEF) $(LAYOUT_RESULTS)/2_floorplan.def scripts/picture_placed.tcl scripts/picture_read.tcl
	DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_floorplan.def PICTURE=$@ \
	  $(picture_tcl) scripts/picture_placed.tcl

doc/gtu_routed.png: $(FINAL_DEF) scripts/layout_picture.tcl scripts/picture_read.tcl
	DEF=$(FINAL_DEF) PICTURE=$@ $(picture_tcl) scripts/layout_picture.tcl

# Worst setup path of each path class on the placed block, for the run records. The inputs are the
# placed database and its SDC alone, so that the picture never starts the layout again.
PATHS_DIR ?= build/paths
PATHS_PICTURE ?= doc/gtu_paths.png
PATHS_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
PATHS_SDC ?= $(LAYOUT_RESULTS)/3_place.sdc
PATHS_LOG = $(PATHS_DIR)/flow/logs/asap7/gtu/base/worst_paths.log

.PHONY: picture-paths
picture-paths: $(PATHS_PICTURE)

$(PATHS_DIR)/worst_paths.txt $(PATHS_DIR)/gtu_placed.def &: $(PATHS_ODB) $(PATHS_SDC) \
		scripts/worst_paths.tcl flow/slack_classes.tcl
	rm -f $(PATHS_DIR)/worst_paths.txt $(PATHS_DIR)/gtu_placed.def
	mkdir -p $(PATHS_DIR)/flow
	$(call layout_session,scripts/worst_paths.tcl,$(PATHS_DIR)/flow,worst_paths, \
	  PATHS_ODB=$(abspath $(PATHS_ODB)) PATHS_SDC=$(abspath $(PATHS_SDC)) \
	  PATHS_REPORT=$(abspath $(PATHS_DIR)/worst_paths.txt) PATHS_DEF=$(abspath $(PATHS_DIR)/gtu_placed.def)) || \
	  { tail -20 $(PATHS_LOG); exit 1; }
	grep "^worst paths: " $(PATHS_LOG)
	[ $$(grep -vc "^#" $(PATHS_DIR)/worst_paths.txt) -gt 0 ] || \
	  { echo "no path points in $(PATHS_DIR)/worst_paths.txt"; rm -f $(PATHS_DIR)/worst_paths.txt; exit 1; }

$(PATHS_PICTURE): $(PATHS_DIR)/worst_paths.txt $(PATHS_DIR)/gtu_placed.def scripts/picture_paths.tcl scripts/picture_read.tcl
	DEF=$(PATHS_DIR)/gtu_placed.def WORST_PATHS=$(PATHS_DIR)/worst_paths.txt PICTURE=$@ \
	  $(picture_tcl) scripts/picture_paths.tcl

# An ECO's cells and nets on its routed layout, from the list that the ECO stage writes
ECO_OBJECTS ?= $(ECO_DIR)/eco_objects.txt
ECO_PICTURE ?= doc/gtu_eco.png
ECO_ZOOM_PICTURE ?= $(ECO_PICTURE:.png=_zoom.png)

picture-eco: $(ECO_PICTURE) $(ECO_ZOOM_PICTURE)

$(ECO_PICTURE) $(ECO_ZOOM_PICTURE) &: $(ECO_DEF) $(ECO_OBJECTS) scripts/picture_eco.tcl scripts/picture_read.tcl
	DEF=$(ECO_DEF) ECO_OBJECTS=$(ECO_OBJECTS) PICTURE=$(ECO_PICTURE) ZOOM_PICTURE=$(ECO_ZOOM_PICTURE) \
	  $(picture_tcl) scripts/picture_eco.tcl

# Hand-off views for chip integration, from the routed block
HANDOFF_MODES = func shift
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),gtu_$(mode)_$(corner).lib))
HANDOFF_VIEWS = gtu.gds gtu.lef gtu.v gtu_func.sdc gtu_shift.sdc $(HANDOFF_MODELS) \
	$(foreach corner,$(HANDOFF_CORNERS),gtu_$(corner).spef) gtu_scan_chains.txt gtu_clock_report.txt
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

$(HANDOFF_DIR)/gtu.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/gtu.v: $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# chain order from scan_in to scan_out, as the layout stitched it
$(HANDOFF_DIR)/gtu_scan_chains.txt: $(FLOW_DIR)/final.stamp
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_RESULTS)/scan_chains.txt $@

$(HANDOFF_DIR)/gtu_func.sdc $(HANDOFF_DIR)/gtu_shift.sdc: $(HANDOFF_DIR)/%: constraints/%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/gtu.lef: $(FLOW_DIR)/final.stamp scripts/handoff_abstract.tcl scripts/abstract_m7.py
	mkdir -p $(HANDOFF_DIR)/flow
	$(call handoff_session,scripts/handoff_abstract.tcl,abstract, \
	  HANDOFF_RAW_LEF=$(abspath $(HANDOFF_DIR)/flow/gtu_raw.lef) HANDOFF_BANDS=$(abspath $(HANDOFF_DIR)/flow/m7_bands.txt))
	python3 scripts/abstract_m7.py $(HANDOFF_DIR)/flow/gtu_raw.lef $(HANDOFF_DIR)/flow/m7_bands.txt $@

$(HANDOFF_DIR)/gtu_%.spef: $(FLOW_DIR)/final.stamp scripts/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_DIR)/flow
	$(call handoff_session,scripts/handoff_parasitics.tcl,parasitics_$*, \
	  HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $@))

# The timing models take each mode's SDC without its driving cell, which the
# model would otherwise count into every arc.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/flow/gtu_$(mode)_views.sdc): $(HANDOFF_DIR)/flow/gtu_%_views.sdc: \
		constraints/gtu_%.sdc
	mkdir -p $(HANDOFF_DIR)/flow
	grep -v "^set_driving_cell" $< > $@

# The model writer leaves the SDC's timing derates out of the delay arcs
# (clock to output, combinational, clock tree paths), though its setup and
# hold arcs carry them: on the first 1.1 GHz layout, clock to output read 5%
# early at SS and 5% late at FF against OpenSTA (make model-arcs). Each model
# is written to flow/ and scripts/model_derate.py applies the derates.
handoff_model = $(call handoff_session,scripts/handoff_timing.tcl,timing_$(1)_$(2), \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/flow/gtu_$(1)_views.sdc) \
	HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/gtu_$(2).spef) HANDOFF_LIB=$(abspath $(HANDOFF_DIR)/flow/gtu_$(1)_$(2)_written.lib)) && \
	python3 scripts/model_derate.py $(HANDOFF_DIR)/flow/gtu_$(1)_views.sdc $(HANDOFF_DIR)/flow/gtu_$(1)_$(2)_written.lib \
	  $(HANDOFF_DIR)/gtu_$(1)_$(2).lib

$(HANDOFF_DIR)/gtu_func_%.lib: $(HANDOFF_DIR)/gtu_%.spef $(HANDOFF_DIR)/flow/gtu_func_views.sdc scripts/handoff_timing.tcl \
		scripts/model_derate.py
	$(call handoff_model,func,$*)

$(HANDOFF_DIR)/gtu_shift_%.lib: $(HANDOFF_DIR)/gtu_%.spef $(HANDOFF_DIR)/flow/gtu_shift_views.sdc scripts/handoff_timing.tcl \
		scripts/model_derate.py
	$(call handoff_model,shift,$*)

# Clock report of the routed block on the hand-off's own parasitics
$(HANDOFF_DIR)/gtu_clock_report.txt: $(FINAL_DEF) $(HANDOFF_DIR)/gtu_SS.spef $(HANDOFF_DIR)/gtu_FF.spef
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(HANDOFF_DIR)/flow/clock CLOCK_REPORT_DEF=$(FINAL_DEF) \
	  CLOCK_REPORT_SPEF_SS=$(HANDOFF_DIR)/gtu_SS.spef CLOCK_REPORT_SPEF_FF=$(HANDOFF_DIR)/gtu_FF.spef
	cp $(HANDOFF_DIR)/flow/clock/clock_report.txt $@

# The views read back in OpenROAD against each other, and each mode's fast
# model against its slow one
handoff_check = status=0; \
	$(call handoff_check_session,$(1)) || status=1; \
	grep -h "^PASS\|^MISS\|^signal pins" $(1)/flow/logs/asap7/gtu/base/check.log || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/handoff_corners.py $(1)/gtu_$${mode}_SS.lib $(1)/gtu_$${mode}_FF.lib || status=1; \
	done; \
	exit $$status
handoff-check: handoff
	$(call handoff_check,$(HANDOFF_DIR))

# The same check on the abstract before its M7 and M9 obstructions were cut,
# and with each mode's slow model in place of its fast one, must fail on each.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
handoff-check-bad: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_DIR)/flow/gtu_raw.lef $(HANDOFF_BAD)/gtu.lef
	for mode in $(HANDOFF_MODES); do \
	  sed "s/^library (gtu_$${mode}_SS)/library (gtu_$${mode}_FF)/" $(HANDOFF_DIR)/gtu_$${mode}_SS.lib \
	    > $(HANDOFF_BAD)/gtu_$${mode}_FF.lib; \
	done
	ln -s $(abspath $(addprefix $(HANDOFF_DIR)/,$(filter-out %_FF.lib,$(HANDOFF_MODELS)) \
	  gtu.v gtu_func.sdc gtu_SS.spef gtu_FF.spef)) $(HANDOFF_BAD)/
	if ( $(call handoff_check,$(HANDOFF_BAD)) ) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "hand-off check passed bad views"; exit 1; \
	fi
	grep "^MISS" $(HANDOFF_BAD)/check.log
	for key in abstract_m9_free abstract_m7_open $(foreach mode,$(HANDOFF_MODES),model_corners_gtu_$(mode)); do \
	  grep -q "^MISS $$key " $(HANDOFF_BAD)/check.log || { echo "hand-off check passed bad views on $$key"; exit 1; }; \
	done

# Port budgets as fixed delays, for a timer without the sign-off helper: each hand-off corner
# timed in OpenROAD on the hand-off's parasitics, once with the functional SDC and once with
# the fixed copy that the first session writes. A measurement for the integration notes.
PORT_FIXED_DIR ?= $(HANDOFF_DIR)/flow/port_budgets
port_fixed_run = CORNER=$(1) DEF=$(FINAL_DEF) SPEF=$(HANDOFF_DIR)/gtu_$(1).spef SDC=constraints/gtu_func.sdc \
	FIXED_SDC=$(PORT_FIXED_DIR)/gtu_func_fixed_$(1).sdc REPORT=$(PORT_FIXED_DIR)/$(2)_$(1).txt $(3) \
	timeout 1800 openroad -exit -no_init -threads 1 scripts/port_budget_fixed.tcl > $(PORT_FIXED_DIR)/$(2)_$(1).log 2>&1
port-budget-fixed: $(FINAL_DEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gtu_$(corner).spef)
	rm -rf $(PORT_FIXED_DIR) && mkdir -p $(PORT_FIXED_DIR)
	status=0; pids=""; for corner in $(HANDOFF_CORNERS); do \
	  ( $(call port_fixed_run,$$corner,sdc) && $(call port_fixed_run,$$corner,fixed,FIXED=1) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do for delays in sdc fixed; do \
	  report=$(PORT_FIXED_DIR)/$${delays}_$$corner.txt; \
	  [ $$(grep -c "^$$corner  *$$delays " $$report 2> /dev/null) -eq 5 ] || { echo "$$report: no complete table"; status=1; }; \
	  grep -h "^$$corner  *$$delays \|^reference" $$report 2> /dev/null; \
	done; done | tee $(PORT_FIXED_DIR)/port_budget_fixed.txt; \
	exit $$status

# Worst slack of each interface in func, setup at SS and hold at FF: the hand-off's own timing
# sessions log theirs, and OpenROAD reads the same on a sign-off run's parasitics
# (BOUNDARY_SIGNOFF, that run's --out folder). A measurement for the integration notes.
.PHONY: boundary-slack
BOUNDARY_DIR ?= $(HANDOFF_DIR)/flow/boundary
BOUNDARY_SIGNOFF ?= build/signoff/gtu
boundary_run = CORNER=$(1) DEF=$(FINAL_DEF) SPEF=$(BOUNDARY_SIGNOFF)/parasitics/$(1).spef SDC=constraints/gtu_func.sdc \
	timeout 1800 openroad -exit -no_init -threads 1 scripts/boundary_signoff.tcl > $(BOUNDARY_DIR)/signoff_$(1).log 2>&1
boundary-slack: $(FINAL_DEF) $(HANDOFF_DIR)/gtu_func_SS.lib $(HANDOFF_DIR)/gtu_func_FF.lib
	rm -rf $(BOUNDARY_DIR) && mkdir -p $(BOUNDARY_DIR)
	status=0; pids=""; for corner in SS FF; do \
	  ( $(call boundary_run,$$corner) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
	  grep -h "^boundary " $(HANDOFF_LOGS)/timing_func_$$corner.log | sed "s/^boundary/handoff $$corner/"; \
	  grep -h "^boundary " $(BOUNDARY_DIR)/signoff_$$corner.log | sed "s/^boundary/signoff $$corner/"; \
	done > $(BOUNDARY_DIR)/boundary_slack.txt; \
	cat $(BOUNDARY_DIR)/boundary_slack.txt; \
	[ $$(grep -c . $(BOUNDARY_DIR)/boundary_slack.txt) -eq 20 ] || { echo "boundary table incomplete"; status=1; }; \
	exit $$status

# The hand-off models' port arcs against OpenSTA on the flat block with a
# sign-off run's parasitics (MODEL_ARCS_SIGNOFF, that run's --out folder):
# clock-to-output, latest at SS and earliest at FF, setup at SS and hold at FF.
# OpenSTA reads the functional SDC without its driving cell, as the models were
# written, so each model table is read at the SDC's load and the ideal port
# transition that this leaves. A measurement for the integration notes.
.PHONY: model-arcs model-arcs-bad
MODEL_ARCS_DIR ?= build/model_arcs
MODEL_ARCS_SIGNOFF ?= build/signoff/gtu_1100
# 3 ps: the setup and hold arcs agree with OpenSTA to within 0.4 ps, and an arc
# off by more would take over a tenth of the 30 ps core_clk setup uncertainty that
# the chip keeps for its own clock.
MODEL_ARCS_TOLERANCE ?= 3
model_arcs_run = CORNER=$(1) DEF=$(FINAL_DEF) SPEF=$(MODEL_ARCS_SIGNOFF)/parasitics/$(1).spef \
	SDC=$(MODEL_ARCS_DIR)/gtu_func_model.sdc TIMING=$(MODEL_ARCS_DIR)/timing_$(1).tsv \
	SIGNOFF_LIBERTY=$(MODEL_ARCS_SIGNOFF)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	timeout 1800 openroad -exit -no_init -threads 1 scripts/model_arcs.tcl > $(MODEL_ARCS_DIR)/timing_$(1).log 2>&1
model_arcs_compare = python3 scripts/model_arcs.py --slow-model $(1) --fast-model $(2) \
	--slow-timing $(MODEL_ARCS_DIR)/timing_SS.tsv --fast-timing $(MODEL_ARCS_DIR)/timing_FF.tsv \
	--tolerance $(MODEL_ARCS_TOLERANCE) --detail $(3)
# The inputs are only read, never made here, since sign-off may be running on them.
MODEL_ARCS_INPUTS = $(FINAL_DEF) $(HANDOFF_DIR)/gtu_func_SS.lib $(HANDOFF_DIR)/gtu_func_FF.lib \
	$(MODEL_ARCS_SIGNOFF)/parasitics/SS.spef $(MODEL_ARCS_SIGNOFF)/parasitics/FF.spef
model-arcs:
	for input in $(MODEL_ARCS_INPUTS); do [ -s $$input ] || { echo "no $$input"; exit 1; }; done
	rm -rf $(MODEL_ARCS_DIR) && mkdir -p $(MODEL_ARCS_DIR)
	grep -v "^set_driving_cell" constraints/gtu_func.sdc > $(MODEL_ARCS_DIR)/gtu_func_model.sdc
	status=0; ( $(call model_arcs_run,SS) ) & slow=$$!; ( $(call model_arcs_run,FF) ) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	$(call model_arcs_compare,$(HANDOFF_DIR)/gtu_func_SS.lib,$(HANDOFF_DIR)/gtu_func_FF.lib,$(MODEL_ARCS_DIR)/model_arcs.tsv) \
	  > $(MODEL_ARCS_DIR)/model_arcs.txt || status=1; \
	cat $(MODEL_ARCS_DIR)/model_arcs.txt; \
	$(own_record) $(OWN_PENDING) model_arcs $$status $(MODEL_ARCS_DIR)/timing_SS.log $(MODEL_ARCS_DIR)/model_arcs.txt; \
	exit $$status

# The same comparison with the SS model in place of the FF one must fail, and
# on the hold arcs too, which agree within the tolerance on the real models.
model-arcs-bad:
	[ -s $(MODEL_ARCS_DIR)/timing_SS.tsv ] && [ -s $(MODEL_ARCS_DIR)/timing_FF.tsv ] || \
	  { echo "no OpenSTA figures in $(MODEL_ARCS_DIR): run make model-arcs first"; exit 1; }
	if $(call model_arcs_compare,$(HANDOFF_DIR)/gtu_func_SS.lib,$(HANDOFF_DIR)/gtu_func_SS.lib,$(MODEL_ARCS_DIR)/model_arcs_bad.tsv) > $(MODEL_ARCS_DIR)/model_arcs_bad.txt; then \
	  echo "model arc comparison passed the SS model as FF"; exit 1; fi
	grep "^FF  *hold .* over$$" $(MODEL_ARCS_DIR)/model_arcs_bad.txt

# Power by group, kind and Vt at SS and TT, on a sign-off run's workload and
# parasitics (POWER_SIGNOFF, that run's --out folder), against that run's
# figures at SS. A measurement for the run records.
.PHONY: power-breakdown power-breakdown-bad
POWER_DEF ?= $(FINAL_DEF)
POWER_SIGNOFF ?= build/signoff/gtu
POWER_DIR ?= build/power
power_run = CORNER=$(1) DEF=$(2) ACTIVITY=$(3) SPEF=$(POWER_SIGNOFF)/parasitics/$(1).spef \
	SIGNOFF_JSON=$(POWER_SIGNOFF)/report.json REPORT=$(POWER_DIR)/$(4)_$(1).txt \
	INSTANCES=$(POWER_DIR)/$(4)_$(1)_instances.tsv \
	timeout 3600 openroad -exit -no_init -threads 1 scripts/power_breakdown.tcl > $(POWER_DIR)/$(4)_$(1).log 2>&1
power-breakdown: $(POWER_DEF)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	status=0; pids=""; for corner in SS TT; do \
	  ( $(call power_run,$${corner},$(POWER_DEF),$(POWER_SIGNOFF)/activity/activity.tcl,power) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^PASS\|^MISS" $(POWER_DIR)/power_SS.txt $(POWER_DIR)/power_TT.txt; \
	python3 scripts/power_breakdown.py --ss $(POWER_DIR)/power_SS.tsv --tt $(POWER_DIR)/power_TT.tsv \
	  --signoff $(POWER_SIGNOFF)/report.json --ss-instances $(POWER_DIR)/power_SS_instances.tsv \
	  --tt-instances $(POWER_DIR)/power_TT_instances.tsv > $(POWER_DIR)/power_breakdown.rst || status=1; \
	cat $(POWER_DIR)/power_breakdown.rst; exit $$status

# The same run at SS on the workload cut to half its lines, and on the layout
# without its first hold buffer, must fail on each.
POWER_BAD = $(POWER_DIR)/bad
power-breakdown-bad: $(POWER_DEF)
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	activity=$(POWER_SIGNOFF)/activity/activity.tcl; \
	  head -n $$(( $$(wc -l < $$activity) / 2 )) $$activity > $(POWER_BAD)/activity_cut.tcl
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && cut == "" && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { cut = $$2; next } \
	  cut != "" { gsub("\\( " cut " [A-Z]+ \\)", "") } { print }' $(POWER_DEF) > $(POWER_BAD)/layout_cut.def
	( $(call power_run,SS,$(POWER_DEF),$(POWER_BAD)/activity_cut.tcl,bad/activity) ) & first=$$!; \
	( $(call power_run,SS,$(POWER_BAD)/layout_cut.def,$(POWER_SIGNOFF)/activity/activity.tcl,bad/layout) ) & second=$$!; \
	if wait $$first; then echo "power breakdown passed a workload cut short"; exit 1; fi; \
	if wait $$second; then echo "power breakdown passed a layout without a cell"; exit 1; fi; \
	grep "^MISS power_activity " $(POWER_BAD)/activity_SS.txt && \
	grep "^MISS power_activity_names " $(POWER_BAD)/layout_SS.txt

# The abstract's pins against release 1.1's committed abstract: they must be
# equal, since the chip keeps its pins. A copy with one pin moved must fail.
ABSTRACT_REFERENCE ?= d87104c
abstract_reference = $(HANDOFF_DIR)/flow/gtu_reference.lef
$(abstract_reference):
	mkdir -p $(HANDOFF_DIR)/flow
	git show $(ABSTRACT_REFERENCE):views/gtu.lef > $@
abstract-pins: $(HANDOFF_DIR)/gtu.lef $(abstract_reference)
	python3 scripts/abstract_pins.py $(abstract_reference) $(HANDOFF_DIR)/gtu.lef
abstract-pins-bad: $(HANDOFF_DIR)/gtu.lef $(abstract_reference)
	awk '!moved && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.096); $$5 = sprintf("%.3f", $$5 + 0.096); moved = 1 } \
	  { print }' $(HANDOFF_DIR)/gtu.lef > $(HANDOFF_DIR)/flow/gtu_moved.lef
	if python3 scripts/abstract_pins.py $(abstract_reference) $(HANDOFF_DIR)/flow/gtu_moved.lef; then \
	  echo "pin comparison passed a moved pin"; exit 1; fi

# Committed copies of the small views, which sign-off compares with each
# build. After a change to the layout or the constraints, run this target and
# commit views/ with the change.
VIEWS_DIR = views
COMMITTED_VIEWS = gtu.lef $(HANDOFF_MODELS)
views: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/gtu.lef $(VIEWS_DIR)/gtu_*.lib
	cp $^ $(VIEWS_DIR)/

# Size and SHA-256 of every hand-off view, for the release record
handoff-record: handoff
	cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	  printf "%-26s %11s  %s\n" $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d " " -f 1); \
	done | tee release_record.txt

clean:
	rm -rf $(FLOW_DIR) $(ECO_DIR) $(SYNTH_DIR) $(equivalence_dir) build/ci
