# Floorplan and placement: the OpenROAD flow scripts, run by laypnr on the gatesyn netlist

LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_DIR ?= build/flow
NUM_CORES ?= 4
LAYOUT_NETLIST_IN ?= $(SYNTH_DIR)/gtu.v
LAYOUT_SDC ?= constraints/gtu_func.sdc
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/gtu/base
LAYOUT_LOGS = $(FLOW_DIR)/logs/asap7/gtu/base
LAYOUT_REPORTS = $(FLOW_DIR)/reports/asap7/gtu/base
LAYOUT_SCRIPTS = flow/config.mk $(wildcard flow/*.tcl)

# Marking the netlist and SDC as old keeps the flow from synthesizing again;
# the copy step clears every later stage instead.
layout_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST_IN)) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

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

# OpenROAD's Tcl from laypnr, for scripts that read the flow's databases
layout_tcl = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# Messages of the flow that CI treats as failures
layout_log_check = tools/layout_log_check.sh

# Pictures come from OpenROAD's own viewer, which reads DEF
picture_tcl = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Equivalence of the placed netlist with the RTL, by the target of tools/eqcheck.mk
layout_equivalence = eqcheck-layout EQCHECK_DIR=$(FLOW_DIR)/eqcheck
equivalence_dir = $(EQCHECK_DIR)
