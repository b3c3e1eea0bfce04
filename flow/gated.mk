# ==================================================================
# gated.mk   Release 1.8: release 1.7 with each SRAM clock gated by
#            the macro's access enable
# ==================================================================

# Release 1.7's sources (build/m256/src) are copied, and the
# derivative's own files in gated/ are laid over them: its two SRAM
# wrappers and its design.json. Release 1.7's bench, cases and model
# are used where release 1.7 builds them, unchanged. Releases 1.0 to
# 1.7 read nothing of it.
GATED_ROOT    := $(BUILD)/gated
GATED_SRC     := $(GATED_ROOT)/src
GATED_BUILD   := $(GATED_ROOT)/$(TOP)
GATED_CONFIG  := signoff/$(TOP)_gated.toml
GATED_SIGNOFF := $(GATED_ROOT)/signoff/$(TOP)
GATED_FILES   := $(sort $(shell find gated -type f 2>/dev/null))

# Release 1.7's constraints: the ports, clocks and SRAM views are the
# same.
GATED_SDC       := $(M256_SDC)
GATED_SHIFT_SDC := $(M256_SHIFT_SDC)

GATED_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GATED_SRC)/design.json"))["files"]))')

.PHONY: gated-src gated-bench gated-function gated-synth gated-bench-same gated-bench-same-fault

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

$(GATED_ROOT)/src.sha: $(M256_ROOT)/src.sha $(GATED_FILES) FORCE
	$(content_stamp)

$(GATED_SRC)/design.json: $(GATED_ROOT)/src.sha $(M256_SRC)/design.json
	rm -rf $(GATED_SRC) && mkdir -p $(GATED_SRC)
	cp -r $(M256_SRC)/rtl $(GATED_SRC)/
	cp -r gated/. $(GATED_SRC)/
	! grep -q 'build/m256/src/rtl/' $(GATED_SRC)/design.json

gated-src: $(GATED_SRC)/design.json

# Release 1.8's design.json names release 1.7's bench, cases and model
# exactly as release 1.7's does: only the RTL files differ.
gated-bench-same:
	@$(PYTHON) scripts/same_bench.py m256/design.json gated/design.json

# A copy whose bench runs one second longer must fail.
gated-bench-same-fault:
	@mkdir -p $(GATED_ROOT)/checks/bench_same
	@sed 's/"seconds": 40,/"seconds": 41,/' gated/design.json > $(GATED_ROOT)/checks/bench_same/design.json
	@! cmp -s gated/design.json $(GATED_ROOT)/checks/bench_same/design.json || { echo "gated-bench-same-fault: fault not placed"; exit 1; }
	@$(PYTHON) scripts/same_bench.py m256/design.json $(GATED_ROOT)/checks/bench_same/design.json \
	  > $(GATED_ROOT)/checks/bench_same/check.log 2>&1; \
	$(call check_caught,gated-bench-same,$(GATED_ROOT)/checks/bench_same/check.log)

# The locked bench alone, while the RTL is written
gated-bench: m256-src gated-src
	signoff run $(GATED_CONFIG) --only lock,design,bench --out $(GATED_ROOT)/signoff/bench -j 8

# The bench, coverage, mutants and the faults of the gates
gated-function: m256-src gated-src
	signoff run $(GATED_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(GATED_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(GATED_BUILD)/synth/inputs.sha: $(GATED_SRC)/design.json tools/synth.tcl $(GATED_SDC) FORCE
	@mkdir -p $(@D)
	@cat $(GATED_SRC)/rtl/*.sv tools/synth.tcl $(GATED_SDC) | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(GATED_BUILD)/synth/synth.v: $(GATED_BUILD)/synth/inputs.sha
	RTL_FILES="$(GATED_RTL_FILES)" SYNTH_EXTRA_LIBS=fakeram7_256x256 FUNC_SDC=$(GATED_SDC) $(call run_synth,$(@D))

gated-synth: $(GATED_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------

# Release 1.7's flow on release 1.7's floorplan and pins (FLOORPLAN=m256).
# The clock stage builds each SRAM's feed through the macro's own gate
# (SRAM_CLOCK_GATES), and the route stage gives the logic with slack to
# RVT by the register rule (LOGIC_VT_RECOVERY), since the power recovery
# is taken back on this netlist. The recovery prices release 1.8's own
# workload run.
GATED_POWER := $(GATED_ROOT)/power/ports.vcd
GATED_ENV   := FLOW_BUILD=$(GATED_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(GATED_POWER) SCAN_EN_DRIVERS=1 \
               FLOORPLAN=m256 SAVE_PRE_HOLD=1 FUNC_SDC=$(GATED_SDC) SHIFT_SDC=$(GATED_SHIFT_SDC) SRAM_CLOCK_GATES=1 \
               LOGIC_VT_RECOVERY=1

# Every own check of the layout, run on the release 1.8 build folder
GATED_MAKE = $(MAKE) --no-print-directory BUILD=$(GATED_ROOT) RTL_FILES="$(GATED_RTL_FILES)" FLOORPLAN=m256 \
             FUNC_SDC=$(GATED_SDC) SHIFT_SDC=$(GATED_SHIFT_SDC) \
             EQUIV_EXTRA_LIBS=fakeram7_256x256

GATED_STAGES := floorplan pins grid taps scan global stitch place spares cts route

gated_script           = $(or $(gated_$(1)_script),$(1))
gated_floorplan_script := floorplan_m256

gated_floorplan_inputs := $(GATED_BUILD)/synth/synth.v flow/flow.mk
gated_pins_inputs      := $(GATED_BUILD)/floorplan/floorplan.odb
gated_grid_inputs      := $(GATED_BUILD)/pins/pins.odb
gated_taps_inputs      := $(GATED_BUILD)/grid/grid.odb
gated_scan_inputs      := $(GATED_BUILD)/taps/taps.odb
gated_global_inputs    := $(GATED_BUILD)/scan/scan.odb
gated_stitch_inputs    := $(GATED_BUILD)/global/global.odb
gated_place_inputs     := $(GATED_BUILD)/stitch/stitch.odb
gated_spares_inputs    := $(GATED_BUILD)/place/place.odb
gated_cts_inputs       := $(GATED_BUILD)/spares/spares.odb flow/lp_clock.tcl
gated_route_inputs     := $(GATED_BUILD)/cts/cts.odb $(GATED_POWER)

.PHONY: gated-global gated-place gated-cts gated-route gated-final gated-gds gated-views gated-layout
.PHONY: gated-signoff gated-early gated-equiv-routed gated-equiv-place gated-equiv-place-fault gated-picture gated-all gated-ci

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

define gated_stage
$(GATED_BUILD)/$(1)/inputs.sha: $(gated_$(1)_inputs) flow/$(call gated_script,$(1)).tcl flow/lp.mk flow/gated.mk $(FLOW_COMMON) $(GATED_SDC) $(GATED_SHIFT_SDC) FORCE
	$$(content_stamp)

$(GATED_BUILD)/$(1)/$(1).odb: $(GATED_BUILD)/$(1)/inputs.sha
	$(GATED_ENV) $$(call run_stage,$(call gated_script,$(1)),$(GATED_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(GATED_STAGES),$(eval $(call gated_stage,$(stage))))

gated-global: $(GATED_BUILD)/global/global.odb
gated-place: $(GATED_BUILD)/spares/spares.odb
gated-cts: $(GATED_BUILD)/cts/cts.odb
gated-route: $(GATED_BUILD)/route/route.odb

$(GATED_BUILD)/final/inputs.sha: $(GATED_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) $(GATED_SDC) FORCE
	$(content_stamp)

$(GATED_BUILD)/final/final.odb: $(GATED_BUILD)/final/inputs.sha
	$(GATED_ENV) $(call run_stage,finish,$(GATED_BUILD)/final/final.log)

$(GATED_BUILD)/final/final.def $(GATED_BUILD)/final/final.v $(GATED_BUILD)/final/final.sdc: $(GATED_BUILD)/final/final.odb ;

gated-final: $(GATED_BUILD)/final/final.odb

$(GATED_BUILD)/final/gds.sha: $(GATED_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(GATED_BUILD)/final/final.gds: $(GATED_BUILD)/final/gds.sha
	$(GATED_ENV) $(PYTHON) flow/gds.py > $(GATED_BUILD)/final/gds.log 2>&1

gated-gds: $(GATED_BUILD)/final/final.gds

$(GATED_BUILD)/views/inputs.sha: $(GATED_BUILD)/final/final.odb $(GATED_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) $(GATED_SDC) FORCE
	$(content_stamp)

$(GATED_BUILD)/views/$(TOP)_%.lib: $(GATED_BUILD)/views/inputs.sha
	$(GATED_ENV) VIEW_CORNER=$* $(call run_stage,views,$(GATED_BUILD)/views/views_$*.log)

$(GATED_BUILD)/views/$(TOP)_%.sdc: $(GATED_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%_m256.sdc
	$(GATED_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(GATED_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: gated-views
gated-views: $(foreach corner,$(VIEW_CORNERS),$(GATED_BUILD)/views/$(TOP)_$(corner).lib) \
             $(foreach mode,func shift,$(GATED_BUILD)/views/$(TOP)_$(mode).sdc)

gated-layout: gated-final gated-gds gated-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

gated-early: m256-src gated-src gated-place
	signoff run $(GATED_CONFIG) --early $(GATED_BUILD)/spares/spares.def --out $(GATED_ROOT)/signoff/early -j 6

gated-signoff: m256-src gated-src gated-synth gated-layout
	signoff run $(GATED_CONFIG) -j 6 --out $(GATED_SIGNOFF)

# The same two steps as for the other layouts
gated-equiv-routed: gated-src
	$(GATED_MAKE) equiv-routed

# The placed netlist, the last of the placement, against the RTL, and
# the same netlist with a changed gate, which the proof must refuse
gated-equiv-place: m256-src gated-src gated-place
	$(GATED_MAKE) equiv-spares

gated-equiv-place-fault: m256-src gated-src gated-place
	$(GATED_MAKE) equiv-spares-fault

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

gated-picture: $(GATED_BUILD)/final/final.def
	FLOORPLAN=m256 PICTURE_DEF=$(GATED_BUILD)/final/final.def PICTURE_OUT=doc/layout_gated.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

# ------------------------------------------------------------------
# Hand-off checks that read release 1.0's results
# ------------------------------------------------------------------

.PHONY: gated-check-lef gated-check-lef-fault gated-check-views gated-after-1.0

# The abstract keeps release 1.0's outline, pins and obstructions, so
# the whole file equals release 1.0's. The comparison must refuse a
# copy with one pin moved.
GATED_LEF := $(GATED_BUILD)/views/$(TOP).lef

gated-check-lef:
	@test -f $(M256_REFERENCE_LEF) || { echo "gated-check-lef: FAIL, no release 1.0 abstract at $(M256_REFERENCE_LEF)"; exit 1; }
	@cmp $(M256_REFERENCE_LEF) $(GATED_LEF) && echo "gated-check-lef: PASS, release 1.8's LEF equals release 1.0's"

# vec_valid 2 um north of the south edge must make the two differ.
gated-check-lef-fault:
	@rm -rf $(GATED_ROOT)/checks/lef_fault && mkdir -p $(GATED_ROOT)/checks/lef_fault
	@sed '/^  PIN vec_valid$$/,/^  END vec_valid$$/ s/^\( *RECT  *[0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/\1 2 \2 2.084 ;/' \
	  $(GATED_LEF) > $(GATED_ROOT)/checks/lef_fault/$(TOP).lef
	@! cmp -s $(GATED_LEF) $(GATED_ROOT)/checks/lef_fault/$(TOP).lef || { echo "gated-check-lef-fault: pin not moved"; exit 1; }
	@if cmp -s $(M256_REFERENCE_LEF) $(GATED_ROOT)/checks/lef_fault/$(TOP).lef; then \
	  echo "gated-check-lef-fault: the comparison passed a moved pin"; exit 1; \
	else \
	  echo "gated-check-lef-fault: the comparison failed on the moved pin, as it must"; \
	fi

gated-check-views:
	@test -f $(M256_REFERENCE_LEF) || { echo "gated-check-views: FAIL, no release 1.0 abstract at $(M256_REFERENCE_LEF)"; exit 1; }
	$(GATED_MAKE) check-views check-views-fault VIEWS_REFERENCE_LEF=$(abspath $(M256_REFERENCE_LEF))

gated-after-1.0:
	$(MAKE) gated-check-lef gated-check-lef-fault
	$(MAKE) gated-check-views
	$(MAKE) gated-sram-activity-fault
	$(GATED_CHECK_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(M256_BASELINE_REPORTS)

gated-all: gated-signoff
	$(MAKE) gated-equiv-routed
	$(MAKE) gated-checks

# CI: the locked bench on the gated RTL is the step gatedbench; here the
# flow through placement and the spare cells, with the floorplan check
# and its faults, the bench's sameness, the SRAM clock-edge count, the
# proof of the placed netlist and the early sign-off
gated-ci: gated-place
	$(MAKE) gated-check-floorplan gated-check-floorplan-fault
	$(MAKE) gated-bench-same gated-bench-same-fault
	$(MAKE) gated-sram-edges
	$(MAKE) gated-equiv-place
	$(MAKE) gated-early

-include flow/gated_checks.mk
