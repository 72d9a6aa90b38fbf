# Hand-off views: laypnr reads its own routed database for the abstract and timing models, and
# OpenROAD extracts the parasitics from the DEF

HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_CORNERS ?= SS FF TT
HANDOFF_LOGS = $(HANDOFF_DIR)/flow/logs/asap7/gtu/base

# A script in one session, under the flow's settings, so that each corner's
# libraries and the extraction rules are those of the layout. $(1) is the
# script, $(2) the log's name, $(3) the session's own variables.
handoff_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(HANDOFF_DIR)/flow) \
	OPENROAD_EXE=$(HANDOFF_EXE) NUM_CORES=$(NUM_CORES) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	HANDOFF_DEF=$(abspath $(FINAL_DEF)) HANDOFF_TIMER='$(HANDOFF_TIMER)' \
	$(3) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null
HANDOFF_EXE = $(LAYOUT_EXE)

# laypnr's timer takes the inputs of a gate that carry one signal as switching
# together, where OpenSTA, which sign-off runs, times each arc alone. On the
# release layout that added 119 ps to the worst SS path (a sorter chain of
# OA222 gates, +19.3 ps against sign-off's +148.1 ps), and the models' arcs
# carried it too. The timing session runs these commands after its libraries.
HANDOFF_TIMER = set_joint_inputs 0

# laypnr's extraction gave 8% more capacitance than OpenROAD's from the same
# rules, 7 ps of the worst SS slack. OpenROAD can't read laypnr's database, so
# the parasitics session runs in OpenROAD on the DEF. With the platform's via
# resistances its SPEF equals sign-off's own.
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gtu_$(corner).spef)
$(HANDOFF_SPEFS): HANDOFF_EXE = $(shell command -v openroad)
$(HANDOFF_SPEFS): $(FINAL_DEF)

# The views in $(1) as the chip reads them, in OpenROAD
handoff_check_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1))/flow \
	OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(NUM_CORES) HANDOFF_VIEWS=$(abspath $(1)) \
	HANDOFF_MODELS="$(HANDOFF_MODELS)" \
	run RUN_SCRIPT=$(abspath scripts/handoff_check.tcl) RUN_LOG_NAME_STEM=check > /dev/null

# laypnr's write_timing_model (0.25.0) leaves set_timing_derate out of its
# delay arcs, clock to output, combinational and clock tree paths, while its
# setup and hold arcs carry it, and it has no option to change that. OpenSTA's
# write_timing_model, tried on the same DEF and parasitics, read the outputs
# up to 143 ps late at FF, so the models stay laypnr's and the Makefile's
# handoff_model applies the derates after it (scripts/model_derate.py).
