# Synthesis with gatesyn at the ASAP7 slow corner

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/gtu_func.sdc
SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The first Vt named gives the flops and clock buffers; SLVT joins only where LVT misses.
SYNTH_VT ?= LVT
asap7_libs = $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
MACRO_LIB := $(ASAP7_NLDM)/fakeregfile_128x64.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call asap7_libs,$(vt))) $(MACRO_LIB)
SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeregfile_128x64.lef

.PHONY: synth synth-report

synth: $(SYNTH_DIR)/gtu.v

# $(1) is the output folder, $(2) the RTL files
define synth_run
mkdir -p $(1)
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" gatesyn tools/synth.tcl $(1) $(SYNTH_SDC) $(2) \
	> $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
python3 scripts/unit_counts.py $(1)/gtu.v $(ASAP7_LEF) u_control > $(1)/units.txt
python3 scripts/worst_by_unit.py $(1)/endpoints.txt > $(1)/worst_by_unit.txt
grep -h "FLOW-040\|FLOW-042" $(1)/synth.log || true
endef

$(SYNTH_DIR)/gtu.v: $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk design.json
	$(call synth_run,$(SYNTH_DIR),$(SYNTH_FILES))

synth-report: $(SYNTH_DIR)/gtu.v
	cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/results.txt
	head -40 $(SYNTH_DIR)/worst_by_unit.txt
