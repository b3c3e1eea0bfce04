# ==================================================================
# m256.mk   Release 1.7: one 256x256 SRAM a frame window
# ==================================================================

# Release 1.4's patched sources are copied, and the derivative's own
# files in m256/ are laid over them: a file of the same path replaces
# release 1.4's, a new one is added. Releases 1.0 to 1.6 read nothing
# of it.
M256_ROOT    := $(BUILD)/m256
M256_SRC     := $(M256_ROOT)/src
M256_BUILD   := $(M256_ROOT)/$(TOP)
M256_CONFIG  := signoff/$(TOP)_m256.toml
M256_SIGNOFF := $(M256_ROOT)/signoff/$(TOP)
M256_FILES   := $(sort $(shell find m256 -type f 2>/dev/null))

# The SRAMs have a typical view only, and the derivative's constraints
# derate its window SRAM as release 1.4's derate theirs.
M256_SDC       := constraints/func_m256.sdc
M256_SHIFT_SDC := constraints/shift_m256.sdc

M256_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(M256_SRC)/design.json"))["files"]))')

.PHONY: m256-src m256-function m256-bench m256-synth

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

$(M256_ROOT)/src.sha: $(DG_ROOT)/src.sha $(M256_FILES) FORCE
	$(content_stamp)

$(M256_SRC)/design.json: $(M256_ROOT)/src.sha $(DG_SRC)/design.json
	rm -rf $(M256_SRC) && mkdir -p $(M256_SRC)
	cp -r $(DG_SRC)/rtl $(DG_SRC)/model $(DG_SRC)/tb $(DG_SRC)/tests $(DG_SRC)/design.json $(M256_SRC)/
	cp -r m256/. $(M256_SRC)/
	! grep -q 'build/dg/' $(M256_SRC)/design.json

m256-src: $(M256_SRC)/design.json

# The bench alone, while the RTL is written
m256-bench: m256-src
	signoff run $(M256_CONFIG) --only lock,design,bench --out $(M256_ROOT)/signoff/bench -j 8

# The bench with its design assertions on, coverage and the faults. The
# fault that the own test m256-straddle-rate catches runs the simulator
# with the cell models, which are built first.
m256-function: m256-src $(BUILD)/checks/cells/asap7_L.v
	signoff run $(M256_CONFIG) --only lock,design,bench,coverage,faults --out $(M256_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(M256_BUILD)/synth/inputs.sha: $(M256_SRC)/design.json tools/synth.tcl $(M256_SDC) FORCE
	@mkdir -p $(@D)
	@cat $(M256_SRC)/rtl/*.sv tools/synth.tcl $(M256_SDC) | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(M256_BUILD)/synth/synth.v: $(M256_BUILD)/synth/inputs.sha
	RTL_FILES="$(M256_RTL_FILES)" SYNTH_EXTRA_LIBS=fakeram7_256x256 FUNC_SDC=$(M256_SDC) $(call run_synth,$(@D))

m256-synth: $(M256_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------

# Release 1.4's flow variant on release 1.4's outline, with the window
# SRAMs of the derivative's own floorplan (FLOORPLAN=m256). The route
# stage keeps the design as its repairs find it, with the hold deficit
# by class (SAVE_PRE_HOLD). The power recovery prices the derivative's
# own workload run.
M256_POWER := $(M256_ROOT)/power/ports.vcd
M256_ENV   := FLOW_BUILD=$(M256_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(M256_POWER) SCAN_EN_DRIVERS=1 \
              FLOORPLAN=m256 SAVE_PRE_HOLD=1 FUNC_SDC=$(M256_SDC) SHIFT_SDC=$(M256_SHIFT_SDC)

# Every own check of the layout, run on the release 1.7 build folder
M256_MAKE = $(MAKE) --no-print-directory BUILD=$(M256_ROOT) RTL_FILES="$(M256_RTL_FILES)" FLOORPLAN=m256 \
            FUNC_SDC=$(M256_SDC) SHIFT_SDC=$(M256_SHIFT_SDC) \
            EQUIV_EXTRA_LIBS=fakeram7_256x256

M256_STAGES := floorplan pins grid taps scan global stitch place spares cts route

m256_script           = $(or $(m256_$(1)_script),$(1))
m256_floorplan_script := floorplan_m256

m256_floorplan_inputs := $(M256_BUILD)/synth/synth.v flow/flow.mk
m256_pins_inputs      := $(M256_BUILD)/floorplan/floorplan.odb
m256_grid_inputs      := $(M256_BUILD)/pins/pins.odb
m256_taps_inputs      := $(M256_BUILD)/grid/grid.odb
m256_scan_inputs      := $(M256_BUILD)/taps/taps.odb
m256_global_inputs    := $(M256_BUILD)/scan/scan.odb
m256_stitch_inputs    := $(M256_BUILD)/global/global.odb
m256_place_inputs     := $(M256_BUILD)/stitch/stitch.odb
m256_spares_inputs    := $(M256_BUILD)/place/place.odb
m256_cts_inputs       := $(M256_BUILD)/spares/spares.odb flow/lp_clock.tcl
m256_route_inputs     := $(M256_BUILD)/cts/cts.odb $(M256_POWER)

.PHONY: m256-global m256-place m256-cts m256-route m256-final m256-gds m256-views m256-layout
.PHONY: m256-signoff m256-early m256-equiv-routed m256-equiv-place m256-equiv-place-fault m256-picture m256-placed-picture m256-all m256-ci

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

define m256_stage
$(M256_BUILD)/$(1)/inputs.sha: $(m256_$(1)_inputs) flow/$(call m256_script,$(1)).tcl flow/lp.mk flow/m256.mk $(FLOW_COMMON) $(M256_SDC) $(M256_SHIFT_SDC) FORCE
	$$(content_stamp)

$(M256_BUILD)/$(1)/$(1).odb: $(M256_BUILD)/$(1)/inputs.sha
	$(M256_ENV) $$(call run_stage,$(call m256_script,$(1)),$(M256_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(M256_STAGES),$(eval $(call m256_stage,$(stage))))

m256-global: $(M256_BUILD)/global/global.odb
m256-place: $(M256_BUILD)/spares/spares.odb
m256-cts: $(M256_BUILD)/cts/cts.odb
m256-route: $(M256_BUILD)/route/route.odb

$(M256_BUILD)/final/inputs.sha: $(M256_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) $(M256_SDC) FORCE
	$(content_stamp)

$(M256_BUILD)/final/final.odb: $(M256_BUILD)/final/inputs.sha
	$(M256_ENV) $(call run_stage,finish,$(M256_BUILD)/final/final.log)

$(M256_BUILD)/final/final.def $(M256_BUILD)/final/final.v $(M256_BUILD)/final/final.sdc: $(M256_BUILD)/final/final.odb ;

m256-final: $(M256_BUILD)/final/final.odb

$(M256_BUILD)/final/gds.sha: $(M256_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(M256_BUILD)/final/final.gds: $(M256_BUILD)/final/gds.sha
	$(M256_ENV) $(PYTHON) flow/gds.py > $(M256_BUILD)/final/gds.log 2>&1

m256-gds: $(M256_BUILD)/final/final.gds

$(M256_BUILD)/views/inputs.sha: $(M256_BUILD)/final/final.odb $(M256_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) $(M256_SDC) FORCE
	$(content_stamp)

$(M256_BUILD)/views/$(TOP)_%.lib: $(M256_BUILD)/views/inputs.sha
	$(M256_ENV) VIEW_CORNER=$* $(call run_stage,views,$(M256_BUILD)/views/views_$*.log)

$(M256_BUILD)/views/$(TOP)_%.sdc: $(M256_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%_m256.sdc
	$(M256_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(M256_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: m256-views
m256-views: $(foreach corner,$(VIEW_CORNERS),$(M256_BUILD)/views/$(TOP)_$(corner).lib) \
            $(foreach mode,func shift,$(M256_BUILD)/views/$(TOP)_$(mode).sdc)

m256-layout: m256-final m256-gds m256-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

m256-early: m256-src m256-place
	signoff run $(M256_CONFIG) --early $(M256_BUILD)/spares/spares.def --out $(M256_ROOT)/signoff/early -j 6

m256-signoff: m256-src m256-synth m256-layout $(BUILD)/checks/cells/asap7_L.v
	signoff run $(M256_CONFIG) -j 6 --out $(M256_SIGNOFF)

# The same two steps as for the other layouts
m256-equiv-routed: m256-src
	$(M256_MAKE) equiv-routed

# The placed netlist, the last of the placement, against the RTL, and
# the same netlist with a changed gate, which the proof must refuse
m256-equiv-place: m256-src m256-place
	$(M256_MAKE) equiv-spares

m256-equiv-place-fault: m256-src m256-place
	$(M256_MAKE) equiv-spares-fault

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# The unit picture finds cell sizes by the platform's file names, so it
# reads a folder of links in which the window SRAM's view matches them.
M256_PICTURE_LEF := $(M256_ROOT)/picture_lef

m256-placed-picture: $(M256_BUILD)/place/place.def
	@rm -rf $(M256_PICTURE_LEF) && mkdir -p $(M256_PICTURE_LEF)
	@ln -s $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(M256_PICTURE_LEF)/
	@ln -s $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(M256_PICTURE_LEF)/fakeram_7_256x256.lef
	$(PYTHON) scripts/unit_picture.py $(M256_BUILD)/place/place.v $(M256_BUILD)/place/place.def doc/placed_m256.png \
	  --lef-dir $(M256_PICTURE_LEF)

m256-picture: $(M256_BUILD)/final/final.def
	FLOORPLAN=m256 PICTURE_DEF=$(M256_BUILD)/final/final.def PICTURE_OUT=doc/layout_m256.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

# ------------------------------------------------------------------
# Own checks on the release 1.7 layout
# ------------------------------------------------------------------

.PHONY: m256-checks m256-check-views m256-check-lef m256-check-lef-fault m256-after-1.0

m256-checks: m256-src
	$(MAKE) m256-check-floorplan m256-check-floorplan-fault m256-flow-fault-snap
	$(MAKE) m256-layout-checks

# The abstract keeps release 1.0's outline and pins, and the grid and
# its obstructions are release 1.0's too, so the whole file equals
# release 1.0's, which the first chain builds. The views check compares
# pins and outline item by item, and must refuse a copy with one pin
# moved.
M256_REFERENCE_LEF := $(FLOW_BUILD)/views/$(TOP).lef
M256_LEF           := $(M256_BUILD)/views/$(TOP).lef

m256-check-lef:
	@test -f $(M256_REFERENCE_LEF) || { echo "m256-check-lef: FAIL, no release 1.0 abstract at $(M256_REFERENCE_LEF)"; exit 1; }
	@cmp $(M256_REFERENCE_LEF) $(M256_LEF) && echo "m256-check-lef: PASS, release 1.7's LEF equals release 1.0's"

# vec_valid 2 um north of the south edge must make the two differ.
m256-check-lef-fault:
	@rm -rf $(M256_ROOT)/checks/lef_fault && mkdir -p $(M256_ROOT)/checks/lef_fault
	@sed '/^  PIN vec_valid$$/,/^  END vec_valid$$/ s/^\( *RECT  *[0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/\1 2 \2 2.084 ;/' \
	  $(M256_LEF) > $(M256_ROOT)/checks/lef_fault/$(TOP).lef
	@! cmp -s $(M256_LEF) $(M256_ROOT)/checks/lef_fault/$(TOP).lef || { echo "m256-check-lef-fault: pin not moved"; exit 1; }
	@if cmp -s $(M256_REFERENCE_LEF) $(M256_ROOT)/checks/lef_fault/$(TOP).lef; then \
	  echo "m256-check-lef-fault: the comparison passed a moved pin"; exit 1; \
	else \
	  echo "m256-check-lef-fault: the comparison failed on the moved pin, as it must"; \
	fi

m256-check-views:
	@test -f $(M256_REFERENCE_LEF) || { echo "m256-check-views: FAIL, no release 1.0 abstract at $(M256_REFERENCE_LEF)"; exit 1; }
	$(M256_MAKE) check-views check-views-fault VIEWS_REFERENCE_LEF=$(abspath $(M256_REFERENCE_LEF))

m256-after-1.0:
	$(MAKE) m256-check-lef m256-check-lef-fault
	$(MAKE) m256-check-views
	$(M256_CHECK_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(M256_BASELINE_REPORTS)

m256-all: m256-signoff
	$(MAKE) m256-equiv-routed
	$(MAKE) m256-checks

# CI: the flow through placement and the spare cells, with the floorplan
# check, its faults, the floorplan stage's own refusal, the proof of the
# placed netlist and the early sign-off
m256-ci: m256-place
	$(MAKE) m256-check-floorplan m256-check-floorplan-fault m256-flow-fault-snap
	$(MAKE) m256-equiv-place
	$(MAKE) m256-early

-include flow/m256_checks.mk
