# The project's own sign-off scripts, run after signoff by make signoff
# Each check writes its report under build/ownchecks and records its misses in signoff/pending.

OWN_DIR ?= build/ownchecks
OWN_PENDING ?= signoff/pending
OWN_THREADS ?= 4
OWN_SEED ?= 1
OWN_RESULTS = $(FLOW_DIR)/results/asap7/gtu/base

# Inputs: the final layout, its floorplan and its chains
OWN_DEF ?= $(FINAL_DEF)
OWN_NETLIST ?= $(FINAL_NETLIST)
OWN_FLOORPLAN_DEF ?= $(OWN_RESULTS)/2_floorplan.def
OWN_CHAINS ?= $(OWN_RESULTS)/scan_chains.txt
OWN_ABSTRACT ?= $(HANDOFF_DIR)/gtu.lef
OWN_SPEF_SS ?= build/signoff/gtu/parasitics/SS.spef
OWN_SPEF_FF ?= build/signoff/gtu/parasitics/FF.spef
OWN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

own_record = python3 scripts/own_pending.py
own_openroad = timeout 3600 openroad -exit -no_init -threads 1
own_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
own_cells = $(wildcard $(own_models)/asap7sc7p5t_*_RVT_*.v) $(OWN_DIR)/cell_wrappers.v macros/fakeregfile_128x64.sv
own_poppy = timeout 1800 poppy sim --threads $(OWN_THREADS) -nospecify --seed $(OWN_SEED)

.PHONY: own-checks own-reset-x own-scan-shift own-clock own-timing clock-report timing-paths own-slvt own-hold-buffers own-m7 own-outline \
	own-checks-selftest

# Every check runs, and the target fails after the last one if any missed.
own-checks:
	status=0; for check in own-reset-x own-scan-shift own-clock own-timing own-slvt own-hold-buffers own-m7 own-outline; do \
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

# Scan shift through every chain of the stitched netlist, after a trace of each chain's
# order through the netlist against the chain list; both run, and either fails the check.
own_scan_run = python3 scripts/scan_chain_expect.py $(2) $(1) $(3)/chains.txt > $(3)/shift.log 2>&1 && \
	( order=0; python3 scripts/scan_chain_trace.py $(2) $(1) >> $(3)/shift.log 2>&1 || order=1; \
	$(own_poppy) $(own_cells) $(1) tb/scan_shift_tb.sv --top scan_shift_tb \
	-G CHAINS=$$(wc -l < $(3)/chains.txt) +chains=$(3)/chains.txt >> $(3)/shift.log 2>&1 && exit $$order )
own-scan-shift: $(OWN_DIR)/cell_wrappers.v
	mkdir -p $(OWN_DIR)/scan
	status=0; $(call own_scan_run,$(OWN_NETLIST),$(OWN_CHAINS),$(OWN_DIR)/scan) || status=$$?; \
	$(own_record) $(OWN_PENDING) scan_shift $$status $(OWN_DIR)/scan/shift.log $(OWN_DIR)/scan/shift.log

# Clock report and named timing paths, one session a corner and mode, two at a time. The
# hand-off calls the same targets with its own layout and parasitics.
own_runs = func_SS shift_SS func_FF shift_FF
own_sta_run = DEF=$($(1)_DEF) MODE=$(2) CORNER=$(3) SDC=$($(1)_SDC_DIR)/gtu_$(2).sdc SPEF=$($(1)_SPEF_$(3)) \
	REPORT=$($(1)_DIR)/$(2)_$(3).txt $(own_openroad) scripts/$(4).tcl > $($(1)_DIR)/$(2)_$(3).log 2>&1
own_sta_all = mkdir -p $($(1)_DIR) && rm -f $(foreach run,$(own_runs),$($(1)_DIR)/$(run).txt) && status=0; \
	( $(call own_sta_run,$(1),func,SS,$(2)) ) & first=$$!; ( $(call own_sta_run,$(1),shift,SS,$(2)) ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	( $(call own_sta_run,$(1),func,FF,$(2)) ) & first=$$!; ( $(call own_sta_run,$(1),shift,FF,$(2)) ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1

# One table of every run: the rows of each report whose first fields name its mode and corner,
# which must number $(2), then the verdicts of each run.
own_table = { echo "$(3)"; echo; grep -m1 "^mode " $($(1)_DIR)/func_SS.txt || echo "no table header"; \
	for run in $(own_runs); do \
	  awk -v run=$$run '($$1 "_" $$2) == run && NF == $(4)' $($(1)_DIR)/$$run.txt > $($(1)_DIR)/rows.tmp 2> /dev/null; \
	  if [ $$(wc -l < $($(1)_DIR)/rows.tmp) -ne $(2) ]; then echo "$$run: no complete table"; status=1; fi; \
	  cat $($(1)_DIR)/rows.tmp; \
	done; echo; \
	for run in $(own_runs); do sed -n "s/^\(PASS\|MISS\) /$$run &/p" $($(1)_DIR)/$$run.txt 2> /dev/null; done; \
	} > $($(1)_DIR)/$(5); rm -f $($(1)_DIR)/rows.tmp

CLOCK_REPORT_DIR ?= $(OWN_DIR)/clock
CLOCK_REPORT_DEF ?= $(OWN_DEF)
CLOCK_REPORT_SPEF_SS ?= $(OWN_SPEF_SS)
CLOCK_REPORT_SPEF_FF ?= $(OWN_SPEF_FF)
CLOCK_REPORT_SDC_DIR ?= constraints
clock-report:
	$(call own_sta_all,CLOCK_REPORT,clock_report); \
	$(call own_table,CLOCK_REPORT,9,Clock arrivals in ps on $(CLOCK_REPORT_DEF) with $(CLOCK_REPORT_SPEF_SS) at SS and $(CLOCK_REPORT_SPEF_FF) at FF,10,clock_report.txt); \
	cat $(CLOCK_REPORT_DIR)/clock_report.txt; exit $$status

TIMING_PATHS_DIR ?= $(OWN_DIR)/timing
TIMING_PATHS_DEF ?= $(OWN_DEF)
TIMING_PATHS_SPEF_SS ?= $(OWN_SPEF_SS)
TIMING_PATHS_SPEF_FF ?= $(OWN_SPEF_FF)
TIMING_PATHS_SDC_DIR ?= constraints
timing-paths:
	$(call own_sta_all,TIMING_PATHS,timing_paths); \
	$(call own_table,TIMING_PATHS,2,Worst slack in ps on $(TIMING_PATHS_DEF) with $(TIMING_PATHS_SPEF_SS) at SS and $(TIMING_PATHS_SPEF_FF) at FF,5,timing_paths.txt); \
	cat $(TIMING_PATHS_DIR)/timing_paths.txt; exit $$status

own-clock:
	status=0; $(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(OWN_DIR)/clock || status=$$?; \
	$(own_record) $(OWN_PENDING) clock_report $$status $(OWN_DIR)/clock/clock_report.txt \
	  $(foreach run,$(own_runs),$(OWN_DIR)/clock/$(run).txt)

# The named paths at each grade's core_clk period: the 1.0 GHz part's keys as
# they are, the 1.1 GHz grade's with _1100 appended
own_timing_grade = status=0; \
	CORE_CLK_PERIOD=$(1) FABRIC_CLK_PERIOD=$(3) OWN_KEY_SUFFIX=$(2) $(MAKE) --no-print-directory timing-paths TIMING_PATHS_DIR=$(OWN_DIR)/timing$(2) \
	  || status=$$?; \
	$(own_record) $(OWN_PENDING) timing_paths$(2) $$status $(OWN_DIR)/timing$(2)/timing_paths.txt \
	  $(foreach run,$(own_runs),$(OWN_DIR)/timing$(2)/$(run).txt)
own-timing:
	status=0; ( $(call own_timing_grade,1000,,2000) ) || status=1; \
	( $(call own_timing_grade,909,_1100,1818) ) || status=1; \
	exit $$status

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
OWN_BAD_GROUP_DIR = $(OWN_BAD)/clock_group
OWN_BAD_GROUP_DEF = $(OWN_DEF)
OWN_BAD_GROUP_SDC_DIR = $(OWN_BAD_GROUP_DIR)
OWN_BAD_GROUP_SPEF_SS = $(OWN_SPEF_SS)
OWN_BAD_LOOP_DIR = $(OWN_BAD)/state_loop
OWN_BAD_LOOP_DEF = $(OWN_DEF)
OWN_BAD_LOOP_SDC_DIR = $(OWN_BAD_LOOP_DIR)
OWN_BAD_LOOP_SPEF_SS = $(OWN_SPEF_SS)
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
	python3 scripts/own_bad_inputs.py scan-swap $(OWN_CHAINS) $(OWN_BAD)/scan/chains_swapped.txt
	python3 scripts/scan_chain_trace.py $(OWN_BAD)/scan/chains_swapped.txt $(OWN_NETLIST) \
	  > $(OWN_BAD)/scan/order.log 2>&1 || true
	$(call own_expect_miss,scan_order,$(OWN_BAD)/scan/order.log)
	python3 scripts/own_bad_inputs.py slvt $(OWN_DEF) $(OWN_BAD)/layout/slvt.def
	-$(call own_layout_run,vt_share,$(OWN_BAD)/layout/vt_share.txt,DEF=$(OWN_BAD)/layout/slvt.def,$(OWN_BAD)/pending)
	$(call own_expect_miss,slvt_share,$(OWN_BAD)/layout/vt_share.txt)
	python3 scripts/own_bad_inputs.py hold $(OWN_DEF) $(OWN_BAD)/layout/hold.def
	-$(call own_layout_run,hold_buffers,$(OWN_BAD)/layout/hold_buffers.txt,DEF=$(OWN_BAD)/layout/hold.def,$(OWN_BAD)/pending)
	$(call own_expect_miss,hold_buffer_area,$(OWN_BAD)/layout/hold_buffers.txt)
	$(call own_expect_miss,hold_buffer_count,$(OWN_BAD)/layout/hold_buffers.txt)
	python3 scripts/own_bad_inputs.py m7-wire $(OWN_DEF) $(OWN_BAD)/layout/m7.def $(OWN_FLOORPLAN_DEF)
	python3 scripts/own_bad_inputs.py m7-abstract $(OWN_FLOORPLAN_DEF) $(OWN_BAD)/layout/abstract.lef
	-$(call own_layout_run,m7_use,$(OWN_BAD)/layout/m7_use.txt,DEF=$(OWN_BAD)/layout/m7.def FLOORPLAN_DEF=$(OWN_BAD)/layout/m7.def ABSTRACT_LEF=$(OWN_BAD)/layout/abstract.lef,$(OWN_BAD)/pending)
	$(call own_expect_miss,m7_reserved_share,$(OWN_BAD)/layout/m7_use.txt)
	$(call own_expect_miss,m7_signal_wires,$(OWN_BAD)/layout/m7_use.txt)
	$(call own_expect_miss,m7_abstract_free,$(OWN_BAD)/layout/m7_use.txt)
	python3 scripts/own_bad_inputs.py clock-skew $(OWN_DEF) $(OWN_BAD)/clock/skew.def
	-$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(OWN_BAD)/clock \
	  CLOCK_REPORT_DEF=$(OWN_BAD)/clock/skew.def > $(OWN_BAD)/clock/make.log 2>&1
	$(call own_expect_miss,clock_skew_core,$(OWN_BAD)/clock/func_SS.txt)
	mkdir -p $(OWN_BAD_GROUP_DIR) $(OWN_BAD_LOOP_DIR)
	python3 scripts/own_bad_inputs.py no-port-delays constraints/gtu_func.sdc $(OWN_BAD_GROUP_DIR)/gtu_func.sdc
	python3 scripts/own_bad_inputs.py state-multicycle constraints/gtu_func.sdc $(OWN_BAD_LOOP_DIR)/gtu_func.sdc
	-( $(call own_sta_run,OWN_BAD_GROUP,func,SS,clock_report) ) & group=$$!; \
	( $(call own_sta_run,OWN_BAD_LOOP,func,SS,timing_paths) ) & loop=$$!; \
	wait $$group; wait $$loop
	$(call own_expect_miss,clock_groups,$(OWN_BAD_GROUP_DIR)/func_SS.txt)
	$(call own_expect_miss,state_loop_single_cycle,$(OWN_BAD_LOOP_DIR)/func_SS.txt)
	python3 scripts/own_bad_inputs.py outline $(OWN_DEF) $(OWN_BAD)/layout/outline.def
	-$(call own_layout_run,outline,$(OWN_BAD)/layout/outline.txt,DEF=$(OWN_BAD)/layout/outline.def FLOORPLAN_DEF=$(OWN_FLOORPLAN_DEF),$(OWN_BAD)/pending)
	$(call own_expect_miss,outline_unchanged,$(OWN_BAD)/layout/outline.txt)
	cat $(OWN_BAD)/pending
