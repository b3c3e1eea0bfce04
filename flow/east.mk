# ==================================================================
# east.mk   Release 1.6: release 1.4 on the east-facing outline
# ==================================================================

# Release 1.4's patched sources, copied unchanged, go through the frozen
# synthesis script and are laid out with release 1.4's flow variant on
# the turned outline (FLOORPLAN=east), in a build folder of their own.
# Releases 1.0 to 1.5 read nothing of it. The function and the clock are
# release 1.4's, so the recovery reads release 1.4's workload run.
EAST_ROOT      := $(BUILD)/east
EAST_SRC       := $(EAST_ROOT)/src
EAST_BUILD     := $(EAST_ROOT)/$(TOP)
EAST_CONFIG    := signoff/$(TOP)_east.toml
EAST_SIGNOFF   := $(EAST_ROOT)/signoff/$(TOP)
EAST_POWER     := $(DG_POWER)
EAST_CORE_SIZE := 150.930 211.140
EAST_ENV       := FLOW_BUILD=$(EAST_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(EAST_POWER) SCAN_EN_DRIVERS=1 \
                  FLOORPLAN=east CORE_SIZE="$(EAST_CORE_SIZE)"

EAST_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(EAST_SRC)/design.json"))["files"]))')

# Every own check of the layout, run on the release 1.6 build folder
EAST_MAKE = $(MAKE) --no-print-directory BUILD=$(EAST_ROOT) RTL_FILES="$(EAST_RTL_FILES)" FLOORPLAN=east

EAST_STAGES := floorplan pins grid taps scan global stitch place spares cts route

# The outline and the pins have scripts of their own
east_script           = $(or $(east_$(1)_script),$(1))
east_floorplan_script := floorplan_east
east_pins_script      := pins_east

east_floorplan_inputs := $(EAST_BUILD)/synth/synth.v flow/flow.mk
east_pins_inputs      := $(EAST_BUILD)/floorplan/floorplan.odb
east_grid_inputs      := $(EAST_BUILD)/pins/pins.odb
east_taps_inputs      := $(EAST_BUILD)/grid/grid.odb
east_scan_inputs      := $(EAST_BUILD)/taps/taps.odb
east_global_inputs    := $(EAST_BUILD)/scan/scan.odb
east_stitch_inputs    := $(EAST_BUILD)/global/global.odb
east_place_inputs     := $(EAST_BUILD)/stitch/stitch.odb
east_spares_inputs    := $(EAST_BUILD)/place/place.odb
east_cts_inputs       := $(EAST_BUILD)/spares/spares.odb flow/lp_clock.tcl
east_route_inputs     := $(EAST_BUILD)/cts/cts.odb $(EAST_POWER)

.PHONY: east-src east-function east-synth east-global east-place east-cts east-route east-final east-gds east-views
.PHONY: east-layout east-signoff east-early east-equiv-routed east-picture east-placed-picture east-all east-ci

# ------------------------------------------------------------------
# Sources, those of release 1.4
# ------------------------------------------------------------------

$(EAST_ROOT)/src.sha: $(DG_ROOT)/src.sha FORCE
	$(content_stamp)

$(EAST_SRC)/design.json: $(EAST_ROOT)/src.sha $(DG_SRC)/design.json
	rm -rf $(EAST_SRC) && mkdir -p $(EAST_SRC)
	cp -r $(DG_SRC)/rtl $(DG_SRC)/model $(DG_SRC)/tb $(DG_SRC)/tests $(DG_SRC)/design.json $(EAST_SRC)/
	sed -i 's|"build/dg/src/|"build/east/src/|' $(EAST_SRC)/design.json
	! grep -q 'build/dg/' $(EAST_SRC)/design.json

east-src: $(EAST_SRC)/design.json

# The bench on the RTL with its design assertions on, coverage and the
# faults
east-function: east-src
	signoff run $(EAST_CONFIG) --only lock,design,bench,coverage,faults --out $(EAST_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(EAST_BUILD)/synth/inputs.sha: $(EAST_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@cat $(EAST_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(EAST_BUILD)/synth/synth.v: $(EAST_BUILD)/synth/inputs.sha
	RTL_FILES="$(EAST_RTL_FILES)" $(call run_synth,$(@D))

east-synth: $(EAST_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

define east_stage
$(EAST_BUILD)/$(1)/inputs.sha: $(east_$(1)_inputs) flow/$(call east_script,$(1)).tcl flow/lp.mk flow/east.mk $(FLOW_COMMON) FORCE
	$$(content_stamp)

$(EAST_BUILD)/$(1)/$(1).odb: $(EAST_BUILD)/$(1)/inputs.sha
	$(EAST_ENV) $$(call run_stage,$(call east_script,$(1)),$(EAST_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(EAST_STAGES),$(eval $(call east_stage,$(stage))))

east-global: $(EAST_BUILD)/global/global.odb
east-place: $(EAST_BUILD)/spares/spares.odb
east-cts: $(EAST_BUILD)/cts/cts.odb
east-route: $(EAST_BUILD)/route/route.odb

$(EAST_BUILD)/final/inputs.sha: $(EAST_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(EAST_BUILD)/final/final.odb: $(EAST_BUILD)/final/inputs.sha
	$(EAST_ENV) $(call run_stage,finish,$(EAST_BUILD)/final/final.log)

$(EAST_BUILD)/final/final.def $(EAST_BUILD)/final/final.v $(EAST_BUILD)/final/final.sdc: $(EAST_BUILD)/final/final.odb ;

east-final: $(EAST_BUILD)/final/final.odb

$(EAST_BUILD)/final/gds.sha: $(EAST_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(EAST_BUILD)/final/final.gds: $(EAST_BUILD)/final/gds.sha
	$(EAST_ENV) $(PYTHON) flow/gds.py > $(EAST_BUILD)/final/gds.log 2>&1

east-gds: $(EAST_BUILD)/final/final.gds

$(EAST_BUILD)/views/inputs.sha: $(EAST_BUILD)/final/final.odb $(EAST_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(EAST_BUILD)/views/$(TOP)_%.lib: $(EAST_BUILD)/views/inputs.sha
	$(EAST_ENV) VIEW_CORNER=$* $(call run_stage,views,$(EAST_BUILD)/views/views_$*.log)

$(EAST_BUILD)/views/$(TOP)_%.sdc: $(EAST_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	$(EAST_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(EAST_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: east-views
east-views: $(foreach corner,$(VIEW_CORNERS),$(EAST_BUILD)/views/$(TOP)_$(corner).lib) \
            $(foreach mode,func shift,$(EAST_BUILD)/views/$(TOP)_$(mode).sdc)

east-layout: east-final east-gds east-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

east-early: east-src east-place
	signoff run $(EAST_CONFIG) --early $(EAST_BUILD)/place/place.def --out $(EAST_ROOT)/signoff/early -j 8

east-signoff: east-src east-synth east-layout
	signoff run $(EAST_CONFIG) -j 6 --out $(EAST_SIGNOFF)

# The same two steps as for the other layouts
east-equiv-routed: east-src
	$(EAST_MAKE) equiv-routed

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

east-placed-picture: $(EAST_BUILD)/place/place.def
	PICTURE_DEF=$(EAST_BUILD)/place/place.def PICTURE_OUT=doc/placed_east.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

east-picture: $(EAST_BUILD)/final/final.def
	PICTURE_DEF=$(EAST_BUILD)/final/final.def PICTURE_OUT=doc/layout_east.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl
