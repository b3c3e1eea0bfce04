# ==================================================================
# eco.mk   Release 1.1: functional ECO on the release 1.0 layout
# ==================================================================

ECO_ROOT    := $(BUILD)/eco
ECO_SRC     := $(ECO_ROOT)/src
ECO_BUILD   := $(ECO_ROOT)/$(TOP)
ECO_CONFIG  := signoff/$(TOP)_eco.toml
ECO_PATCH   := eco/label_tie.patch
ECO_SIGNOFF := $(ECO_ROOT)/signoff/$(TOP)
ECO_CONES   := $(ECO_BUILD)/cones

ECO_SOURCES := design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tests/cases/*.txt)
ECO_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Read at recipe time, once the patched copy exists
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Every own check of the layout, run on the ECO's build folder
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_ROOT) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-synth eco-cones eco-layout eco-gds eco-views eco-signoff eco-equiv-routed
.PHONY: eco-checks eco-check-floorplan eco-check-lef eco-cross eco-reports eco-function eco-all eco-picture

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

$(ECO_ROOT)/src.sha: $(ECO_SOURCES) $(ECO_PATCH) FORCE
	$(content_stamp)

$(ECO_SRC)/design.json: $(ECO_ROOT)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)

eco-src: $(ECO_SRC)/design.json

# ------------------------------------------------------------------
# Synthesis with the frozen script and settings
# ------------------------------------------------------------------

$(ECO_BUILD)/synth/inputs.sha: $(ECO_ROOT)/src.sha tools/synth.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha $(ECO_SRC)/design.json
	RTL_FILES="$(ECO_RTL_FILES)" $(call run_synth,$(@D))

eco-synth: $(ECO_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Cone comparison and the patch
# ------------------------------------------------------------------

# The paired proof of the new netlist against the old one must fail,
# and its differing points name the registers whose cones change. The
# old netlist with those cones replaced must then equal the new one.
$(ECO_CONES)/inputs.sha: $(FLOW_BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v flow/eco_cones.py FORCE
	$(content_stamp)

$(ECO_CONES)/patch.tcl: $(ECO_CONES)/inputs.sha
	@mkdir -p $(@D)
	@$(call run_netlist_proof,$(FLOW_BUILD)/synth/synth.v,$(ECO_BUILD)/synth/synth.v,$(@D),compare); status=$$?; \
	test $$status -eq 1 || { tail -5 $(@D)/compare.log; echo "eco-cones: exit status $$status, 1 (not equivalent) expected"; exit 1; }
	$(call differing_registers,$(@D),compare,$(@D)/registers.txt)
	$(PYTHON) flow/eco_cones.py --old $(FLOW_BUILD)/synth/synth.v --new $(ECO_BUILD)/synth/synth.v \
	  --lef $(ECO_LEFS) --registers $(@D)/registers.txt --out $(@D)
	@$(call run_netlist_proof,$(ECO_BUILD)/synth/synth.v,$(@D)/patched.v,$(@D),patched); status=$$?; \
	test $$status -eq 0 || { tail -5 $(@D)/patched.log; echo "eco-cones: the patched old netlist is not equal to the new one"; exit 1; }
	@grep -m 1 EQUIVALENT $(@D)/patched.log

eco-cones: $(ECO_CONES)/patch.tcl

# ------------------------------------------------------------------
# ECO stage on the release 1.0 final database
# ------------------------------------------------------------------

$(ECO_BUILD)/final/inputs.sha: $(FLOW_BUILD)/final/final.odb $(ECO_CONES)/patch.tcl flow/eco_apply.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/final/inputs.sha
	@mkdir -p $(ECO_BUILD)/eco
	FLOW_BUILD=$(ECO_BUILD) ECO_START=$(FLOW_BUILD)/final/final.odb ECO_PATCH=$(ECO_CONES)/patch.tcl \
	  $(call run_stage,eco_apply,$(ECO_BUILD)/eco/eco.log)

$(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final.v $(ECO_BUILD)/final/final.sdc: $(ECO_BUILD)/final/final.odb ;

$(ECO_BUILD)/final/gds.sha: $(ECO_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) FORCE
	$(content_stamp)

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final/gds.sha
	FLOW_BUILD=$(ECO_BUILD) $(PYTHON) flow/gds.py > $(ECO_BUILD)/final/gds.log 2>&1

$(ECO_BUILD)/views/inputs.sha: $(ECO_BUILD)/final/final.odb $(ECO_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(ECO_BUILD)/views/$(TOP)_%.lib: $(ECO_BUILD)/views/inputs.sha
	FLOW_BUILD=$(ECO_BUILD) VIEW_CORNER=$* $(call run_stage,views,$(ECO_BUILD)/views/views_$*.log)

$(ECO_BUILD)/views/$(TOP)_%.sdc: $(ECO_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	FLOW_BUILD=$(ECO_BUILD) VIEW_MODE=$* $(call run_stage,mode_sdc,$(ECO_BUILD)/views/sdc_$*.log)

eco-layout: $(ECO_BUILD)/final/final.odb
eco-gds: $(ECO_BUILD)/final/final.gds

.NOTPARALLEL: eco-views
eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(TOP)_$(corner).lib) \
           $(foreach mode,func shift,$(ECO_BUILD)/views/$(TOP)_$(mode).sdc)

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

eco-function: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py --check
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_ROOT)/signoff/function -j 8

eco-signoff: eco-src eco-synth eco-layout eco-gds eco-views
	signoff run $(ECO_CONFIG) -j 8 --out $(ECO_SIGNOFF)

# The same two steps as for the release 1.0 layout, against the patched RTL
eco-equiv-routed: eco-src
	$(ECO_MAKE) equiv-routed

# ------------------------------------------------------------------
# Own checks on the ECO layout
# ------------------------------------------------------------------

# The floorplan check reads the routed DEF, fill aside, since the ECO
# has no placement stage of its own.
eco-check-floorplan:
	@mkdir -p $(ECO_ROOT)/checks/floorplan
	@CHECK_DEF=$(ECO_BUILD)/final/final.def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(ECO_ROOT)/checks/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(ECO_ROOT)/checks/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(ECO_ROOT)/checks/floorplan/check.log \
	  || { echo "eco-check-floorplan: not passed, log in $(ECO_ROOT)/checks/floorplan/check.log"; exit 1; }

# A segment of one signal net is moved to M8 in a copy of the routed
# DEF, which the layer part of the check must refuse.
eco-check-floorplan-fault:
	@mkdir -p $(ECO_ROOT)/checks/floorplan_fault
	@awk '/^NETS / { inside = 1 } inside && !done && sub(/ROUTED M4 /, "ROUTED M8 ") { done = 1 } { print }' \
	  $(ECO_BUILD)/final/final.def > $(ECO_ROOT)/checks/floorplan_fault/final.def
	@! cmp -s $(ECO_BUILD)/final/final.def $(ECO_ROOT)/checks/floorplan_fault/final.def || { echo "eco-check-floorplan-fault: fault not placed"; exit 1; }
	@if CHECK_DEF=$(ECO_ROOT)/checks/floorplan_fault/final.def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(ECO_ROOT)/checks/floorplan_fault/check.log 2>&1; then \
	  echo "eco-check-floorplan-fault: the check passed a wire on M8"; exit 1; \
	elif grep '^FAIL  signal pins and wires' $(ECO_ROOT)/checks/floorplan_fault/check.log; then \
	  echo "eco-check-floorplan-fault: the check failed on the bad input, as it must"; \
	else \
	  echo "eco-check-floorplan-fault: the check failed for another reason"; exit 1; \
	fi

# The ECO keeps the block's outline, pins and blockages.
eco-check-lef:
	@cmp $(FLOW_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef \
	  && echo "eco-check-lef: PASS, the ECO's LEF equals release 1.0's"

eco-checks: eco-src
	$(MAKE) eco-check-floorplan eco-check-floorplan-fault eco-check-lef
	$(ECO_MAKE) check-reset-x
	$(ECO_MAKE) check-reset-start
	$(ECO_MAKE) check-scan
	$(ECO_MAKE) check-fanout
	$(ECO_MAKE) check-vt
	$(ECO_MAKE) check-clock-slew
	$(ECO_MAKE) check-views

eco-reports:
	$(ECO_MAKE) reports

# The release 1.1 layout for the README
eco-picture: $(ECO_BUILD)/final/final.def
	PICTURE_DEF=$(ECO_BUILD)/final/final.def QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_picture.tcl

eco-all: eco-signoff
	$(MAKE) eco-equiv-routed
	$(MAKE) eco-checks
	$(MAKE) eco-cross eco-cross-fault
	$(MAKE) eco-reports
