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
# Placement packs the logic to 90% where it gathers, which took the
# routed wire from 281 to 271 mm, and leaf clusters of up to 32
# registers within 80 um keep the clock tree to release 1.4's size on
# that denser placement (run record H1, runs H1c and H1d).
EAST_PLACE     := PLACE_DENSITY=0.90
EAST_TREE      := CTS_OPTIONS="-sink_clustering_size 32 -sink_clustering_max_diameter 80"

# The route stage's Vt recovery took 370 of 899 SLVT cells back to LVT
# for 14 uW and 0.03 ps of setup (run H1e).
EAST_ENV       := FLOW_BUILD=$(EAST_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(EAST_POWER) SCAN_EN_DRIVERS=1 \
                  FLOORPLAN=east CORE_SIZE="$(EAST_CORE_SIZE)" $(EAST_PLACE) $(EAST_TREE) VT_RECOVERY=1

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
.PHONY: east-layout east-signoff east-early east-equiv-routed east-equiv-place east-equiv-place-fault east-picture east-placed-picture east-all east-ci

# ------------------------------------------------------------------
# Sources, those of release 1.4
# ------------------------------------------------------------------

$(EAST_ROOT)/src.sha: $(DG_ROOT)/src.sha flow/east.mk FORCE
	$(content_stamp)

$(EAST_SRC)/design.json: $(EAST_ROOT)/src.sha $(DG_SRC)/design.json
	rm -rf $(EAST_SRC) && mkdir -p $(EAST_SRC)
	cp -r $(DG_SRC)/rtl $(DG_SRC)/model $(DG_SRC)/tb $(DG_SRC)/tests $(DG_SRC)/design.json $(EAST_SRC)/
	sed -i 's|build/dg/src/|build/east/src/|g' $(EAST_SRC)/design.json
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
	signoff run $(EAST_CONFIG) --early $(EAST_BUILD)/spares/spares.def --out $(EAST_ROOT)/signoff/early -j 8

east-signoff: east-src east-synth east-layout
	signoff run $(EAST_CONFIG) -j 6 --out $(EAST_SIGNOFF)

# The same two steps as for the other layouts
east-equiv-routed: east-src
	$(EAST_MAKE) equiv-routed

# The placed netlist, the last of the placement, against the RTL, and
# the same netlist with a changed gate, which the proof must refuse
east-equiv-place: east-src east-place
	$(EAST_MAKE) equiv-spares

east-equiv-place-fault: east-src east-place
	$(EAST_MAKE) equiv-spares-fault

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# The placed cells coloured by the unit that owns them, for the record
east-placed-picture: $(EAST_BUILD)/place/place.def
	$(PYTHON) scripts/unit_picture.py $(EAST_BUILD)/place/place.v $(EAST_BUILD)/place/place.def doc/placed_east.png \
	  --lef-dir $(PLATFORM_DIR)/lef

east-picture: $(EAST_BUILD)/final/final.def
	PICTURE_DEF=$(EAST_BUILD)/final/final.def PICTURE_OUT=doc/layout_east.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

# ------------------------------------------------------------------
# Middle band
# ------------------------------------------------------------------

# The band carries the filters of all four lanes and the three SADs,
# 2,483 um2 at synthesis (make east-unit-areas), about 2,730 um2 once
# placed with 10% growth: 44% of the band's 6,176 um2 over its full
# width. The bound leaves room for the glue logic that the placer adds.
EAST_BAND_BOUND := 50

.PHONY: east-unit-areas east-band-density east-band-density-fault

east-unit-areas: $(EAST_BUILD)/synth/synth.v
	@mkdir -p $(EAST_ROOT)/reports
	@$(PYTHON) scripts/unit_areas.py $(EAST_BUILD)/synth/synth.v --lef-dir $(PLATFORM_DIR)/lef \
	  > $(EAST_ROOT)/reports/unit_areas.txt; status=$$?; cat $(EAST_ROOT)/reports/unit_areas.txt; exit $$status

# At global placement, after placement and at global route
east-band-density:
	@mkdir -p $(EAST_ROOT)/reports
	@for stage in global/global place/place route/route; do \
	  $(PYTHON) scripts/band_density.py $(EAST_BUILD)/$$stage.def --lef-dir $(PLATFORM_DIR)/lef \
	    --bound $(EAST_BAND_BOUND) || exit 1; \
	done > $(EAST_ROOT)/reports/band_density.txt; status=$$?; cat $(EAST_ROOT)/reports/band_density.txt; exit $$status

# A bound below the placed density must fail.
east-band-density-fault:
	@if $(PYTHON) scripts/band_density.py $(EAST_BUILD)/place/place.def --lef-dir $(PLATFORM_DIR)/lef \
	  --bound 20 > $(EAST_ROOT)/reports/band_density_fault.txt 2>&1; then \
	  echo "east-band-density-fault: the report passed a band over its bound"; exit 1; \
	elif grep '^band-density: FAIL, [0-9.]*% against a bound of 20.0%' $(EAST_ROOT)/reports/band_density_fault.txt; then \
	  echo "east-band-density-fault: the report failed on the bad input, as it must"; \
	else \
	  cat $(EAST_ROOT)/reports/band_density_fault.txt; echo "east-band-density-fault: the report did not fail as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Fill skid-buffer class
# ------------------------------------------------------------------

# Hold of the gather paths at SS and FF on the sign-off parasitics, and
# the hold buffers of the skid-buffer class counted as one
east_gather = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(EAST_BUILD)/final/final.def \
	REPORT_SPEF=$(EAST_SIGNOFF)/parasitics/$(1).spef REPORT_CORNER=$(1) \
	REPORT_OUT=$(EAST_ROOT)/paths/gather_$(1).txt REPORT_WORK=$(EAST_ROOT)/paths/liberty_$(1) \
	timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/gather_paths.tcl > $(EAST_ROOT)/paths/gather_$(1).log 2>&1 \
	|| { tail -3 $(EAST_ROOT)/paths/gather_$(1).log; echo "east-skid-class: FAIL on the gather paths at $(1)"; exit 1; }

.PHONY: east-skid-class east-skid-class-fault

east-skid-class:
	@rm -rf $(EAST_ROOT)/paths && mkdir -p $(EAST_ROOT)/paths $(EAST_ROOT)/reports
	@$(call east_gather,SS)
	@$(call east_gather,FF)
	@tail -n +5 $(EAST_ROOT)/paths/gather_FF.txt
	@$(PYTHON) scripts/skid_class.py $(EAST_ROOT)/reports/hold_buffers_list.txt $(EAST_ROOT)/paths/gather_FF.txt \
	  > $(EAST_ROOT)/reports/skid_class.txt; status=$$?; cat $(EAST_ROOT)/reports/skid_class.txt; exit $$status

# The class read from the SS report must fail.
east-skid-class-fault:
	@if $(PYTHON) scripts/skid_class.py $(EAST_ROOT)/reports/hold_buffers_list.txt $(EAST_ROOT)/paths/gather_SS.txt \
	  > $(EAST_ROOT)/reports/skid_class_fault.txt 2>&1; then \
	  echo "east-skid-class-fault: the report passed hold paths at SS"; exit 1; \
	elif grep '^skid-class: FAIL, .* is not a report at FF' $(EAST_ROOT)/reports/skid_class_fault.txt; then \
	  echo "east-skid-class-fault: the report failed on the bad input, as it must"; \
	else \
	  cat $(EAST_ROOT)/reports/skid_class_fault.txt; echo "east-skid-class-fault: the report did not fail as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Own checks on the release 1.6 layout
# ------------------------------------------------------------------

.PHONY: east-checks east-reports east-rtl-tree east-rtl-tree-fault east-check-lef east-check-lef-fault east-lef east-after-1.0

east-checks: east-src
	$(MAKE) east-check-floorplan east-check-floorplan-fault
	$(EAST_MAKE) check-reset-x
	$(EAST_MAKE) check-reset-start
	$(EAST_MAKE) check-scan
	$(EAST_MAKE) check-fanout
	$(EAST_MAKE) check-vt
	$(EAST_MAKE) check-clock-slew
	$(EAST_MAKE) check-views check-views-fault
	$(EAST_MAKE) reports
	$(EAST_MAKE) check-hold-buffers
	$(EAST_MAKE) clock-levels power-breakdown
	$(MAKE) east-unit-areas east-band-density east-band-density-fault
	$(MAKE) east-skid-class east-skid-class-fault east-skid-arrivals east-skid-arrivals-fault

east-reports:
	$(EAST_MAKE) reports

# The derivative's RTL is release 1.4's: the two trees must be equal
# file for file, and a changed copy must differ.
east-rtl-tree: east-src
	@diff -r $(DG_SRC)/rtl $(EAST_SRC)/rtl && echo "east-rtl-tree: PASS, release 1.6's RTL equals release 1.4's file for file"

east-rtl-tree-fault: east-src
	@rm -rf $(EAST_ROOT)/checks/rtl_fault && mkdir -p $(EAST_ROOT)/checks/rtl_fault
	@cp -r $(EAST_SRC)/rtl $(EAST_ROOT)/checks/rtl_fault/
	@sed -i 's/| spare_valid | result_valid;/| result_valid;/' $(EAST_ROOT)/checks/rtl_fault/rtl/occ_res_out.sv
	@if diff -r -q $(DG_SRC)/rtl $(EAST_ROOT)/checks/rtl_fault/rtl; then \
	  echo "east-rtl-tree-fault: the comparison passed a changed tree"; exit 1; \
	else \
	  echo "east-rtl-tree-fault: the comparison failed on the changed tree, as it must"; \
	fi

# The derivative has an abstract of its own. The committed copy carries
# a comment header and must equal the built one below it.
EAST_LEF := views/$(TOP)_east.lef

east-lef: $(EAST_BUILD)/views/$(TOP)_ss.lib
	@mkdir -p $(dir $(EAST_LEF))
	@{ echo "# $(notdir $(EAST_LEF))   Abstract of release 1.6, the east-facing layout"; \
	   echo "# Generated by make east-lef from the routed layout's views; not edited by hand"; \
	   grep -v '^\#' $(EAST_BUILD)/views/$(TOP).lef; } > $(EAST_LEF)

# The two are compared without their comment lines, since the built one
# names the tool that wrote it.
east_lef_body = cmp -s <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2))

east-check-lef:
	@test -f $(EAST_LEF) || { echo "east-check-lef: FAIL, no committed abstract at $(EAST_LEF)"; exit 1; }
	@$(call east_lef_body,$(EAST_LEF),$(EAST_BUILD)/views/$(TOP).lef) \
	  && echo "east-check-lef: PASS, the committed abstract equals the built one" \
	  || { echo "east-check-lef: FAIL, $(EAST_LEF) differs from $(EAST_BUILD)/views/$(TOP).lef"; exit 1; }
	@test -f $(FLOW_BUILD)/views/$(TOP).lef || { echo "east-check-lef: FAIL, no release 1.0 abstract at $(FLOW_BUILD)/views/$(TOP).lef"; exit 1; }
	@! cmp -s $(FLOW_BUILD)/views/$(TOP).lef $(EAST_BUILD)/views/$(TOP).lef \
	  && echo "east-check-lef: PASS, the abstract differs from release 1.0's, which keeps its own" \
	  || { echo "east-check-lef: FAIL, the derivative's abstract equals release 1.0's"; exit 1; }

east-check-lef-fault:
	@rm -rf $(EAST_ROOT)/checks/lef_fault && mkdir -p $(EAST_ROOT)/checks/lef_fault
	@sed '0,/^  PIN res_valid$$/s//  PIN res_valyd/' $(EAST_LEF) > $(EAST_ROOT)/checks/lef_fault/$(TOP)_east.lef
	@if $(call east_lef_body,$(EAST_ROOT)/checks/lef_fault/$(TOP)_east.lef,$(EAST_BUILD)/views/$(TOP).lef); then \
	  echo "east-check-lef-fault: the comparison passed a changed abstract"; exit 1; \
	else \
	  echo "east-check-lef-fault: the comparison failed on the changed abstract, as it must"; \
	fi

# Checks that read the other chains' results: release 1.0's LEF and
# hold-buffer report, and release 1.4's sources
east-after-1.0:
	$(MAKE) east-check-lef east-check-lef-fault
	$(EAST_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(BUILD)/reports
	$(MAKE) east-rtl-tree east-rtl-tree-fault

east-all: east-signoff
	$(MAKE) east-equiv-routed
	$(MAKE) east-checks

# CI: the flow through placement with the floorplan check, its faults,
# the unit areas, the band density, the proof of the placed netlist and
# the early sign-off
east-ci: east-place
	$(MAKE) east-check-floorplan east-check-floorplan-fault
	$(MAKE) east-unit-areas
	@for stage in global/global place/place; do \
	  $(PYTHON) scripts/band_density.py $(EAST_BUILD)/$$stage.def --lef-dir $(PLATFORM_DIR)/lef --bound $(EAST_BAND_BOUND) || exit 1; \
	done
	$(MAKE) east-band-density-fault
	$(MAKE) east-equiv-place
	$(MAKE) east-early

# ------------------------------------------------------------------
# Landing entry's clock
# ------------------------------------------------------------------

# Mean clock arrival at FF of the landing and older entries on the
# sign-off parasitics. The landing entry may clock at most 13 ps ahead
# of the older entry, whose hold from the landing entry pays for it.
EAST_LEAD_BOUND := 13

east_arrivals = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(EAST_BUILD)/final/final.def \
	REPORT_SPEF=$(EAST_SIGNOFF)/parasitics/FF.spef REPORT_CORNER=FF REPORT_OUT=$(1) LEAD_BOUND_PS=$(2) \
	timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/skid_arrivals.tcl

.PHONY: east-skid-arrivals east-skid-arrivals-fault

east-skid-arrivals:
	@mkdir -p $(EAST_ROOT)/reports
	@$(call east_arrivals,$(EAST_ROOT)/reports/skid_arrivals.txt,$(EAST_LEAD_BOUND)) > $(EAST_ROOT)/reports/skid_arrivals.log 2>&1; \
	status=$$?; cat $(EAST_ROOT)/reports/skid_arrivals.txt 2>/dev/null; grep '^skid-arrivals:' $(EAST_ROOT)/reports/skid_arrivals.log \
	  || { tail -3 $(EAST_ROOT)/reports/skid_arrivals.log; echo "east-skid-arrivals: FAIL, no verdict"; exit 1; }; exit $$status

# A bound below the measured lead must fail.
east-skid-arrivals-fault:
	@mkdir -p $(EAST_ROOT)/reports
	@if $(call east_arrivals,$(EAST_ROOT)/reports/skid_arrivals_fault.txt,-40) > $(EAST_ROOT)/reports/skid_arrivals_fault.log 2>&1; then \
	  echo "east-skid-arrivals-fault: the report passed a lead over its bound"; exit 1; \
	elif grep '^skid-arrivals: FAIL, the landing entry clocks' $(EAST_ROOT)/reports/skid_arrivals_fault.log; then \
	  echo "east-skid-arrivals-fault: the report failed on the bad input, as it must"; \
	else \
	  tail -3 $(EAST_ROOT)/reports/skid_arrivals_fault.log; echo "east-skid-arrivals-fault: the report did not fail as expected"; exit 1; \
	fi
