# ==================================================================
# dg.mk   Release 1.4: release 1.3's function with the data inputs of
#         gated registers held still, laid out anew
# ==================================================================

# Release 1.3's patched sources get the hold patch in a copy of their
# own. The copy goes through the frozen synthesis script, and the
# project's stage scripts lay it out with release 1.2's flow variant
# (FLOW_VARIANT=lp) in a build folder of its own. Releases 1.0 to 1.3
# read nothing of it.
DG_ROOT    := $(BUILD)/dg
DG_SRC     := $(DG_ROOT)/src
DG_BUILD   := $(DG_ROOT)/$(TOP)
DG_CONFIG  := signoff/$(TOP)_dg.toml
DG_PATCH   := eco/data_hold.patch
DG_SIGNOFF := $(DG_ROOT)/signoff/$(TOP)
DG_POWER   := $(DG_ROOT)/power/ports.vcd
DG_ENV     := FLOW_BUILD=$(DG_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(DG_POWER) SCAN_EN_DRIVERS=1

DG_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DG_SRC)/design.json"))["files"]))')

# Every own check of the layout, run on the release 1.4 build folder
DG_MAKE = $(MAKE) --no-print-directory BUILD=$(DG_ROOT) RTL_FILES="$(DG_RTL_FILES)"

DG_STAGES := floorplan pins grid taps scan global stitch place spares cts route

dg_floorplan_inputs := $(DG_BUILD)/synth/synth.v flow/flow.mk
dg_pins_inputs      := $(DG_BUILD)/floorplan/floorplan.odb
dg_grid_inputs      := $(DG_BUILD)/pins/pins.odb
dg_taps_inputs      := $(DG_BUILD)/grid/grid.odb
dg_scan_inputs      := $(DG_BUILD)/taps/taps.odb
dg_global_inputs    := $(DG_BUILD)/scan/scan.odb
dg_stitch_inputs    := $(DG_BUILD)/global/global.odb
dg_place_inputs     := $(DG_BUILD)/stitch/stitch.odb
dg_spares_inputs    := $(DG_BUILD)/place/place.odb
dg_cts_inputs       := $(DG_BUILD)/spares/spares.odb flow/lp_clock.tcl
dg_route_inputs     := $(DG_BUILD)/cts/cts.odb $(DG_POWER)

.PHONY: dg-src dg-function dg-synth dg-place dg-cts dg-route dg-final dg-gds dg-views dg-layout dg-signoff
.PHONY: dg-early dg-equiv-routed dg-checks dg-check-floorplan dg-check-lef dg-reports dg-picture
.PHONY: dg-after-1.0 dg-all dg-ci dg-paths dg-paths-fault dg-cones dg-masks

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

$(DG_ROOT)/src.sha: $(MO_ROOT)/src.sha $(DG_PATCH) FORCE
	$(content_stamp)

$(DG_SRC)/design.json: $(DG_ROOT)/src.sha $(MO_SRC)/design.json
	rm -rf $(DG_SRC) && mkdir -p $(DG_SRC)
	cp -r $(MO_SRC)/rtl $(MO_SRC)/model $(MO_SRC)/tb $(MO_SRC)/tests $(MO_SRC)/design.json $(DG_SRC)/
	patch -p1 -s -d $(DG_SRC) < $(DG_PATCH)

dg-src: $(DG_SRC)/design.json

# The bench on the patched RTL with its design assertions on, coverage
# and the two faults
dg-function: dg-src
	signoff run $(DG_CONFIG) --only lock,design,bench,coverage,faults --out $(DG_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis of the patched sources
# ------------------------------------------------------------------

# The stamp reads the RTL alone, so that a change of the cases does not
# synthesize again.
$(DG_BUILD)/synth/inputs.sha: $(DG_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@cat $(DG_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DG_BUILD)/synth/synth.v: $(DG_BUILD)/synth/inputs.sha
	RTL_FILES="$(DG_RTL_FILES)" $(call run_synth,$(@D))

dg-synth: $(DG_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout stages, those of release 1.2
# ------------------------------------------------------------------

define dg_stage
$(DG_BUILD)/$(1)/inputs.sha: $(dg_$(1)_inputs) flow/$(1).tcl flow/lp.mk flow/dg.mk $(FLOW_COMMON) FORCE
	$$(content_stamp)

$(DG_BUILD)/$(1)/$(1).odb: $(DG_BUILD)/$(1)/inputs.sha
	$(DG_ENV) $$(call run_stage,$(1),$(DG_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(DG_STAGES),$(eval $(call dg_stage,$(stage))))

dg-place: $(DG_BUILD)/spares/spares.odb
dg-cts: $(DG_BUILD)/cts/cts.odb
dg-route: $(DG_BUILD)/route/route.odb

$(DG_BUILD)/final/inputs.sha: $(DG_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(DG_BUILD)/final/final.odb: $(DG_BUILD)/final/inputs.sha
	$(DG_ENV) $(call run_stage,finish,$(DG_BUILD)/final/final.log)

$(DG_BUILD)/final/final.def $(DG_BUILD)/final/final.v $(DG_BUILD)/final/final.sdc: $(DG_BUILD)/final/final.odb ;

dg-final: $(DG_BUILD)/final/final.odb

$(DG_BUILD)/final/gds.sha: $(DG_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(DG_BUILD)/final/final.gds: $(DG_BUILD)/final/gds.sha
	$(DG_ENV) $(PYTHON) flow/gds.py > $(DG_BUILD)/final/gds.log 2>&1

dg-gds: $(DG_BUILD)/final/final.gds

$(DG_BUILD)/views/inputs.sha: $(DG_BUILD)/final/final.odb $(DG_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(DG_BUILD)/views/$(TOP)_%.lib: $(DG_BUILD)/views/inputs.sha
	$(DG_ENV) VIEW_CORNER=$* $(call run_stage,views,$(DG_BUILD)/views/views_$*.log)

$(DG_BUILD)/views/$(TOP)_%.sdc: $(DG_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	$(DG_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(DG_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: dg-views
dg-views: $(foreach corner,$(VIEW_CORNERS),$(DG_BUILD)/views/$(TOP)_$(corner).lib) \
          $(foreach mode,func shift,$(DG_BUILD)/views/$(TOP)_$(mode).sdc)

dg-layout: dg-final dg-gds dg-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

dg-early: dg-src dg-place
	signoff run $(DG_CONFIG) --early $(DG_BUILD)/spares/spares.def --out $(DG_ROOT)/signoff/early -j 8

dg-signoff: dg-src dg-synth dg-layout
	signoff run $(DG_CONFIG) -j 6 --out $(DG_SIGNOFF)

# The same two steps as for the other layouts, against the patched RTL
dg-equiv-routed: dg-src
	$(DG_MAKE) equiv-routed

# ------------------------------------------------------------------
# Own checks on the release 1.4 layout
# ------------------------------------------------------------------

dg-check-floorplan:
	@mkdir -p $(DG_ROOT)/checks/floorplan
	@CHECK_DEF=$(DG_BUILD)/place/place.def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(DG_ROOT)/checks/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(DG_ROOT)/checks/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(DG_ROOT)/checks/floorplan/check.log \
	  || { echo "dg-check-floorplan: not passed, log in $(DG_ROOT)/checks/floorplan/check.log"; exit 1; }

# The abstract is release 1.0's, so the top's floorplan does not change.
dg-check-lef:
	@cmp $(FLOW_BUILD)/views/$(TOP).lef $(DG_BUILD)/views/$(TOP).lef \
	  && echo "dg-check-lef: PASS, release 1.4's LEF equals release 1.0's"

dg-checks: dg-src
	$(MAKE) dg-check-floorplan
	$(DG_MAKE) check-reset-x
	$(DG_MAKE) check-reset-start
	$(DG_MAKE) check-scan
	$(DG_MAKE) check-fanout
	$(DG_MAKE) check-vt
	$(DG_MAKE) check-clock-slew
	$(DG_MAKE) check-views
	$(DG_MAKE) reports
	$(DG_MAKE) check-hold-buffers
	$(DG_MAKE) clock-levels power-breakdown

dg-reports:
	$(DG_MAKE) reports

# The release 1.4 layout for the README
dg-picture: $(DG_BUILD)/final/final.def
	PICTURE_DEF=$(DG_BUILD)/final/final.def PICTURE_OUT=doc/layout_dg.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

# Slack of the gather paths, through the fill input's skid buffer into
# the lane write buffers, on release 1.2's layout and on release 1.4's,
# at SS for setup and FF for hold, on the sign-off runs' parasitics
gather_paths = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(1)/$(TOP)/final/final.def \
	REPORT_SPEF=$(1)/signoff/$(TOP)/parasitics/$(2).spef REPORT_CORNER=$(2) \
	REPORT_OUT=$(DG_ROOT)/paths/$(3)_$(2).txt REPORT_WORK=$(DG_ROOT)/paths/liberty_$(3)_$(2) \
	timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/gather_paths.tcl > $(DG_ROOT)/paths/$(3)_$(2).log 2>&1 \
	|| { tail -3 $(DG_ROOT)/paths/$(3)_$(2).log; echo "dg-paths: FAIL on $(3) at $(2)"; exit 1; }

dg-paths:
	@rm -rf $(DG_ROOT)/paths && mkdir -p $(DG_ROOT)/paths
	@$(call gather_paths,$(LP_ROOT),SS,release_1.2)
	@$(call gather_paths,$(LP_ROOT),FF,release_1.2)
	@$(call gather_paths,$(DG_ROOT),SS,release_1.4)
	@$(call gather_paths,$(DG_ROOT),FF,release_1.4)
	@for file in $(DG_ROOT)/paths/release_*.txt; do echo "== $$file"; tail -n +5 $$file; done

# A copy of release 1.4's layout and SS parasitics with the lane write
# buffers renamed: the report must stop on the pattern that matches
# nothing and write no table.
dg-paths-fault:
	@rm -rf $(DG_ROOT)/paths_fault && mkdir -p $(DG_ROOT)/paths_fault
	@sed 's/u_fill_in\.g_lane/u_fill_in.g_lxne/g' $(DG_BUILD)/final/final.def > $(DG_ROOT)/paths_fault/final.def
	@sed 's/u_fill_in\.g_lane/u_fill_in.g_lxne/g' $(DG_SIGNOFF)/parasitics/SS.spef > $(DG_ROOT)/paths_fault/SS.spef
	@! cmp -s $(DG_BUILD)/final/final.def $(DG_ROOT)/paths_fault/final.def || { echo "dg-paths-fault: fault not placed"; exit 1; }
	@if PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(DG_ROOT)/paths_fault/final.def REPORT_SPEF=$(DG_ROOT)/paths_fault/SS.spef \
	  REPORT_CORNER=SS REPORT_OUT=$(DG_ROOT)/paths_fault/paths.txt REPORT_WORK=$(DG_ROOT)/paths_fault/liberty \
	  timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/gather_paths.tcl > $(DG_ROOT)/paths_fault/log 2>&1; then \
	  echo "dg-paths-fault: the report passed a layout without lane buffers"; exit 1; \
	elif grep -q 'gather-paths: no pin matches u_fill_in.g_lane' $(DG_ROOT)/paths_fault/log && test ! -e $(DG_ROOT)/paths_fault/paths.txt; then \
	  echo "dg-paths-fault: the report stopped on the bad input, as it must"; \
	else \
	  tail -3 $(DG_ROOT)/paths_fault/log; echo "dg-paths-fault: the report did not stop as expected"; exit 1; \
	fi

# Power at the workload of the logic in front of the skid entries and
# the lane write buffers, on both layouts' sign-off runs
dg-cones:
	@mkdir -p $(DG_ROOT)/reports
	@$(PYTHON) scripts/input_cones.py --netlist $(LP_ROOT)/$(TOP)/final/final.v \
	  --power $(LP_ROOT)/signoff/$(TOP)/power/instances.tsv \
	  --group 'skid entries=u_fill_in\.g_skid' --group 'lane buffers=u_fill_in\.g_lane' \
	  > $(DG_ROOT)/reports/input_cones_1.2.txt || { cat $(DG_ROOT)/reports/input_cones_1.2.txt; exit 1; }
	@$(PYTHON) scripts/input_cones.py --netlist $(DG_BUILD)/final/final.v \
	  --power $(DG_SIGNOFF)/power/instances.tsv \
	  --group 'skid entries=u_fill_in\.(land|older)\[' --group 'lane buffers=u_fill_in\.g_lane' \
	  > $(DG_ROOT)/reports/input_cones_1.4.txt || { cat $(DG_ROOT)/reports/input_cones_1.4.txt; exit 1; }
	@for release in 1.2 1.4; do echo "== release $$release"; tail -n +3 $(DG_ROOT)/reports/input_cones_$$release.txt; done

# Layers that differ between release 1.3's GDS and release 1.4's, for
# the integration notes. Release 1.4 is a new layout, so its base layers
# differ and the comparison's rule for metal-only changes must refuse
# it; the target fails on any other ending. About 7 minutes, so it is
# not part of make signoff.
dg-masks: $(DG_BUILD)/final/final.gds
	@mkdir -p $(DG_ROOT)/masks
	@$(PYTHON) scripts/mask_diff.py $(MO_BUILD)/final/final.gds $(DG_BUILD)/final/final.gds \
	  --report $(DG_ROOT)/masks/masks_1.3_1.4.txt > $(DG_ROOT)/masks/masks.log 2>&1; status=$$?; \
	cat $(DG_ROOT)/masks/masks.log; \
	test $$status -eq 1 && grep -q '^mask_diff: FAIL, base layers differ' $(DG_ROOT)/masks/masks.log \
	  && echo "dg-masks: release 1.4 differs from release 1.3 on base layers, as a new layout must" \
	  || { echo "dg-masks: the comparison did not end as expected"; exit 1; }

# Checks that read the other chains' results, run once they are done:
# release 1.0's LEF and hold-buffer report, release 1.2's sign-off run
# for the toggle comparison and the gather paths, and release 1.3's
# netlist for the cross runs
dg-after-1.0:
	$(MAKE) dg-check-lef
	$(DG_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(BUILD)/reports
	$(MAKE) dg-toggles
	$(MAKE) dg-cross dg-cross-fault
	$(MAKE) dg-paths dg-paths-fault dg-cones

dg-all: dg-signoff
	$(MAKE) dg-equiv-routed
	$(MAKE) dg-checks

# CI: release 1.4's function on the patched RTL
dg-ci: dg-function
