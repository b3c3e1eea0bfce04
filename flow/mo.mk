# ==================================================================
# mo.mk   Release 1.3: metal-only ECO on release 1.2's spare cells
# ==================================================================

# Release 1.1's patched sources get the FORCE_NORMAL patch in a copy of
# their own. The routed release 1.2 database takes the new terms on its
# spare cells, with new wiring on M2 to M7 alone. The stages read
# release 1.2's libraries (FLOW_VARIANT=lp), since its cells are kept.
MO_ROOT    := $(BUILD)/mo
MO_SRC     := $(MO_ROOT)/src
MO_BUILD   := $(MO_ROOT)/$(TOP)
MO_CONFIG  := signoff/$(TOP)_mo.toml
MO_PATCH   := eco/force_normal.patch
MO_SIGNOFF := $(MO_ROOT)/signoff/$(TOP)
MO_START   := $(LP_BUILD)/final/final.odb
MO_ENV     := FLOW_BUILD=$(MO_BUILD) FLOW_VARIANT=lp
MO_TECH    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

MO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MO_SRC)/design.json"))["files"]))')

# Every own check of the layout, run on the release 1.3 build folder
MO_MAKE = $(MAKE) --no-print-directory BUILD=$(MO_ROOT) RTL_FILES="$(MO_RTL_FILES)" \
          SPARES_IN_USE=$(MO_BUILD)/eco/in_use.txt

.PHONY: mo-src mo-function mo-synth mo-eco mo-gds mo-views mo-layout mo-signoff mo-equiv-routed
.PHONY: mo-checks mo-check-floorplan mo-check-lef mo-reports mo-paths mo-masks mo-masks-fault
.PHONY: mo-cross mo-picture mo-eco-picture mo-after-1.0 mo-all

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

$(MO_ROOT)/src.sha: $(ECO_ROOT)/src.sha $(MO_PATCH) FORCE
	$(content_stamp)

$(MO_SRC)/design.json: $(MO_ROOT)/src.sha $(ECO_SRC)/design.json
	rm -rf $(MO_SRC) && mkdir -p $(MO_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/design.json $(MO_SRC)/
	patch -p1 -s -d $(MO_SRC) < $(MO_PATCH)

mo-src: $(MO_SRC)/design.json

# The model's self-test, which must fail once on a corrupted value, and
# its cases; then the bench, coverage and the two faults on the patched
# RTL
mo-function: mo-src
	cd $(MO_SRC) && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py --check
	@cd $(MO_SRC) && ! $(PYTHON) model/test_model.py --inject-error > inject.log 2>&1 \
	  && grep -q '^[0-9]* passed, 1 failed$$' inject.log \
	  || { echo "mo-function: the self-test did not fail on exactly one corrupted value"; exit 1; }
	signoff run $(MO_CONFIG) --only lock,design,bench,coverage,faults --out $(MO_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis of the patched RTL, for the proofs and sign-off
# ------------------------------------------------------------------

# The stamp reads the RTL alone, so that a change of the cases does not
# synthesize again.
$(MO_BUILD)/synth/inputs.sha: $(MO_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@cat $(MO_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MO_BUILD)/synth/synth.v: $(MO_BUILD)/synth/inputs.sha
	RTL_FILES="$(MO_RTL_FILES)" $(call run_synth,$(@D))

mo-synth: $(MO_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# ECO stage on the release 1.2 final database
# ------------------------------------------------------------------

$(MO_BUILD)/eco/inputs.sha: $(MO_START) flow/mo_connect.tcl flow/mo_route.tcl flow/mo_splice.py flow/mo_finish.tcl \
                            $(FLOW_COMMON) FORCE
	$(content_stamp)

$(MO_BUILD)/final/final.odb: $(MO_BUILD)/eco/inputs.sha
	MO_START=$(MO_START) $(MO_ENV) $(call run_stage,mo_connect,$(MO_BUILD)/eco/connect.log)
	$(MO_ENV) $(call run_stage,mo_route,$(MO_BUILD)/eco/route.log)
	awk '/^VIA /{ print $$2 }' $(MO_TECH) > $(MO_BUILD)/eco/tech_vias.txt
	$(PYTHON) flow/mo_splice.py --connected $(MO_BUILD)/eco/connected.def --routed $(MO_BUILD)/eco/routed.def \
	  --nets $(MO_BUILD)/eco/nets.txt --tech-vias $(MO_BUILD)/eco/tech_vias.txt --out $(MO_BUILD)/eco/final.def
	@mkdir -p $(MO_BUILD)/final
	$(MO_ENV) $(call run_stage,mo_finish,$(MO_BUILD)/final/final.log)

$(MO_BUILD)/final/final.def $(MO_BUILD)/final/final.v $(MO_BUILD)/final/final.sdc: $(MO_BUILD)/final/final.odb ;
$(MO_BUILD)/eco/in_use.txt: $(MO_BUILD)/final/final.odb ;

mo-eco: $(MO_BUILD)/final/final.odb

$(MO_BUILD)/final/gds.sha: $(MO_BUILD)/final/final.def $(filter-out $(FLOW_BUILD)/final/final.def,$(gds_inputs)) \
                           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds FORCE
	$(content_stamp)

$(MO_BUILD)/final/final.gds: $(MO_BUILD)/final/gds.sha
	$(MO_ENV) $(PYTHON) flow/gds.py > $(MO_BUILD)/final/gds.log 2>&1

mo-gds: $(MO_BUILD)/final/final.gds

$(MO_BUILD)/views/inputs.sha: $(MO_BUILD)/final/final.odb $(MO_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(MO_BUILD)/views/$(TOP)_%.lib: $(MO_BUILD)/views/inputs.sha
	$(MO_ENV) VIEW_CORNER=$* $(call run_stage,views,$(MO_BUILD)/views/views_$*.log)

$(MO_BUILD)/views/$(TOP)_%.sdc: $(MO_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	$(MO_ENV) VIEW_MODE=$* $(call run_stage,mode_sdc,$(MO_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: mo-views
mo-views: $(foreach corner,$(VIEW_CORNERS),$(MO_BUILD)/views/$(TOP)_$(corner).lib) \
          $(foreach mode,func shift,$(MO_BUILD)/views/$(TOP)_$(mode).sdc)

mo-layout: mo-eco mo-gds mo-views

# ------------------------------------------------------------------
# Sign-off and proofs
# ------------------------------------------------------------------

mo-signoff: mo-src mo-synth mo-layout
	signoff run $(MO_CONFIG) -j 7 --out $(MO_SIGNOFF)

# The same two steps as for the other layouts, against the patched RTL
mo-equiv-routed: mo-src
	$(MO_MAKE) equiv-routed

# ------------------------------------------------------------------
# Own checks on the release 1.3 layout
# ------------------------------------------------------------------

# The floorplan check reads the routed DEF, fill aside, since the ECO
# has no placement stage of its own.
mo-check-floorplan:
	@mkdir -p $(MO_ROOT)/checks/floorplan
	@CHECK_DEF=$(MO_BUILD)/final/final.def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(MO_ROOT)/checks/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(MO_ROOT)/checks/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(MO_ROOT)/checks/floorplan/check.log \
	  || { echo "mo-check-floorplan: not passed, log in $(MO_ROOT)/checks/floorplan/check.log"; exit 1; }

# The abstract is release 1.0's, so the top's floorplan does not change.
mo-check-lef:
	@cmp $(FLOW_BUILD)/views/$(TOP).lef $(MO_BUILD)/views/$(TOP).lef \
	  && echo "mo-check-lef: PASS, release 1.3's LEF equals release 1.0's"

mo-checks: mo-src
	$(MAKE) mo-check-floorplan
	$(MO_MAKE) check-reset-x
	$(MO_MAKE) check-reset-start
	$(MO_MAKE) check-scan
	$(MO_MAKE) check-fanout
	$(MO_MAKE) check-vt
	$(MO_MAKE) check-clock-slew
	$(MO_MAKE) check-views
	$(MO_MAKE) reports
	$(MO_MAKE) check-hold-buffers
	$(MO_MAKE) clock-levels power-breakdown

mo-reports:
	$(MO_MAKE) reports

# Checks that read release 1.0's results, run once both chains are done
mo-after-1.0:
	$(MAKE) mo-check-lef
	$(MO_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(BUILD)/reports

# ------------------------------------------------------------------
# Paths that the ECO changes, before and after
# ------------------------------------------------------------------

# Setup at SS and hold at FF on release 1.2 and 1.3, each with its own
# sign-off parasitics
mo_paths = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(1)/$(TOP)/final/final.def \
	REPORT_SPEF=$(1)/signoff/$(TOP)/parasitics/$(2).spef REPORT_CORNER=$(2) $(3) \
	REPORT_OUT=$(MO_ROOT)/paths/$(4)_$(2).txt REPORT_WORK=$(MO_ROOT)/paths/liberty_$(4)_$(2) \
	timeout 1200 openroad -no_init -no_splash -exit -threads 4 scripts/mo_paths.tcl > $(MO_ROOT)/paths/$(4)_$(2).log 2>&1 \
	|| { tail -3 $(MO_ROOT)/paths/$(4)_$(2).log; echo "mo-paths: FAIL on $(4) at $(2)"; exit 1; }

mo-paths:
	@rm -rf $(MO_ROOT)/paths && mkdir -p $(MO_ROOT)/paths
	@$(call mo_paths,$(LP_ROOT),SS,,release_1.2)
	@$(call mo_paths,$(LP_ROOT),FF,,release_1.2)
	@$(call mo_paths,$(MO_ROOT),SS,REPORT_IN_USE=$(MO_BUILD)/eco/in_use.txt,release_1.3)
	@$(call mo_paths,$(MO_ROOT),FF,REPORT_IN_USE=$(MO_BUILD)/eco/in_use.txt,release_1.3)
	@for file in $(MO_ROOT)/paths/release_*.txt; do echo "== $$file"; tail -n +5 $$file; done

# ------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------

# Layers that differ between release 1.2's and release 1.3's GDS. Any
# layer below V1 fails it.
mo-masks: $(MO_BUILD)/final/final.gds
	@mkdir -p $(MO_ROOT)/masks
	@$(PYTHON) scripts/mask_diff.py $(LP_BUILD)/final/final.gds $(MO_BUILD)/final/final.gds \
	  --report $(MO_ROOT)/masks/masks_1.2_1.3.txt > $(MO_ROOT)/masks/masks.log 2>&1; status=$$?; \
	cat $(MO_ROOT)/masks/masks.log; test $$status -eq 0

# Release 1.0 against 1.1, a base-layer ECO, must fail on base layers.
mo-masks-fault:
	@mkdir -p $(MO_ROOT)/masks
	@if $(PYTHON) scripts/mask_diff.py $(FLOW_BUILD)/final/final.gds $(ECO_BUILD)/final/final.gds \
	  > $(MO_ROOT)/masks/fault.log 2>&1; then \
	  echo "mo-masks-fault: the check passed releases 1.0 and 1.1"; exit 1; \
	elif grep '^mask_diff: FAIL, base layers differ' $(MO_ROOT)/masks/fault.log; then \
	  echo "mo-masks-fault: the check failed on the bad input, as it must"; \
	else \
	  tail -3 $(MO_ROOT)/masks/fault.log; echo "mo-masks-fault: the check failed for another reason"; exit 1; \
	fi

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# The spare cells in use and the nets that the ECO routed
mo-eco-picture: $(MO_BUILD)/final/final.def
	@mkdir -p $(MO_ROOT)/picture
	area=$$($(PYTHON) flow/mo_picture.py $(MO_BUILD)/final/final.def $(MO_BUILD)/eco/in_use.txt \
	  $(MO_BUILD)/eco/nets.txt $(MO_ROOT)/picture/eco.def) && \
	PICTURE_AREA="$$area" PICTURE_DEF=$(MO_ROOT)/picture/eco.def PICTURE_OUT=doc/eco_mo.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/mo_picture.tcl

# ------------------------------------------------------------------
# All of release 1.3
# ------------------------------------------------------------------

mo-all: mo-signoff
	$(MAKE) mo-equiv-routed
	$(MAKE) mo-checks
	$(MAKE) mo-paths
	$(MAKE) mo-masks mo-masks-fault
	$(MAKE) mo-cross mo-cross-fault
