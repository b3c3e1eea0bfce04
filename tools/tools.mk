# ==================================================================
# tools.mk   Tool invocations for synthesis, layout and proofs
# ==================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(call run_synth,OUT_DIR)
run_synth = gatesyn --run-record $(1)/record.json tools/synth.tcl $(1) > $(1)/synth.log 2>&1

# $(call run_synth_units,OUT_DIR): modules kept apart, for counts only
run_synth_units = gatesyn tools/synth.tcl $(1) units > $(1)/units.log 2>&1

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# $(call run_stage,STAGE,LOG)
run_stage = laypnr -exit flow/$(1).tcl > $(2) 2>&1

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# $(call run_reference,OUT_DIR): RTL reference without the scan outputs
run_reference = gatesyn ref --top $(TOP) --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib --remove-port scan_out \
    -o $(1)/ref.v --findings $(1)/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down.
# $(call run_equiv,NAME,NETLIST,MODE): proves NETLIST against the RTL
EQUIV_DIR = $(realpath $(BUILD))/$(TOP)/$(1)

define run_equiv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_reference,$(EQUIV_DIR)/in)
	$(PYTHON) tools/strip_port.py $(2) scan_out $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/$(TOP)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIB_DIR@|$(PLATFORM_DIR)/lib/NLDM|g' -e 's|@MODE@|$(3)|' $(if $(filter settled,$(3)),-e '/^reset/d') \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > proof.log 2>&1
endef

.PHONY: equiv equiv-place

# The stitched netlist is the last one before register copies: its
# registers pair one to one with the RTL's.
equiv: $(BUILD)/$(TOP)/stitch/stitch.odb
	$(call run_equiv,equiv,$(BUILD)/$(TOP)/stitch/stitch.v,reset)

# The placed netlist holds copies of registers (<register>_copyN). Mode
# settled is the checker's mode for copied registers, and it takes no
# reset. The checker pairs none of these copies, and the proof ends with
# exit code 2 (no answer), so this target fails.
equiv-place: $(BUILD)/$(TOP)/place/place.odb
	$(call run_equiv,equiv_place,$(BUILD)/$(TOP)/place/place.v,settled)
