# ==================================================================
# dg_gated.mk   Release 1.9: release 1.4 with each SRAM clock gated by
#               the macro's access enable
# ==================================================================

# Release 1.4's patched sources (build/dg/src) are copied, and the
# release's own files in dg_gated/ are laid over them: its two SRAM
# wrappers and its design.json. Release 1.4's bench, cases and model
# are used where release 1.4 builds them, unchanged. Releases 1.0 to
# 1.8 read nothing of it.
DG_GATED_ROOT    := $(BUILD)/dg_gated
DG_GATED_SRC     := $(DG_GATED_ROOT)/src
DG_GATED_BUILD   := $(DG_GATED_ROOT)/$(TOP)
DG_GATED_CONFIG  := signoff/$(TOP)_dg_gated.toml
DG_GATED_SIGNOFF := $(DG_GATED_ROOT)/signoff/$(TOP)
DG_GATED_FILES   := $(sort $(shell find dg_gated -type f 2>/dev/null))

DG_GATED_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DG_GATED_SRC)/design.json"))["files"]))')

.PHONY: dg-gated-src dg-gated-bench dg-gated-function dg-gated-synth dg-gated-bench-same dg-gated-bench-same-fault

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

$(DG_GATED_ROOT)/src.sha: $(DG_ROOT)/src.sha $(DG_GATED_FILES) FORCE
	$(content_stamp)

$(DG_GATED_SRC)/design.json: $(DG_GATED_ROOT)/src.sha $(DG_SRC)/design.json
	rm -rf $(DG_GATED_SRC) && mkdir -p $(DG_GATED_SRC)
	cp -r $(DG_SRC)/rtl $(DG_GATED_SRC)/
	cp -r dg_gated/. $(DG_GATED_SRC)/
	! grep -q 'build/dg/src/rtl/' $(DG_GATED_SRC)/design.json

dg-gated-src: $(DG_GATED_SRC)/design.json

# Release 1.9's design.json names release 1.4's bench, cases and model
# exactly as release 1.4's does: only the RTL files differ.
dg-gated-bench-same: dg-src
	@$(PYTHON) scripts/same_bench.py --label dg-gated-bench-same $(DG_SRC)/design.json dg_gated/design.json

# A copy whose bench runs one second longer must fail.
dg-gated-bench-same-fault: dg-src
	@mkdir -p $(DG_GATED_ROOT)/checks/bench_same
	@sed 's/"seconds": 40,/"seconds": 41,/' dg_gated/design.json > $(DG_GATED_ROOT)/checks/bench_same/design.json
	@! cmp -s dg_gated/design.json $(DG_GATED_ROOT)/checks/bench_same/design.json || { echo "dg-gated-bench-same-fault: fault not placed"; exit 1; }
	@$(PYTHON) scripts/same_bench.py --label dg-gated-bench-same $(DG_SRC)/design.json $(DG_GATED_ROOT)/checks/bench_same/design.json \
	  > $(DG_GATED_ROOT)/checks/bench_same/check.log 2>&1; \
	$(call check_caught,dg-gated-bench-same,$(DG_GATED_ROOT)/checks/bench_same/check.log)

# The locked bench alone, while the RTL is written
dg-gated-bench: dg-src dg-gated-src
	signoff run $(DG_GATED_CONFIG) --only lock,design,bench --out $(DG_GATED_ROOT)/signoff/bench -j 8

# The bench, coverage, mutants and the faults of the gates
dg-gated-function: dg-src dg-gated-src
	signoff run $(DG_GATED_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(DG_GATED_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(DG_GATED_BUILD)/synth/inputs.sha: $(DG_GATED_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@cat $(DG_GATED_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(DG_GATED_BUILD)/synth/synth.v: $(DG_GATED_BUILD)/synth/inputs.sha
	RTL_FILES="$(DG_GATED_RTL_FILES)" $(call run_synth,$(@D))

dg-gated-synth: $(DG_GATED_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------

# Release 1.4's flow variant, floorplan, pins, grid and spare grid. The
# clock stage puts each SRAM's own gate in the place of the driver
# beside its clock pin (SRAM_CLOCK_GATES=pin), and the route stage saves
# the database before hold repair (SAVE_PRE_HOLD). The route stage's
# power recovery changes no cell on this netlist (run M1a), so release
# 1.8's logic rule stands in for it (LOGIC_VT_RECOVERY). The recovery
# prices release 1.9's own workload run.
DG_GATED_POWER := $(DG_GATED_ROOT)/power/ports.vcd
DG_GATED_ENV   := FLOW_BUILD=$(DG_GATED_BUILD) FLOW_VARIANT=lp POWER_TEST_VCD=$(DG_GATED_POWER) SCAN_EN_DRIVERS=1 \
                  SAVE_PRE_HOLD=1 SRAM_CLOCK_GATES=pin LOGIC_VT_RECOVERY=1

# Every own check of the layout, run on the release 1.9 build folder
DG_GATED_MAKE = $(MAKE) --no-print-directory BUILD=$(DG_GATED_ROOT) RTL_FILES="$(DG_GATED_RTL_FILES)"

DG_GATED_STAGES := floorplan pins grid taps scan global stitch place spares cts route

dg_gated_floorplan_inputs := $(DG_GATED_BUILD)/synth/synth.v flow/flow.mk
dg_gated_pins_inputs      := $(DG_GATED_BUILD)/floorplan/floorplan.odb
dg_gated_grid_inputs      := $(DG_GATED_BUILD)/pins/pins.odb
dg_gated_taps_inputs      := $(DG_GATED_BUILD)/grid/grid.odb
dg_gated_scan_inputs      := $(DG_GATED_BUILD)/taps/taps.odb
dg_gated_global_inputs    := $(DG_GATED_BUILD)/scan/scan.odb
dg_gated_stitch_inputs    := $(DG_GATED_BUILD)/global/global.odb
dg_gated_place_inputs     := $(DG_GATED_BUILD)/stitch/stitch.odb
dg_gated_spares_inputs    := $(DG_GATED_BUILD)/place/place.odb
dg_gated_cts_inputs       := $(DG_GATED_BUILD)/spares/spares.odb flow/lp_clock.tcl flow/sram_hold.tcl
dg_gated_route_inputs     := $(DG_GATED_BUILD)/cts/cts.odb $(DG_GATED_POWER) flow/sram_hold.tcl

.PHONY: dg-gated-global dg-gated-place dg-gated-cts dg-gated-route dg-gated-final dg-gated-gds dg-gated-views
.PHONY: dg-gated-layout dg-gated-signoff dg-gated-early dg-gated-equiv-routed dg-gated-equiv-place dg-gated-equiv-place-fault dg-gated-picture dg-gated-all dg-gated-ci

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

define dg_gated_stage
$(DG_GATED_BUILD)/$(1)/inputs.sha: $(dg_gated_$(1)_inputs) flow/$(1).tcl flow/lp.mk flow/dg_gated.mk $(FLOW_COMMON) FORCE
	$$(content_stamp)

$(DG_GATED_BUILD)/$(1)/$(1).odb: $(DG_GATED_BUILD)/$(1)/inputs.sha
	$(DG_GATED_ENV) $$(call run_stage,$(1),$(DG_GATED_BUILD)/$(1)/$(1).log)
endef

$(foreach stage,$(DG_GATED_STAGES),$(eval $(call dg_gated_stage,$(stage))))

dg-gated-global: $(DG_GATED_BUILD)/global/global.odb
dg-gated-place: $(DG_GATED_BUILD)/spares/spares.odb
dg-gated-cts: $(DG_GATED_BUILD)/cts/cts.odb
dg-gated-route: $(DG_GATED_BUILD)/route/route.odb

$(DG_GATED_BUILD)/final/inputs.sha: $(DG_GATED_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(DG_GATED_BUILD)/final/final.odb: $(DG_GATED_BUILD)/final/inputs.sha
	$(DG_GATED_ENV) $(call run_stage,finish,$(DG_GATED_BUILD)/final/final.log)

$(DG_GATED_BUILD)/final/final.def $(DG_GATED_BUILD)/final/final.v $(DG_GATED_BUILD)/final/final.sdc: $(DG_GATED_BUILD)/final/final.odb ;

dg-gated-final: $(DG_GATED_BUILD)/final/final.odb

$(DG_GATED_BUILD)/final/gds.sha: $(DG_GATED_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(DG_GATED_BUILD)/final/final.gds: $(DG_GATED_BUILD)/final/gds.sha
	$(DG_GATED_ENV) $(PYTHON) flow/gds.py > $(DG_GATED_BUILD)/final/gds.log 2>&1

dg-gated-gds: $(DG_GATED_BUILD)/final/final.gds

$(DG_GATED_BUILD)/views/inputs.sha: $(DG_GATED_BUILD)/final/final.odb $(DG_GATED_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(DG_GATED_BUILD)/views/$(TOP)_%.lib: $(DG_GATED_BUILD)/views/inputs.sha
	$(DG_GATED_ENV) VIEW_CORNER=$* $(call run_stage,views,$(DG_GATED_BUILD)/views/views_$*.log)

$(DG_GATED_BUILD)/views/$(TOP)_%.sdc: $(DG_GATED_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	$(DG_GATED_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(DG_GATED_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: dg-gated-views
dg-gated-views: $(foreach corner,$(VIEW_CORNERS),$(DG_GATED_BUILD)/views/$(TOP)_$(corner).lib) \
                $(foreach mode,func shift,$(DG_GATED_BUILD)/views/$(TOP)_$(mode).sdc)

dg-gated-layout: dg-gated-final dg-gated-gds dg-gated-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

dg-gated-early: dg-src dg-gated-src dg-gated-place
	signoff run $(DG_GATED_CONFIG) --early $(DG_GATED_BUILD)/spares/spares.def --out $(DG_GATED_ROOT)/signoff/early -j 6

dg-gated-signoff: dg-src dg-gated-src dg-gated-synth dg-gated-layout
	signoff run $(DG_GATED_CONFIG) -j 6 --out $(DG_GATED_SIGNOFF)

# The same two steps as for the other layouts
dg-gated-equiv-routed: dg-gated-src
	$(DG_GATED_MAKE) equiv-routed

# The placed netlist, the last of the placement, against the RTL, and
# the same netlist with a changed gate, which the proof must refuse
dg-gated-equiv-place: dg-src dg-gated-src dg-gated-place
	$(DG_GATED_MAKE) equiv-spares

dg-gated-equiv-place-fault: dg-src dg-gated-src dg-gated-place
	$(DG_GATED_MAKE) equiv-spares-fault

# ------------------------------------------------------------------
# SRAM-input hold class, stage for stage against release 1.4
# ------------------------------------------------------------------

# Release 1.4 is laid out again in a scratch folder from its own
# synthesis, by release 1.4's stage rules, with the route stage saving
# its database and the SRAM-input class before hold repair
# (SAVE_PRE_HOLD). Its final DEF must equal release 1.4's, so the saved
# states are those of release 1.4's layout. Both the reference and
# release 1.9 are then reported at the clock stage (from cts.odb) and
# at global route before repair (from pre_hold.odb) by one script,
# flow/sram_hold_trace.tcl. Not part of make signoff: the reference
# lays release 1.4 out a second time.
DG_GATED_REFERENCE := $(DG_GATED_ROOT)/reference/$(TOP)
DG_GATED_HOLD      := $(DG_GATED_ROOT)/sram_hold
REFERENCE_DEF      ?= $(DG_BUILD)/final/final.def

# $(call sram_hold_trace,BUILD_DIR,STAGE,OUT)
sram_hold_trace = FLOW_BUILD=$(1) FLOW_VARIANT=lp TRACE_STAGE=$(2) TRACE_OUT=$(abspath $(3)) \
	$(call run_stage,sram_hold_trace,$(3:.txt=.log)) \
	|| { tail -n 5 $(3:.txt=.log); echo "sram hold trace: FAIL on $(1) at $(2)"; exit 1; }; \
	test -s $(3) || { echo "sram hold trace: no report from $(1) at $(2)"; exit 1; }

.PHONY: dg-gated-reference dg-gated-sram-hold

dg-gated-reference: dg-synth
	@test -f $(REFERENCE_DEF) || { echo "dg-gated-reference: no release 1.4 layout at $(REFERENCE_DEF)"; exit 1; }
	mkdir -p $(DG_GATED_REFERENCE)/synth
	cp -p $(DG_BUILD)/synth/inputs.sha $(DG_BUILD)/synth/synth.v $(DG_GATED_REFERENCE)/synth/
	SAVE_PRE_HOLD=1 $(MAKE) --no-print-directory DG_BUILD=$(DG_GATED_REFERENCE) dg-final
	@cmp $(REFERENCE_DEF) $(DG_GATED_REFERENCE)/final/final.def \
	  && echo "dg-gated-reference: the rebuilt final DEF equals release 1.4's ($$(sha256sum < $(REFERENCE_DEF) | cut -c1-16)...)" \
	  || { echo "dg-gated-reference: FAIL, the rebuilt final DEF differs from $(REFERENCE_DEF)"; exit 1; }
	@mkdir -p $(DG_GATED_HOLD)
	@$(call sram_hold_trace,$(DG_GATED_REFERENCE),cts,$(DG_GATED_HOLD)/release_1.4_cts.txt)
	@$(call sram_hold_trace,$(DG_GATED_REFERENCE),route,$(DG_GATED_HOLD)/release_1.4_route.txt)
	@cp $(DG_GATED_REFERENCE)/route/hold_deficit.txt $(DG_GATED_HOLD)/release_1.4_hold_deficit.txt

dg-gated-sram-hold: dg-gated-route
	@mkdir -p $(DG_GATED_HOLD)
	@$(call sram_hold_trace,$(DG_GATED_BUILD),cts,$(DG_GATED_HOLD)/release_1.9_cts.txt)
	@$(call sram_hold_trace,$(DG_GATED_BUILD),route,$(DG_GATED_HOLD)/release_1.9_route.txt)
	@cp $(DG_GATED_BUILD)/route/hold_deficit.txt $(DG_GATED_HOLD)/release_1.9_hold_deficit.txt
	@for file in $(DG_GATED_HOLD)/release_*_cts.txt $(DG_GATED_HOLD)/release_*_route.txt; do echo "== $$file"; cat $$file; done

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

dg-gated-picture: $(DG_GATED_BUILD)/final/final.def
	PICTURE_DEF=$(DG_GATED_BUILD)/final/final.def PICTURE_OUT=doc/layout_dg_gated.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_picture.tcl

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

dg-gated-all: dg-gated-signoff
	$(MAKE) dg-gated-equiv-routed
	$(MAKE) dg-gated-checks

# CI: the locked bench on the gated RTL is the step dggatedbench; here
# the flow through placement and the spare cells, with the floorplan
# check and its faults, the bench's sameness, the SRAM clock-edge count,
# the proof of the placed netlist with its fault and the early sign-off
dg-gated-ci: dg-gated-place
	$(MAKE) dg-gated-check-floorplan dg-gated-check-floorplan-fault
	$(MAKE) dg-gated-bench-same dg-gated-bench-same-fault
	$(MAKE) dg-gated-sram-edges
	$(MAKE) dg-gated-equiv-place dg-gated-equiv-place-fault
	$(MAKE) dg-gated-early

-include flow/dg_gated_checks.mk
