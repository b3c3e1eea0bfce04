# ==================================================================
# lp.mk   Release 1.2: release 1.1's function laid out anew with the
#         power and hold-buffer recovery, on release 1.0's abstract
# ==================================================================

# The patched sources of release 1.1 (eco.mk) go through the frozen
# synthesis script again, in a build folder of their own, and the
# project's stage scripts lay them out with FLOW_VARIANT=lp. Release
# 1.0 and 1.1 read none of what changes under that variant.
LP_ROOT    := $(BUILD)/lp
LP_BUILD   := $(LP_ROOT)/$(TOP)
LP_CONFIG  := signoff/$(TOP)_lp.toml
LP_SIGNOFF := $(LP_ROOT)/signoff/$(TOP)
LP_ENV     := FLOW_BUILD=$(LP_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(LP_ROOT)/power/ports.vcd

# Every own check of the layout, run on the release 1.2 build folder
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_ROOT) RTL_FILES="$(ECO_RTL_FILES)"

LP_STAGES := floorplan pins grid taps scan global stitch place spares cts route

lp_floorplan_inputs := $(LP_BUILD)/synth/synth.v flow/flow.mk
lp_pins_inputs      := $(LP_BUILD)/floorplan/floorplan.odb
lp_grid_inputs      := $(LP_BUILD)/pins/pins.odb
lp_taps_inputs      := $(LP_BUILD)/grid/grid.odb
lp_scan_inputs      := $(LP_BUILD)/taps/taps.odb
lp_global_inputs    := $(LP_BUILD)/scan/scan.odb
lp_stitch_inputs    := $(LP_BUILD)/global/global.odb
lp_place_inputs     := $(LP_BUILD)/stitch/stitch.odb
lp_spares_inputs    := $(LP_BUILD)/place/place.odb
lp_cts_inputs       := $(LP_BUILD)/spares/spares.odb flow/lp_clock.tcl
lp_route_inputs     := $(LP_BUILD)/cts/cts.odb $(LP_ROOT)/power/ports.vcd

.PHONY: lp-synth lp-place lp-cts lp-route lp-final lp-gds lp-views lp-layout lp-signoff lp-early
.PHONY: lp-after-1.0 lp-equiv-routed lp-equiv-place lp-equiv-place-fault lp-checks lp-check-floorplan lp-check-lef lp-reports lp-picture lp-all lp-ci

# ------------------------------------------------------------------
# Synthesis of the patched sources
# ------------------------------------------------------------------

$(LP_BUILD)/synth/inputs.sha: $(ECO_ROOT)/src.sha tools/synth.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(LP_BUILD)/synth/synth.v: $(LP_BUILD)/synth/inputs.sha $(ECO_SRC)/design.json
	RTL_FILES="$(ECO_RTL_FILES)" $(call run_synth,$(@D))

lp-synth: $(LP_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

define lp_stage
$(LP_BUILD)/$(1)/inputs.sha: $(lp_$(1)_inputs) flow/$(1).tcl flow/lp.mk $(FLOW_COMMON) FORCE
	$$(content_stamp)

$(LP_BUILD)/$(1)/$(1).odb: $(LP_BUILD)/$(1)/inputs.sha
	$(LP_ENV) $$(call run_stage,$(1),$(LP_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(LP_STAGES),$(eval $(call lp_stage,$(stage))))

lp-place: $(LP_BUILD)/spares/spares.odb
lp-cts: $(LP_BUILD)/cts/cts.odb
lp-route: $(LP_BUILD)/route/route.odb

$(LP_BUILD)/final/inputs.sha: $(LP_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(LP_BUILD)/final/final.odb: $(LP_BUILD)/final/inputs.sha
	$(LP_ENV) $(call run_stage,finish,$(LP_BUILD)/final/final.log)

$(LP_BUILD)/final/final.def $(LP_BUILD)/final/final.v $(LP_BUILD)/final/final.sdc: $(LP_BUILD)/final/final.odb ;

lp-final: $(LP_BUILD)/final/final.odb

$(LP_BUILD)/final/gds.sha: $(LP_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(LP_BUILD)/final/final.gds: $(LP_BUILD)/final/gds.sha
	$(LP_ENV) $(PYTHON) flow/gds.py > $(LP_BUILD)/final/gds.log 2>&1

lp-gds: $(LP_BUILD)/final/final.gds

$(LP_BUILD)/views/inputs.sha: $(LP_BUILD)/final/final.odb $(LP_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(LP_BUILD)/views/$(TOP)_%.lib: $(LP_BUILD)/views/inputs.sha
	$(LP_ENV) VIEW_CORNER=$* $(call run_stage,views,$(LP_BUILD)/views/views_$*.log)

$(LP_BUILD)/views/$(TOP)_%.sdc: $(LP_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	$(LP_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(LP_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: lp-views
lp-views: $(foreach corner,$(VIEW_CORNERS),$(LP_BUILD)/views/$(TOP)_$(corner).lib) \
          $(foreach mode,func shift,$(LP_BUILD)/views/$(TOP)_$(mode).sdc)

lp-layout: lp-final lp-gds lp-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

lp-early: eco-src lp-place
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/spares/spares.def --out $(LP_ROOT)/signoff/early -j 8

lp-signoff: eco-src lp-synth lp-layout
	signoff run $(LP_CONFIG) -j 7 --out $(LP_SIGNOFF)

# The same two steps as for the other layouts, against the patched RTL
lp-equiv-routed: eco-src
	$(LP_MAKE) equiv-routed

# The placed netlist, the last of the placement, against the RTL, and
# the same netlist with a changed gate, which the proof must refuse
lp-equiv-place: eco-src lp-place
	$(LP_MAKE) equiv-spares

lp-equiv-place-fault: eco-src lp-place
	$(LP_MAKE) equiv-spares-fault

# ------------------------------------------------------------------
# Own checks on the release 1.2 layout
# ------------------------------------------------------------------

# The abstract is release 1.0's, so the top's floorplan does not change.
lp-check-lef:
	@cmp $(FLOW_BUILD)/views/$(TOP).lef $(LP_BUILD)/views/$(TOP).lef \
	  && echo "lp-check-lef: PASS, release 1.2's LEF equals release 1.0's"

# The floorplan check reads the release 1.2 placement. It is run here
# with its own input, since its make target would lay out release 1.0.
lp-check-floorplan:
	@mkdir -p $(LP_ROOT)/checks/floorplan
	@CHECK_DEF=$(LP_BUILD)/place/place.def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(LP_ROOT)/checks/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(LP_ROOT)/checks/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(LP_ROOT)/checks/floorplan/check.log \
	  || { echo "lp-check-floorplan: not passed, log in $(LP_ROOT)/checks/floorplan/check.log"; exit 1; }

# The LEF comparison and the hold-buffer bound's fault run, which reads
# release 1.0's hold-buffer report, need release 1.0's results; make
# signoff runs them (lp-after-1.0) once both chains are done.
lp-checks: eco-src
	$(MAKE) lp-check-floorplan
	$(LP_MAKE) check-reset-x
	$(LP_MAKE) check-reset-start
	$(LP_MAKE) check-scan
	$(LP_MAKE) check-fanout
	$(LP_MAKE) check-vt
	$(LP_MAKE) check-clock-slew
	$(LP_MAKE) check-views
	$(LP_MAKE) reports
	$(LP_MAKE) check-hold-buffers
	$(LP_MAKE) clock-levels power-breakdown

lp-reports:
	$(LP_MAKE) reports

# The release 1.2 layout for the README
lp-picture: $(LP_BUILD)/final/final.def
	PICTURE_DEF=$(LP_BUILD)/final/final.def PICTURE_OUT=doc/layout_lp.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

lp-after-1.0:
	$(MAKE) lp-check-lef
	$(LP_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(BUILD)/reports

lp-all: lp-signoff
	$(MAKE) lp-equiv-routed
	$(MAKE) lp-checks

# CI: release 1.2 through placement and the spare cells, with the stage
# gates, the floorplan check, the proof of the placed netlist and the
# early sign-off
lp-ci: eco-src lp-place
	$(MAKE) lp-check-floorplan
	$(MAKE) lp-equiv-place
	$(MAKE) lp-early
