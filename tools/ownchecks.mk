# The project's own sign-off scripts, run after signoff by make signoff
# Each check writes its report under build/ownchecks and records its misses in signoff/pending.

OWN_DIR ?= build/ownchecks
OWN_PENDING ?= signoff/pending
OWN_THREADS ?= 4
OWN_SEED ?= 1
OWN_RESULTS = $(FLOW_DIR)/results/asap7/gtu/base

# Inputs: the final layout once it exists, else the placed one
OWN_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/gtu_final.def $(OWN_RESULTS)/6_final.def) $(FLOW_DIR)/gtu_placed.def)
OWN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/gtu_final.v $(OWN_RESULTS)/6_final.v) $(FLOW_DIR)/gtu_placed.v)
OWN_FLOORPLAN_DEF ?= $(OWN_RESULTS)/2_floorplan.def
OWN_CHAINS ?= $(OWN_RESULTS)/scan_chains.txt
OWN_ABSTRACT ?= $(HANDOFF_DIR)/gtu.lef
OWN_SPEF_SS ?= $(wildcard build/signoff/gtu/parasitics/SS.spef)
OWN_SPEF_FF ?= $(wildcard build/signoff/gtu/parasitics/FF.spef)
OWN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

own_record = python3 scripts/own_pending.py
own_openroad = timeout 3600 openroad -exit -no_init -threads 1
own_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
own_cells = $(wildcard $(own_models)/asap7sc7p5t_*_RVT_*.v) $(OWN_DIR)/cell_wrappers.v macros/fakeregfile_128x64.sv
own_poppy = timeout 1800 poppy sim --threads $(OWN_THREADS) -nospecify --seed $(OWN_SEED)

.PHONY: own-checks own-reset-x own-scan-shift own-clock own-slvt own-hold-buffers own-m7 own-outline \
	own-checks-selftest

# Every check runs, and the target fails after the last one if any missed.
own-checks:
	status=0; for check in own-reset-x own-scan-shift own-clock own-slvt own-hold-buffers own-m7 own-outline; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

$(OWN_DIR)/cell_wrappers.v: scripts/cell_models.py
	mkdir -p $(OWN_DIR)
	python3 scripts/cell_models.py $(own_models) $@

# Four-state reset: the RTL, the synthesized netlist and the layout's netlist
own_reset_run = $(own_poppy) $(own_cells) $(2) tb/reset_x_tb.sv --top reset_x_tb +seed=$(OWN_SEED) +key=$(1) \
	> $(OWN_DIR)/reset_x/$(1).log 2>&1
own-reset-x: $(OWN_DIR)/cell_wrappers.v
	mkdir -p $(OWN_DIR)/reset_x
	status=0; \
	$(call own_reset_run,reset_unknown_rtl,$(OWN_RTL)) || status=$$?; \
	$(call own_reset_run,reset_unknown_synth,$(SYNTH_DIR)/gtu.v) || status=$$?; \
	$(call own_reset_run,reset_unknown_layout,$(OWN_NETLIST)) || status=$$?; \
	$(own_record) $(OWN_PENDING) reset_unknown_outputs $$status $(OWN_DIR)/reset_x \
	  $(addprefix $(OWN_DIR)/reset_x/reset_unknown_,rtl.log synth.log layout.log)

# Scan shift through every chain of the stitched netlist
own_scan_run = python3 scripts/scan_chain_expect.py $(2) $(1) $(3)/chains.txt > $(3)/shift.log 2>&1 && \
	$(own_poppy) $(own_cells) $(1) tb/scan_shift_tb.sv --top scan_shift_tb \
	-G CHAINS=$$(wc -l < $(3)/chains.txt) +chains=$(3)/chains.txt >> $(3)/shift.log 2>&1
own-scan-shift: $(OWN_DIR)/cell_wrappers.v
	mkdir -p $(OWN_DIR)/scan
	status=0; $(call own_scan_run,$(OWN_NETLIST),$(OWN_CHAINS),$(OWN_DIR)/scan) || status=$$?; \
	$(own_record) $(OWN_PENDING) scan_shift $$status $(OWN_DIR)/scan/shift.log $(OWN_DIR)/scan/shift.log

# Clock report, one session a corner and mode, two at a time
own_clock_run = DEF=$(2) MODE=$(3) CORNER=$(4) SDC=constraints/gtu_$(3).sdc SPEF=$(OWN_SPEF_$(4)) \
	REPORT=$(1)/$(3)_$(4).txt $(own_openroad) scripts/clock_report.tcl > $(1)/$(3)_$(4).log 2>&1
own_clock_all = status=0; \
	( $(call own_clock_run,$(1),$(2),func,SS) ) & first=$$!; ( $(call own_clock_run,$(1),$(2),shift,SS) ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	( $(call own_clock_run,$(1),$(2),func,FF) ) & first=$$!; ( $(call own_clock_run,$(1),$(2),shift,FF) ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	$(own_record) $(3) clock_report $$status $(1) $(foreach run,func_SS shift_SS func_FF shift_FF,$(1)/$(run).txt)
own-clock:
	mkdir -p $(OWN_DIR)/clock
	$(call own_clock_all,$(OWN_DIR)/clock,$(OWN_DEF),$(OWN_PENDING))

# Layout figures
own_layout_run = mkdir -p $(dir $(2)) && status=0; \
	REPORT=$(2) $(3) $(own_openroad) scripts/$(1).tcl > $(2:.txt=.log) 2>&1 || status=$$?; \
	$(own_record) $(4) $(1) $$status $(2:.txt=.log) $(2)
own-slvt:
	$(call own_layout_run,vt_share,$(OWN_DIR)/layout/vt_share.txt,DEF=$(OWN_DEF),$(OWN_PENDING))
own-hold-buffers:
	$(call own_layout_run,hold_buffers,$(OWN_DIR)/layout/hold_buffers.txt,DEF=$(OWN_DEF),$(OWN_PENDING))
own-m7:
	$(call own_layout_run,m7_use,$(OWN_DIR)/layout/m7_use.txt,DEF=$(OWN_DEF) FLOORPLAN_DEF=$(OWN_FLOORPLAN_DEF) ABSTRACT_LEF=$(OWN_ABSTRACT),$(OWN_PENDING))
own-outline:
	$(call own_layout_run,outline,$(OWN_DIR)/layout/outline.txt,DEF=$(OWN_DEF) FLOORPLAN_DEF=$(OWN_FLOORPLAN_DEF),$(OWN_PENDING))

# Self-test: each check must miss on a bad input. Misses go to a pending list of the
# self-test's own, and the target fails if a check passes its bad input.
OWN_BAD = $(OWN_DIR)/selftest
own_expect_miss = if grep -q "^MISS $(1) " $(2); then echo "selftest $(1): missed as it must"; \
	else echo "selftest $(1): the bad input passed"; exit 1; fi

own-checks-selftest: $(OWN_DIR)/cell_wrappers.v
	rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)/reset_x $(OWN_BAD)/scan $(OWN_BAD)/clock $(OWN_BAD)/layout
	python3 scripts/own_bad_inputs.py cut-register $(SYNTH_DIR)/gtu.v $(OWN_BAD)/reset_x/gtu_bad.v trig_valid
	$(own_poppy) $(own_cells) $(OWN_BAD)/reset_x/gtu_bad.v tb/reset_x_tb.sv --top reset_x_tb +key=reset_unknown_synth \
	  > $(OWN_BAD)/reset_x/bad.log 2>&1 || true
	$(call own_expect_miss,reset_unknown_synth,$(OWN_BAD)/reset_x/bad.log)
	python3 scripts/own_bad_inputs.py scan-link $(OWN_NETLIST) $(OWN_BAD)/scan/gtu_bad.v $(OWN_CHAINS)
	$(call own_scan_run,$(OWN_BAD)/scan/gtu_bad.v,$(OWN_CHAINS),$(OWN_BAD)/scan) || true
	$(call own_expect_miss,scan_shift,$(OWN_BAD)/scan/shift.log)
	python3 scripts/own_bad_inputs.py slvt $(OWN_DEF) $(OWN_BAD)/layout/slvt.def
	-$(call own_layout_run,vt_share,$(OWN_BAD)/layout/vt_share.txt,DEF=$(OWN_BAD)/layout/slvt.def,$(OWN_BAD)/pending)
	$(call own_expect_miss,slvt_share,$(OWN_BAD)/layout/vt_share.txt)
	python3 scripts/own_bad_inputs.py hold $(OWN_DEF) $(OWN_BAD)/layout/hold.def
	-$(call own_layout_run,hold_buffers,$(OWN_BAD)/layout/hold_buffers.txt,DEF=$(OWN_BAD)/layout/hold.def,$(OWN_BAD)/pending)
	$(call own_expect_miss,hold_buffer_area,$(OWN_BAD)/layout/hold_buffers.txt)
	python3 scripts/own_bad_inputs.py m7-wire $(OWN_DEF) $(OWN_BAD)/layout/m7.def
	python3 scripts/own_bad_inputs.py m7-abstract $(OWN_DEF) $(OWN_BAD)/layout/abstract.lef
	-$(call own_layout_run,m7_use,$(OWN_BAD)/layout/m7_use.txt,DEF=$(OWN_BAD)/layout/m7.def FLOORPLAN_DEF=$(OWN_BAD)/layout/m7.def ABSTRACT_LEF=$(OWN_BAD)/layout/abstract.lef,$(OWN_BAD)/pending)
	$(call own_expect_miss,m7_reserved_share,$(OWN_BAD)/layout/m7_use.txt)
	$(call own_expect_miss,m7_signal_wires,$(OWN_BAD)/layout/m7_use.txt)
	$(call own_expect_miss,m7_abstract_free,$(OWN_BAD)/layout/m7_use.txt)
	python3 scripts/own_bad_inputs.py clock-skew $(OWN_DEF) $(OWN_BAD)/clock/skew.def
	-$(call own_clock_all,$(OWN_BAD)/clock,$(OWN_BAD)/clock/skew.def,$(OWN_BAD)/pending)
	$(call own_expect_miss,clock_skew_core,$(OWN_BAD)/clock/func_SS.txt)
	python3 scripts/own_bad_inputs.py outline $(OWN_DEF) $(OWN_BAD)/layout/outline.def
	-$(call own_layout_run,outline,$(OWN_BAD)/layout/outline.txt,DEF=$(OWN_BAD)/layout/outline.def FLOORPLAN_DEF=$(OWN_FLOORPLAN_DEF),$(OWN_BAD)/pending)
	$(call own_expect_miss,outline_unchanged,$(OWN_BAD)/layout/outline.txt)
	cat $(OWN_BAD)/pending
