# ==================================================================
# flow.mk   Synthesis and layout stages through placement
# ==================================================================

FLOW_BUILD := $(BUILD)/$(TOP)
export FLOW_BUILD

# Outline frozen with the RTL: 54% of the frozen netlist's cell and SRAM
# area at 1.4:1. The floorplan stage still prints the derivation.
CORE_SIZE ?= 211.194 150.930
export CORE_SIZE

STAGES      := floorplan pins grid taps scan global stitch place
FLOW_COMMON := flow/setup.tcl constraints/func.sdc

synth_inputs     := $(RTL_FILES) tools/synth.tcl constraints/func.sdc
floorplan_inputs := $(FLOW_BUILD)/synth/synth.v flow/flow.mk
pins_inputs      := $(FLOW_BUILD)/floorplan/floorplan.odb
grid_inputs      := $(FLOW_BUILD)/pins/pins.odb
taps_inputs      := $(FLOW_BUILD)/grid/grid.odb
scan_inputs      := $(FLOW_BUILD)/taps/taps.odb
global_inputs    := $(FLOW_BUILD)/scan/scan.odb
stitch_inputs    := $(FLOW_BUILD)/global/global.odb
place_inputs     := $(FLOW_BUILD)/stitch/stitch.odb

.PHONY: synth units $(STAGES) FORCE

# A stage runs again only when the content of its inputs changes: the
# stamp holds their hash and is rewritten only when that differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(FLOW_BUILD)/synth/inputs.sha: $(synth_inputs) FORCE
	$(content_stamp)

$(FLOW_BUILD)/synth/synth.v: $(FLOW_BUILD)/synth/inputs.sha
	$(call run_synth,$(@D))

synth: $(FLOW_BUILD)/synth/synth.v

units: $(FLOW_BUILD)/synth/synth.v
	@mkdir -p $(FLOW_BUILD)/units
	$(call run_synth_units,$(FLOW_BUILD)/units)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

define layout_stage
$(FLOW_BUILD)/$(1)/inputs.sha: $($(1)_inputs) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(content_stamp)

$(FLOW_BUILD)/$(1)/$(1).odb: $(FLOW_BUILD)/$(1)/inputs.sha
	$$(call run_stage,$(1),$(FLOW_BUILD)/$(1)/$(1).log)

$(1): $(FLOW_BUILD)/$(1)/$(1).odb
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# ------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fault early picture

FLOORPLAN_FAULT := $(BUILD)/checks/floorplan_fault/place.def

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# fill_data[5] and fill_data[6] trade places, which the check must refuse.
check-floorplan-fault: place
	@mkdir -p $(dir $(FLOORPLAN_FAULT))
	sed -e 's/^    - fill_data\[5\] + NET fill_data\[5\]/    - SWAPPED/' \
	    -e 's/^    - fill_data\[6\] + NET fill_data\[6\]/    - fill_data[5] + NET fill_data[5]/' \
	    -e 's/^    - SWAPPED/    - fill_data[6] + NET fill_data[6]/' \
	    $(FLOW_BUILD)/place/place.def > $(FLOORPLAN_FAULT)
	@! cmp -s $(FLOW_BUILD)/place/place.def $(FLOORPLAN_FAULT) || { echo "check-floorplan-fault: fault not placed"; exit 1; }
	@if CHECK_DEF=$(FLOORPLAN_FAULT) openroad -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the check passed a swapped pin"; exit 1; \
	else \
	  echo "check-floorplan-fault: the check failed on the bad input, as it must"; \
	fi

early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place/place.def --out $(BUILD)/flow/early -j 4

picture: place
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
