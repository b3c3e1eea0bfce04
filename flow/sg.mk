# ==================================================================
# sg.mk   Release 1.5: release 1.4's function at 1.25 GHz
# ==================================================================

# Release 1.4's patched sources get the grade's patch in a copy of their
# own, go through the synthesis script under the grade's constraints and
# are laid out with release 1.4's flow variant in a build folder of
# their own. Releases 1.0 to 1.4 read nothing of it.
SG_ROOT      := $(BUILD)/sg
SG_SRC       := $(SG_ROOT)/src
SG_BUILD     := $(SG_ROOT)/$(TOP)
SG_CONFIG    := signoff/$(TOP)_sg.toml
SG_PATCH     := eco/speed_grade.patch
SG_SIGNOFF   := $(SG_ROOT)/signoff/$(TOP)
SG_POWER     := $(SG_ROOT)/power/ports.vcd
SG_SDC       := constraints/func_sg.sdc
SG_PERIOD_NS := 0.800
SG_ENV       := FLOW_BUILD=$(SG_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(SG_POWER) SCAN_EN_DRIVERS=1 \
                FUNC_SDC=$(SG_SDC) SPEED_GRADE=1

SG_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SG_SRC)/design.json"))["files"]))')

# Every own check of the layout, run on the release 1.5 build folder
SG_MAKE = $(MAKE) --no-print-directory BUILD=$(SG_ROOT) RTL_FILES="$(SG_RTL_FILES)" FUNC_SDC=$(SG_SDC)

SG_STAGES := floorplan pins grid taps scan global stitch place spares cts route

sg_floorplan_inputs := $(SG_BUILD)/synth/synth.v flow/flow.mk
sg_pins_inputs      := $(SG_BUILD)/floorplan/floorplan.odb
sg_grid_inputs      := $(SG_BUILD)/pins/pins.odb
sg_taps_inputs      := $(SG_BUILD)/grid/grid.odb
sg_scan_inputs      := $(SG_BUILD)/taps/taps.odb
sg_global_inputs    := $(SG_BUILD)/scan/scan.odb
sg_stitch_inputs    := $(SG_BUILD)/global/global.odb
sg_place_inputs     := $(SG_BUILD)/stitch/stitch.odb
sg_spares_inputs    := $(SG_BUILD)/place/place.odb
sg_cts_inputs       := $(SG_BUILD)/spares/spares.odb flow/lp_clock.tcl
sg_route_inputs     := $(SG_BUILD)/cts/cts.odb $(SG_POWER)

.PHONY: sg-src sg-function sg-synth sg-place sg-cts sg-route sg-final sg-gds sg-views sg-layout sg-signoff
.PHONY: sg-early sg-equiv-routed sg-checks sg-check-floorplan sg-check-lef sg-reports sg-picture
.PHONY: sg-after-1.0 sg-all sg-ci

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

$(SG_ROOT)/src.sha: $(DG_ROOT)/src.sha $(SG_PATCH) FORCE
	$(content_stamp)

$(SG_SRC)/design.json: $(SG_ROOT)/src.sha $(DG_SRC)/design.json
	rm -rf $(SG_SRC) && mkdir -p $(SG_SRC)
	cp -r $(DG_SRC)/rtl $(DG_SRC)/model $(DG_SRC)/tb $(DG_SRC)/tests $(DG_SRC)/design.json $(SG_SRC)/
	patch -p1 -s -d $(SG_SRC) < $(SG_PATCH)

sg-src: $(SG_SRC)/design.json

# The bench on the patched RTL with its design assertions on, coverage
# and the faults
sg-function: sg-src
	signoff run $(SG_CONFIG) --only lock,design,bench,coverage,faults --out $(SG_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis under the grade's constraints
# ------------------------------------------------------------------

# Synthesis maps to LVT alone, and the layout's repair brings in SLVT
# where a path needs it: with SLVT in synthesis, 2,138 of its 2,352
# cells sat on paths with over 40 ps of setup slack (run record G1).
SG_SYNTH_ENV := FUNC_SDC=$(SG_SDC) SYNTH_LVT_ONLY=1

$(SG_BUILD)/synth/inputs.sha: $(SG_SRC)/design.json tools/synth.tcl $(SG_SDC) flow/sg.mk FORCE
	@mkdir -p $(@D)
	@(cat $(SG_SRC)/rtl/*.sv tools/synth.tcl $(SG_SDC); echo "$(SG_SYNTH_ENV)") | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(SG_BUILD)/synth/synth.v: $(SG_BUILD)/synth/inputs.sha
	$(SG_SYNTH_ENV) RTL_FILES="$(SG_RTL_FILES)" $(call run_synth,$(@D))

sg-synth: $(SG_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout stages, those of release 1.4
# ------------------------------------------------------------------

define sg_stage
$(SG_BUILD)/$(1)/inputs.sha: $(sg_$(1)_inputs) flow/$(1).tcl flow/lp.mk flow/sg.mk $(FLOW_COMMON) $(SG_SDC) FORCE
	$$(content_stamp)

$(SG_BUILD)/$(1)/$(1).odb: $(SG_BUILD)/$(1)/inputs.sha
	$(SG_ENV) $$(call run_stage,$(1),$(SG_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(SG_STAGES),$(eval $(call sg_stage,$(stage))))

sg-place: $(SG_BUILD)/spares/spares.odb
sg-cts: $(SG_BUILD)/cts/cts.odb
sg-route: $(SG_BUILD)/route/route.odb

$(SG_BUILD)/final/inputs.sha: $(SG_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) $(SG_SDC) FORCE
	$(content_stamp)

$(SG_BUILD)/final/final.odb: $(SG_BUILD)/final/inputs.sha
	$(SG_ENV) $(call run_stage,finish,$(SG_BUILD)/final/final.log)

$(SG_BUILD)/final/final.def $(SG_BUILD)/final/final.v $(SG_BUILD)/final/final.sdc: $(SG_BUILD)/final/final.odb ;

sg-final: $(SG_BUILD)/final/final.odb

$(SG_BUILD)/final/gds.sha: $(SG_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(SG_BUILD)/final/final.gds: $(SG_BUILD)/final/gds.sha
	$(SG_ENV) $(PYTHON) flow/gds.py > $(SG_BUILD)/final/gds.log 2>&1

sg-gds: $(SG_BUILD)/final/final.gds

$(SG_BUILD)/views/inputs.sha: $(SG_BUILD)/final/final.odb $(SG_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) $(SG_SDC) FORCE
	$(content_stamp)

$(SG_BUILD)/views/$(TOP)_%.lib: $(SG_BUILD)/views/inputs.sha
	$(SG_ENV) VIEW_CORNER=$* $(call run_stage,views,$(SG_BUILD)/views/views_$*.log)

$(SG_BUILD)/views/$(TOP)_%.sdc: $(SG_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/shift.sdc
	$(SG_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(SG_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: sg-views
sg-views: $(foreach corner,$(VIEW_CORNERS),$(SG_BUILD)/views/$(TOP)_$(corner).lib) \
          $(foreach mode,func shift,$(SG_BUILD)/views/$(TOP)_$(mode).sdc)

sg-layout: sg-final sg-gds sg-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

sg-early: sg-src sg-place
	signoff run $(SG_CONFIG) --early $(SG_BUILD)/spares/spares.def --out $(SG_ROOT)/signoff/early -j 8

sg-signoff: sg-src sg-synth sg-layout
	signoff run $(SG_CONFIG) -j 6 --out $(SG_SIGNOFF)

# The same two steps as for the other layouts, against the patched RTL
sg-equiv-routed: sg-src
	$(SG_MAKE) equiv-routed

# ------------------------------------------------------------------
# Own checks on the release 1.5 layout
# ------------------------------------------------------------------

sg-check-floorplan:
	@mkdir -p $(SG_ROOT)/checks/floorplan
	@CHECK_DEF=$(SG_BUILD)/place/place.def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(SG_ROOT)/checks/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(SG_ROOT)/checks/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(SG_ROOT)/checks/floorplan/check.log \
	  || { echo "sg-check-floorplan: not passed, log in $(SG_ROOT)/checks/floorplan/check.log"; exit 1; }

# The abstract is release 1.0's, so the top's floorplan does not change.
sg-check-lef:
	@cmp $(FLOW_BUILD)/views/$(TOP).lef $(SG_BUILD)/views/$(TOP).lef \
	  && echo "sg-check-lef: PASS, release 1.5's LEF equals release 1.0's"

sg-checks: sg-src
	$(MAKE) sg-check-floorplan
	$(SG_MAKE) check-reset-x
	$(SG_MAKE) check-reset-start
	$(SG_MAKE) check-scan
	$(SG_MAKE) check-fanout
	$(SG_MAKE) check-vt
	$(SG_MAKE) check-clock-slew
	$(SG_MAKE) check-views
	$(SG_MAKE) reports
	$(SG_MAKE) check-hold-buffers
	$(SG_MAKE) clock-levels power-breakdown
	$(MAKE) sg-vt-classes sg-vt-classes-fault

sg-reports:
	$(SG_MAKE) reports

# The release 1.5 layout for the README
sg-picture: $(SG_BUILD)/final/final.def
	PICTURE_DEF=$(SG_BUILD)/final/final.def PICTURE_OUT=doc/layout_sg.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

# Checks that read the other chains' results, run once they are done:
# release 1.0's LEF and hold-buffer report, release 1.4's netlist for
# the cross runs and its layout for the paths at 800 ps, and the proof
# of the RTL against release 1.4's
sg-after-1.0:
	$(MAKE) sg-check-lef
	$(SG_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(BUILD)/reports
	$(MAKE) sg-cross sg-cross-fault
	$(MAKE) sg-paths-14 sg-paths-15 sg-path-classes sg-path-classes-fault
	$(MAKE) sg-equiv-rtl sg-equiv-rtl-fault

sg-all: sg-signoff
	$(MAKE) sg-equiv-routed
	$(MAKE) sg-checks

# CI: release 1.5's function on the patched RTL
sg-ci: sg-function

# ------------------------------------------------------------------
# Setup paths by class
# ------------------------------------------------------------------

# The worst 400 endpoints at SS after global placement, after placement
# and after the tree (placement parasitics), and at global route before
# and after repair
SG_PATH_LISTS := $(SG_BUILD)/global/paths.txt $(SG_BUILD)/place/path_list.txt $(SG_BUILD)/cts/path_list.txt \
                 $(SG_BUILD)/route/path_list_global.txt $(SG_BUILD)/route/path_list_repaired.txt

.PHONY: sg-path-classes sg-path-classes-fault sg-paths-14 sg-paths-15

sg-path-classes:
	@mkdir -p $(SG_ROOT)/reports
	@$(PYTHON) scripts/path_classes.py $(SG_PATH_LISTS) > $(SG_ROOT)/reports/path_classes.txt; status=$$?; \
	cat $(SG_ROOT)/reports/path_classes.txt; exit $$status

# A path list with the first path's start and end points renamed out of
# every class, and one cut inside a line: the report must refuse both.
sg-path-classes-fault:
	@rm -rf $(SG_ROOT)/reports/path_classes_fault && mkdir -p $(SG_ROOT)/reports/path_classes_fault
	@sed '1s/^\([^ ]*\) [^ ]* [^ ]* \([0-9]*\)$$/\1 u_nowhere.p\/QN u_nowhere.q\/D \2/' $(SG_BUILD)/cts/path_list.txt \
	  > $(SG_ROOT)/reports/path_classes_fault/renamed.txt
	@! cmp -s $(SG_BUILD)/cts/path_list.txt $(SG_ROOT)/reports/path_classes_fault/renamed.txt \
	  || { echo "sg-path-classes-fault: fault not placed"; exit 1; }
	@head -c 60 $(SG_BUILD)/cts/path_list.txt > $(SG_ROOT)/reports/path_classes_fault/cut.txt
	@for fault in renamed cut; do \
	  if $(PYTHON) scripts/path_classes.py $(SG_ROOT)/reports/path_classes_fault/$$fault.txt > $(SG_ROOT)/reports/path_classes_fault/$$fault.log; then \
	    echo "sg-path-classes-fault: the report passed the $$fault list"; exit 1; \
	  fi; \
	  grep '^path-classes: FAIL' $(SG_ROOT)/reports/path_classes_fault/$$fault.log || { echo "sg-path-classes-fault: no FAIL line on the $$fault list"; exit 1; }; \
	done; echo "sg-path-classes-fault: the report failed on both bad inputs, as it must"

# $(call sg_path_list,DEF,SPEF,NAME): the worst 400 endpoints of a
# routed layout at SS on its sign-off parasitics, grouped by class
define sg_path_list
	@rm -rf $(SG_ROOT)/paths_$(3) && mkdir -p $(SG_ROOT)/paths_$(3) $(SG_ROOT)/reports
	@PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(1) REPORT_SPEF=$(2) REPORT_CORNER=SS \
	  REPORT_OUT=$(SG_ROOT)/paths_$(3)/paths.txt REPORT_WORK=$(SG_ROOT)/paths_$(3)/liberty \
	  FUNC_SDC=$(SG_SDC) timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/path_list.tcl \
	  > $(SG_ROOT)/paths_$(3)/log 2>&1 || { tail -3 $(SG_ROOT)/paths_$(3)/log; echo "path list $(3): FAIL"; exit 1; }
	@$(PYTHON) scripts/path_classes.py $(SG_ROOT)/paths_$(3)/paths.txt > $(SG_ROOT)/reports/path_classes_$(3).txt; \
	status=$$?; cat $(SG_ROOT)/reports/path_classes_$(3).txt; exit $$status
endef

# Release 1.4's routed layout timed at 800 ps, the gap that the grade
# closes, and release 1.5's routed layout
sg-paths-14:
	$(call sg_path_list,$(DG_BUILD)/final/final.def,$(DG_SIGNOFF)/parasitics/SS.spef,1.4)

sg-paths-15:
	$(call sg_path_list,$(SG_BUILD)/final/final.def,$(SG_SIGNOFF)/parasitics/SS.spef,1.5)

# ------------------------------------------------------------------
# Vt by path class
# ------------------------------------------------------------------

# SLVT cells by the class of the worst setup path through them, with
# their leakage at the power test against their LVT twins', and the
# registers by Vt, on the sign-off run's parasitics and power
.PHONY: sg-vt-classes sg-vt-classes-fault

sg-vt-classes:
	@rm -rf $(SG_ROOT)/vt && mkdir -p $(SG_ROOT)/vt $(SG_ROOT)/reports
	@PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(SG_BUILD)/final/final.def REPORT_SPEF=$(SG_SIGNOFF)/parasitics/SS.spef \
	  REPORT_CORNER=SS REPORT_OUT=$(SG_ROOT)/vt/vt_paths.txt REPORT_WORK=$(SG_ROOT)/vt/liberty \
	  FUNC_SDC=$(SG_SDC) timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/vt_paths.tcl \
	  > $(SG_ROOT)/vt/log 2>&1 || { tail -3 $(SG_ROOT)/vt/log; echo "sg-vt-classes: FAIL"; exit 1; }
	@$(PYTHON) scripts/vt_classes.py $(SG_ROOT)/vt/vt_paths.txt $(SG_SIGNOFF)/power/instances.tsv \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM > $(SG_ROOT)/reports/vt_classes.txt; \
	status=$$?; cat $(SG_ROOT)/reports/vt_classes.txt; exit $$status

# The power table without one SLVT cell: the report must stop.
sg-vt-classes-fault:
	@rm -rf $(SG_ROOT)/vt_fault && mkdir -p $(SG_ROOT)/vt_fault
	@cell=$$(awk '$$1 == "slvt" { print $$2; exit }' $(SG_ROOT)/vt/vt_paths.txt); \
	test -n "$$cell" || { echo "sg-vt-classes-fault: no SLVT cell in $(SG_ROOT)/vt/vt_paths.txt"; exit 1; }; \
	awk -F'\t' -v cell="$$cell" '$$1 != cell' $(SG_SIGNOFF)/power/instances.tsv > $(SG_ROOT)/vt_fault/instances.tsv; \
	if $(PYTHON) scripts/vt_classes.py $(SG_ROOT)/vt/vt_paths.txt $(SG_ROOT)/vt_fault/instances.tsv \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM > $(SG_ROOT)/vt_fault/log 2>&1; then \
	  echo "sg-vt-classes-fault: the report passed a power table without $$cell"; exit 1; \
	elif grep "^vt-classes: FAIL, no power figure for $$cell" $(SG_ROOT)/vt_fault/log; then \
	  echo "sg-vt-classes-fault: the report failed on the bad input, as it must"; \
	else \
	  cat $(SG_ROOT)/vt_fault/log; echo "sg-vt-classes-fault: the report did not fail as expected"; exit 1; \
	fi
