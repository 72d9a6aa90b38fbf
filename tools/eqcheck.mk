# Equivalence of the synthesized and the placed netlists with the RTL, by eqcheck

EQCHECK_DIR ?= build/eqcheck
EQCHECK_WALL ?= 3600
EQCHECK_LIBS = $(call asap7_libs,LVT) $(call asap7_libs,SLVT) $(call asap7_libs,RVT) $(MACRO_LIB)

# last netlist of the layout flow, after scan stitching and global placement
LAYOUT_NETLIST ?= build/flow/gtu_placed.v

empty :=
comma := ,
eqcheck_libs = $(subst $(empty) $(empty),"$(comma) ",$(strip $(EQCHECK_LIBS)))

# eqcheck refuses paths through links and inputs in its working folder, so each check runs in
# the real folder, with its inputs one level below.
eqcheck_job = sed -e 's|@CHECK@|$(1)|g' -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@LIBS@|$(eqcheck_libs)|' \
	tools/eqcheck_job.yaml > $(EQCHECK_DIR)/$(1).yaml
eqcheck_ref = gatesyn ref --top gtu $(addprefix --lib ,$(EQCHECK_LIBS)) $(2) -o $(EQCHECK_DIR)/$(1)/ref.v \
	--findings $(EQCHECK_DIR)/$(1)/findings.txt $(3) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1
eqcheck_run = cd $$(realpath $(EQCHECK_DIR)) && status=0 && eqcheck --config $(1).yaml > $(1)/result.txt 2>&1 || status=$$?; \
	tail -3 $(1)/result.txt; echo "equivalence $(1): exit $$status"; exit $$status

.PHONY: eqcheck eqcheck-synth eqcheck-layout

eqcheck: eqcheck-synth

eqcheck-synth: $(SYNTH_DIR)/gtu.v tools/eqcheck_job.yaml
	rm -rf $(EQCHECK_DIR)/synth && mkdir -p $(EQCHECK_DIR)/synth
	$(call eqcheck_ref,synth,,$(SYNTH_FILES))
	cp $(SYNTH_DIR)/gtu.v $(EQCHECK_DIR)/synth/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/stages
	$(call eqcheck_job,synth)
	$(call eqcheck_run,synth)

# Scan is compared in functional mode: scan_en held at 0, and scan_out taken off both designs.
eqcheck-layout: $(LAYOUT_NETLIST) $(SYNTH_DIR)/gtu.v tools/eqcheck_job.yaml
	rm -rf $(EQCHECK_DIR)/layout && mkdir -p $(EQCHECK_DIR)/layout
	$(call eqcheck_ref,layout,--remove-port scan_out,$(SYNTH_FILES))
	python3 scripts/drop_output_port.py $(LAYOUT_NETLIST) gtu scan_out > $(EQCHECK_DIR)/layout/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/layout/stages
	$(call eqcheck_job,layout)
	echo "constants: {scan_en: 0}" >> $(EQCHECK_DIR)/layout.yaml
	$(call eqcheck_run,layout)
