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
# stamp holds their hash and is rewritten only when that differs. Paths
# inside the build folder enter it relative to that folder, so that
# BUILD given as a relative or an absolute path gives the same stamp.
# The new stamp has a name of its own for each shell, since the chains of
# make signoff stamp the shared sources at the same time.
stamp_build := $(subst .,\.,$(patsubst %/,%,$(BUILD)))
define content_stamp
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(filter-out FORCE,$^) | sed 's|^\([0-9a-f]*  \)$(stamp_build)/|\1@BUILD@/|' \
	  | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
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

# ------------------------------------------------------------------
# Stage gates on bad inputs
# ------------------------------------------------------------------

.PHONY: flow-faults flow-fault-sdc flow-fault-macro flow-fault-supply

FLOW_FAULTS   := $(BUILD)/checks/flow_faults
FAULT_TIMEOUT ?= 120

# A fault run passes only when the stage ends with an error and its log
# holds the expected message, so that a stage that could not start does
# not count as a catch. $(call stage_caught,TARGET,LOG,MESSAGE)
stage_caught = status=$$?; \
	if test $$status -ne 0 && grep -F -- '$(3)' $(2); then \
	  echo "$(1): the stage stopped on the bad input, as it must"; \
	else \
	  tail -n 5 $(2); echo "$(1): the stage did not stop with '$(3)', exit status $$status"; exit 1; \
	fi

# Each fault run has a scratch folder of its own, with a link to the one
# saved input that its stage reads. $(call fault_folder,NAME,INPUT)
define fault_folder
	@rm -rf $(FLOW_FAULTS)/$(1) && mkdir -p $(FLOW_FAULTS)/$(1)/$(dir $(2))
	@test -f $(FLOW_BUILD)/$(2) || { echo "no saved input $(FLOW_BUILD)/$(2)"; exit 1; }
	@ln -s $(abspath $(FLOW_BUILD)/$(2)) $(FLOW_FAULTS)/$(1)/$(2)
endef

# The stage macro finds its script under flow/, so a bad copy of a stage
# script is named by its path from there, without .tcl.
fault_script = $(shell realpath -m -s --relative-to=flow $(basename $(1)))

flow-faults: flow-fault-sdc flow-fault-macro flow-fault-supply

# One port is misspelt in a copy of each constraint file. The functional
# copy must stop the pins stage and the shift copy the floorplan stage.
flow-fault-sdc: $(FLOW_BUILD)/floorplan/floorplan.odb
	$(call fault_folder,sdc_func,floorplan/floorplan.odb)
	@sed 's/\[get_ports fill_ready\]/[get_ports fill_redy]/' constraints/func.sdc > $(FLOW_FAULTS)/sdc_func/func.sdc
	@! cmp -s constraints/func.sdc $(FLOW_FAULTS)/sdc_func/func.sdc || { echo "flow-fault-sdc: fault not placed"; exit 1; }
	@FLOW_BUILD=$(FLOW_FAULTS)/sdc_func FUNC_SDC=$(FLOW_FAULTS)/sdc_func/func.sdc timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,pins,$(FLOW_FAULTS)/sdc_func/pins.log); \
	$(call stage_caught,flow-fault-sdc,$(FLOW_FAULTS)/sdc_func/pins.log,get_ports fill_redy matches nothing)
	$(call fault_folder,sdc_shift,synth/synth.v)
	@sed 's/\[get_ports rst_n\]/[get_ports rst]/' constraints/shift.sdc > $(FLOW_FAULTS)/sdc_shift/shift.sdc
	@! cmp -s constraints/shift.sdc $(FLOW_FAULTS)/sdc_shift/shift.sdc || { echo "flow-fault-sdc: fault not placed"; exit 1; }
	@FLOW_BUILD=$(FLOW_FAULTS)/sdc_shift SHIFT_SDC=$(FLOW_FAULTS)/sdc_shift/shift.sdc timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,floorplan,$(FLOW_FAULTS)/sdc_shift/floorplan.log); \
	$(call stage_caught,flow-fault-sdc,$(FLOW_FAULTS)/sdc_shift/floorplan.log,get_ports rst matches nothing)

# A core 24.57 um lower brings the window SRAMs down to 0.336 um above
# the vector SRAM, inside the halos of both. Placement itself refuses
# only bodies that overlap. A lane channel of 14.00 um, no whole number
# of sites, then puts each odd window SRAM off the site grid.
flow-fault-macro: $(FLOW_BUILD)/synth/synth.v
	$(call fault_folder,macro_halo,synth/synth.v)
	@FLOW_BUILD=$(FLOW_FAULTS)/macro_halo CORE_SIZE="211.194 126.36" timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,floorplan,$(FLOW_FAULTS)/macro_halo/floorplan.log); \
	$(call stage_caught,flow-fault-macro,$(FLOW_FAULTS)/macro_halo/floorplan.log,u_vec_fifo.u_sram.u_ram reaches into u_lane2.u_sram_even.u_ram)
	$(call fault_folder,macro_site,synth/synth.v)
	@sed 's/^set channel     14.04$$/set channel     14.00/' flow/floorplan.tcl > $(FLOW_FAULTS)/macro_site/floorplan.tcl
	@! cmp -s flow/floorplan.tcl $(FLOW_FAULTS)/macro_site/floorplan.tcl || { echo "flow-fault-macro: fault not placed"; exit 1; }
	@FLOW_BUILD=$(FLOW_FAULTS)/macro_site timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,$(call fault_script,$(FLOW_FAULTS)/macro_site/floorplan.tcl),$(FLOW_FAULTS)/macro_site/floorplan.log); \
	$(call stage_caught,flow-fault-macro,$(FLOW_FAULTS)/macro_site/floorplan.log,u_lane0.u_sram_odd.u_ram has its west edge at 43.538 um)

# The ground rule in a copy of the grid stage leaves out the vector SRAM.
flow-fault-supply: $(FLOW_BUILD)/pins/pins.odb
	$(call fault_folder,supply,pins/pins.odb)
	@sed 's/-net VSS -inst_pattern \.\*/-net VSS -inst_pattern {^(?!u_vec_fifo.u_sram.u_ram$$).*}/' flow/grid.tcl > $(FLOW_FAULTS)/supply/grid.tcl
	@! cmp -s flow/grid.tcl $(FLOW_FAULTS)/supply/grid.tcl || { echo "flow-fault-supply: fault not placed"; exit 1; }
	@FLOW_BUILD=$(FLOW_FAULTS)/supply timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,$(call fault_script,$(FLOW_FAULTS)/supply/grid.tcl),$(FLOW_FAULTS)/supply/grid.log); \
	$(call stage_caught,flow-fault-supply,$(FLOW_FAULTS)/supply/grid.log,u_vec_fifo.u_sram.u_ram/VSS is on no net)
