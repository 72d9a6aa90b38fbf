# Hand-off views: laypnr reads its own routed database for the abstract, parasitics and timing models

HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_CORNERS ?= SS FF TT
HANDOFF_LOGS = $(HANDOFF_DIR)/flow/logs/asap7/gtu/base

# A script in one session, under the flow's settings, so that each corner's
# libraries and the extraction rules are those of the layout. $(1) is the
# script, $(2) the log's name, $(3) the session's own variables.
handoff_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(HANDOFF_DIR)/flow) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	$(3) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null

# The views in $(1) as the chip reads them, in OpenROAD
handoff_check_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1))/flow \
	OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(NUM_CORES) HANDOFF_VIEWS=$(abspath $(1)) \
	HANDOFF_MODELS="$(HANDOFF_MODELS)" \
	run RUN_SCRIPT=$(abspath scripts/handoff_check.tcl) RUN_LOG_NAME_STEM=check > /dev/null
