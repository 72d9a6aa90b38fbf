# Floorplan and placement: the OpenROAD flow scripts, run by laypnr on the gatesyn netlist

LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_DIR ?= build/flow
NUM_CORES ?= 4
LAYOUT_NETLIST_IN ?= $(SYNTH_DIR)/gtu.v
LAYOUT_SDC ?= constraints/gtu_func.sdc
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/gtu/base
LAYOUT_LOGS = $(FLOW_DIR)/logs/asap7/gtu/base
LAYOUT_REPORTS = $(FLOW_DIR)/reports/asap7/gtu/base
# Scripts of the later stages start the flow again from the clock tree only
LATE_SCRIPTS = $(wildcard flow/cts*.tcl flow/clock*.tcl flow/route*.tcl flow/final*.tcl)
LAYOUT_SCRIPTS = flow/config.mk $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. The RVT XOR2 and XNOR2 cells are barred in every stage, because the
# fast RVT library has no A-to-Y arc for them, and hold through them would go
# untimed at FF.
RVT_DONT_USE_CELLS = XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R
EARLY_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(RVT_DONT_USE_CELLS)

# Marking the netlist and SDC as old keeps the flow from synthesizing again;
# the copy step clears every later stage instead.
layout_flow_base = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST_IN)) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc
layout_flow = $(layout_flow_base) DONT_USE_CELLS='$(EARLY_DONT_USE_CELLS)'

# Names the inputs, so that switching to another netlist starts afresh
$(FLOW_DIR)/inputs.txt: FORCE
	mkdir -p $(FLOW_DIR)
	echo "$(abspath $(LAYOUT_NETLIST_IN)) $(abspath $(LAYOUT_SDC))" | cmp -s - $@ || \
	  echo "$(abspath $(LAYOUT_NETLIST_IN)) $(abspath $(LAYOUT_SDC))" > $@

.PHONY: FORCE
FORCE:

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST_IN) $(LAYOUT_SDC) $(FLOW_DIR)/inputs.txt
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/*.stamp
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(LAYOUT_NETLIST_IN) $@

$(FLOW_DIR)/floorplan.stamp: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_SCRIPTS)
	rm -f $(LAYOUT_RESULTS)/[2-6]_* $(FLOW_DIR)/place.stamp
	$(layout_flow) floorplan
	touch $@

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.stamp
	rm -f $(LAYOUT_RESULTS)/[3-6]_*
	$(layout_flow) place
	touch $@

$(LAYOUT_RESULTS)/3_place.def $(LAYOUT_RESULTS)/3_place.v: $(FLOW_DIR)/place.stamp

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's pattern *xp* bars with the weak gates; this list keeps the rest
# barred.
LATE_DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* $(RVT_DONT_USE_CELLS)
layout_flow_late = $(layout_flow_base) DONT_USE_CELLS='$(LATE_DONT_USE_CELLS)'

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.stamp $(filter flow/cts% flow/clock%,$(LATE_SCRIPTS)) constraints/gtu_flow.sdc
	rm -f $(LAYOUT_RESULTS)/[4-6]_* $(FLOW_DIR)/grt.stamp $(FLOW_DIR)/route.stamp $(FLOW_DIR)/final.stamp
	$(layout_flow_late) cts
	touch $@

$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts.stamp $(filter flow/route_prepare% flow/route_global%,$(LATE_SCRIPTS))
	rm -f $(LAYOUT_RESULTS)/[5-6]_* $(FLOW_DIR)/route.stamp $(FLOW_DIR)/final.stamp
	$(layout_flow_late) grt
	touch $@

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.stamp $(filter flow/route_repair%,$(LATE_SCRIPTS)) tools/route_repair.tcl
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route* $(LAYOUT_RESULTS)/6_* \
	  $(FLOW_DIR)/final.stamp
	$(layout_flow_late) route
	touch $@

# The stock final stage, then the GDS; SRAMs without a layout stay empty cells
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/route.stamp $(filter flow/final%,$(LATE_SCRIPTS))
	rm -f $(LAYOUT_RESULTS)/6_*
	$(layout_flow_late) finish
	$(layout_flow_late) gds
	touch $@

$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.v: $(FLOW_DIR)/final.stamp

# Metal-only ECO on the routed layout, then the stock final report and GDS on
# the patched database, in a work folder of its own; ECO_PATCH names the patch
ECO_DIR ?= build/eco
ECO_PATCH ?=
ECO_RESULTS = $(ECO_DIR)/results/asap7/gtu/base
ECO_LOGS = $(ECO_DIR)/logs/asap7/gtu/base
eco_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_DIR)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(LATE_DONT_USE_CELLS)'

$(ECO_DIR)/eco.stamp: $(FLOW_DIR)/final.stamp flow/eco.tcl $(ECO_PATCH) $(filter flow/final%,$(LATE_SCRIPTS))
	[ -n "$(ECO_PATCH)" ] || { echo "ECO_PATCH names no patch"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_START_ODB=$(abspath $(LAYOUT_RESULTS)/6_final.odb) ECO_PATCH=$(ECO_PATCH) ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) flow/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || \
	  (tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1)
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	cp $(ECO_RESULTS)/eco_objects.txt $(ECO_DIR)/
	$(eco_flow) do-6_report
	$(eco_flow) do-gds
	touch $@

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_DIR)/eco_objects.txt: $(ECO_DIR)/eco.stamp

# OpenROAD's Tcl from laypnr, for scripts that read the flow's databases
layout_tcl = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# Messages of the flow that CI treats as failures
layout_log_check = tools/layout_log_check.sh

# Pictures come from OpenROAD's own viewer, which reads DEF
picture_tcl = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Equivalence of the placed netlist with the RTL, by the target of tools/eqcheck.mk
layout_equivalence = eqcheck-layout EQCHECK_DIR=$(FLOW_DIR)/eqcheck
equivalence_dir = $(EQCHECK_DIR)

# A script in one session under the flow's settings, in a work folder of its
# own. $(1) is the script, $(2) the folder, $(3) the log's name, $(4) the
# session's own variables.
layout_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	$(4) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(3) > /dev/null
