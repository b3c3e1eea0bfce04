# ==================================================================
# gated_checks.mk   Own checks of release 1.8's layout
# ==================================================================

# Read after gated.mk, whose folders it uses. The floorplan, pins and
# spare grid are release 1.7's, and so are the checks and their faults.
GATED_CHECKS      = $(GATED_ROOT)/checks
GATED_PLACED      = $(GATED_BUILD)/place/place.def
GATED_PLAN_FAULTS = $(GATED_CHECKS)/floorplan_fault

.PHONY: gated-checks gated-check-floorplan gated-check-floorplan-fault

gated-checks: gated-src
	$(MAKE) gated-check-floorplan gated-check-floorplan-fault
	$(MAKE) gated-bench-same gated-bench-same-fault
	$(MAKE) gated-sram-edges
	$(MAKE) gated-sram-activity
	$(MAKE) gated-layout-checks

# ------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------

gated-check-floorplan:
	@mkdir -p $(GATED_CHECKS)/floorplan
	@FLOORPLAN=m256 CHECK_DEF=$(GATED_PLACED) $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(GATED_CHECKS)/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(GATED_CHECKS)/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(GATED_CHECKS)/floorplan/check.log \
	  || { echo "gated-check-floorplan: not passed, log in $(GATED_CHECKS)/floorplan/check.log"; exit 1; }

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Each bad copy of the placed DEF must end the check with its own FAIL
# line, so that a check that could not run does not count as a catch.
# $(call gated_plan_caught,NAME,FAIL LINE)
gated_plan_caught = \
	! cmp -s $(GATED_PLACED) $(GATED_PLAN_FAULTS)/$(1).def \
	  || { echo "gated-check-floorplan-fault: $(1) fault not placed"; exit 1; }; \
	FLOORPLAN=m256 CHECK_DEF=$(GATED_PLAN_FAULTS)/$(1).def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(GATED_PLAN_FAULTS)/$(1).log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -F -- '$(2)' $(GATED_PLAN_FAULTS)/$(1).log; then \
	  echo "gated-check-floorplan-fault: $(1) caught"; \
	else \
	  grep '^FAIL' $(GATED_PLAN_FAULTS)/$(1).log; tail -n 2 $(GATED_PLAN_FAULTS)/$(1).log; \
	  echo "gated-check-floorplan-fault: the check did not fail on $(1) with '$(2)', exit status $$status"; exit 1; \
	fi

# Bad copies
#   snap     lane 2's SRAM half an M4 pitch (0.024 um) higher
#   swapped  the SRAMs of lanes 0 and 2 trade places
#   south    vec_data[5] 12 um north of the south edge
gated-check-floorplan-fault:
	@rm -rf $(GATED_PLAN_FAULTS) && mkdir -p $(GATED_PLAN_FAULTS)
	@test -f $(GATED_PLACED) || { echo "gated-check-floorplan-fault: no placed DEF at $(GATED_PLACED)"; exit 1; }

	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  components && $$2 == "u_lane2.u_sram.u_ram" && $$6 == "(" { $$8 += int(0.024 * units + 0.5) } \
	  { print }' $(GATED_PLACED) > $(GATED_PLAN_FAULTS)/snap.def
	@$(call gated_plan_caught,snap,FAIL  lane 2: lower edge at)

	@sed -e 's/^    - u_lane0\.u_sram\.u_ram fakeram7_256x256 /    - SWAPPED fakeram7_256x256 /' \
	     -e 's/^    - u_lane2\.u_sram\.u_ram fakeram7_256x256 /    - u_lane0.u_sram.u_ram fakeram7_256x256 /' \
	     -e 's/^    - SWAPPED fakeram7_256x256 /    - u_lane2.u_sram.u_ram fakeram7_256x256 /' \
	     $(GATED_PLACED) > $(GATED_PLAN_FAULTS)/swapped.def
	@$(call gated_plan_caught,swapped,FAIL  lane 1: west to east in lane order)

	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && $$2 == "vec_data[5]" { pin = 1 } \
	  pin && $$1 == "+" && $$2 == "FIXED" && $$3 == "(" { $$5 = $$5 + 12 * units; pin = 0 } \
	  { print }' $(GATED_PLACED) > $(GATED_PLAN_FAULTS)/south.def
	@$(call gated_plan_caught,south,FAIL  441 stream pins on the south edge on M5 {vec_data[5]})

	@echo "gated-check-floorplan-fault: the check failed on all three bad copies, as it must"

# ------------------------------------------------------------------
# Checks of release 1.4 on the routed layout
# ------------------------------------------------------------------

# The simulations read release 1.7's SRAM models, and the reset faults
# are placed in copies of release 1.8's RTL.
GATED_CHECK_MAKE = $(GATED_MAKE) SIM_TB_DIR=$(M256_SRC)/tb FAULT_RTL_DIR=$(GATED_SRC)/rtl

.PHONY: gated-layout-checks gated-check-spares gated-check-spares-fault

gated-layout-checks:
	$(GATED_CHECK_MAKE) check-reset-x check-reset-x-fault
	$(GATED_CHECK_MAKE) check-reset-start check-reset-start-fault check-reset-start-assert-fault
	$(GATED_CHECK_MAKE) check-scan check-scan-fault
	$(GATED_CHECK_MAKE) check-fanout check-fanout-fault
	$(GATED_CHECK_MAKE) check-vt check-vt-fault
	$(GATED_CHECK_MAKE) check-clock-slew check-clock-slew-fault
	$(GATED_CHECK_MAKE) reports reports-fault
	$(GATED_CHECK_MAKE) check-hold-buffers
	$(GATED_CHECK_MAKE) clock-levels clock-levels-fault power-breakdown power-breakdown-fault
	$(MAKE) gated-check-spares gated-check-spares-fault

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# The 288 spare cells of release 1.4, in 32 groups on the spares
# stage's grid, must all be free and fixed in the routed layout.
GATED_ROUTED       = $(GATED_BUILD)/final/final.def
GATED_SPARE_GRID   = $(GATED_BUILD)/spares/spares.txt
GATED_SPARE_FAULTS = $(GATED_CHECKS)/spares_fault

# $(call gated_spares,DEF,LOG)
gated_spares = FLOORPLAN=m256 CHECK_DEF=$(1) CHECK_GRID=$(GATED_SPARE_GRID) \
	$(layout_tcl) scripts/check_spares.tcl > $(2) 2>&1

gated-check-spares:
	@mkdir -p $(GATED_CHECKS)/spares
	@$(call gated_spares,$(GATED_ROUTED),$(GATED_CHECKS)/spares/check.log); \
	$(call check_pass,check-spares,$(GATED_CHECKS)/spares/check.log)

# Bad copies of the routed layout, each of which must fail for its own
# reason
#   used   spare_12_nand drives the D input of a register
#   moved  group 5's flip-flop 20 um east of its grid point
gated-check-spares-fault:
	@rm -rf $(GATED_SPARE_FAULTS) && mkdir -p $(GATED_SPARE_FAULTS)
	@test -f $(GATED_ROUTED) || { echo "gated-check-spares-fault: no layout at $(GATED_ROUTED)"; exit 1; }

	@FLOORPLAN=m256 CHECK_DEF=$(GATED_ROUTED) CHECK_FAULT=spare_use CHECK_OUT=$(GATED_SPARE_FAULTS)/used.def \
	  $(layout_tcl) scripts/layout_fault.tcl > $(GATED_SPARE_FAULTS)/used_fault.log 2>&1 \
	  || { cat $(GATED_SPARE_FAULTS)/used_fault.log; exit 1; }
	@$(call gated_spares,$(GATED_SPARE_FAULTS)/used.def,$(GATED_SPARE_FAULTS)/used.log); \
	$(call check_caught,check-spares,$(GATED_SPARE_FAULTS)/used.log)
	@grep -q '^check-spares: FAIL, 1 faults, first: spare_12_nand/Y is connected' $(GATED_SPARE_FAULTS)/used.log \
	  || { echo "gated-check-spares-fault: the spare in use is not the failure"; exit 1; }

	@awk '/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  components && $$2 == "spare_05_ff" && $$6 == "(" { $$7 += 20 * units } \
	  { print }' $(GATED_ROUTED) > $(GATED_SPARE_FAULTS)/moved.def
	@! cmp -s $(GATED_ROUTED) $(GATED_SPARE_FAULTS)/moved.def || { echo "gated-check-spares-fault: group 5 not moved"; exit 1; }
	@$(call gated_spares,$(GATED_SPARE_FAULTS)/moved.def,$(GATED_SPARE_FAULTS)/moved.log); \
	$(call check_caught,check-spares,$(GATED_SPARE_FAULTS)/moved.log)
	@grep -q '^check-spares: FAIL, 1 faults, first: spare_05_ff at .* away from its grid point' $(GATED_SPARE_FAULTS)/moved.log \
	  || { echo "gated-check-spares-fault: the moved flip-flop is not the failure"; exit 1; }

# ------------------------------------------------------------------
# Checks that read release 1.0's results
# ------------------------------------------------------------------

# Release 1.0's hold-buffer report, against which the bound must fail
GATED_BASELINE_REPORTS ?= $(BUILD)/reports

# ------------------------------------------------------------------
# SRAM clock activity of the power run
# ------------------------------------------------------------------

# Each macro's clock edges in the sign-off power run of the routed
# netlist must match the RTL workload run's count (make
# gated-sram-edges). Release 1.7's power run, whose macro clocks run in
# every cycle, must fail against the same count; that fault runs once
# release 1.7 is signed off (gated-after-1.0).
GATED_ACTIVITY := $(GATED_SIGNOFF)/activity/activity.tcl

.PHONY: gated-sram-activity gated-sram-activity-fault

gated-sram-activity:
	@mkdir -p $(GATED_CHECKS)/sram_activity
	@$(PYTHON) scripts/sram_activity.py $(GATED_ACTIVITY) $(SRAM_EDGES)/gated/counts.txt \
	  > $(GATED_CHECKS)/sram_activity/check.log 2>&1; \
	$(call check_pass,sram-activity,$(GATED_CHECKS)/sram_activity/check.log)

gated-sram-activity-fault:
	@mkdir -p $(GATED_CHECKS)/sram_activity
	@$(PYTHON) scripts/sram_activity.py $(M256_SIGNOFF)/activity/activity.tcl $(SRAM_EDGES)/gated/counts.txt \
	  > $(GATED_CHECKS)/sram_activity/fault.log 2>&1; \
	$(call check_caught,sram-activity,$(GATED_CHECKS)/sram_activity/fault.log)
