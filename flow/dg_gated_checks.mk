# ==================================================================
# dg_gated_checks.mk   Own checks of release 1.9's layout
# ==================================================================

# Read after dg_gated.mk, whose folders it uses. The floorplan, pins and
# spare grid are release 1.4's, and so are the checks; each has a fault
# that it must catch.
DG_GATED_CHECKS      = $(DG_GATED_ROOT)/checks
DG_GATED_PLACED      = $(DG_GATED_BUILD)/place/place.def
DG_GATED_PLAN_FAULTS = $(DG_GATED_CHECKS)/floorplan_fault

.PHONY: dg-gated-checks dg-gated-check-floorplan dg-gated-check-floorplan-fault

dg-gated-checks: dg-gated-src
	$(MAKE) dg-gated-check-floorplan dg-gated-check-floorplan-fault
	$(MAKE) dg-gated-bench-same dg-gated-bench-same-fault
	$(MAKE) dg-gated-sram-edges
	$(MAKE) dg-gated-sram-activity
	$(MAKE) dg-gated-layout-checks

# ------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------

dg-gated-check-floorplan:
	@mkdir -p $(DG_GATED_CHECKS)/floorplan
	@CHECK_DEF=$(DG_GATED_PLACED) $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(DG_GATED_CHECKS)/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(DG_GATED_CHECKS)/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(DG_GATED_CHECKS)/floorplan/check.log \
	  || { echo "dg-gated-check-floorplan: not passed, log in $(DG_GATED_CHECKS)/floorplan/check.log"; exit 1; }

# Each bad copy of the placed DEF must end the check with its own FAIL
# line, so that a check that could not run does not count as a catch.
# $(call dg_gated_plan_caught,NAME,FAIL LINE)
dg_gated_plan_caught = \
	! cmp -s $(DG_GATED_PLACED) $(DG_GATED_PLAN_FAULTS)/$(1).def \
	  || { echo "dg-gated-check-floorplan-fault: $(1) fault not placed"; exit 1; }; \
	CHECK_DEF=$(DG_GATED_PLAN_FAULTS)/$(1).def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(DG_GATED_PLAN_FAULTS)/$(1).log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -F -- '$(2)' $(DG_GATED_PLAN_FAULTS)/$(1).log; then \
	  echo "dg-gated-check-floorplan-fault: $(1) caught"; \
	else \
	  grep '^FAIL' $(DG_GATED_PLAN_FAULTS)/$(1).log; tail -n 2 $(DG_GATED_PLAN_FAULTS)/$(1).log; \
	  echo "dg-gated-check-floorplan-fault: the check did not fail on $(1) with '$(2)', exit status $$status"; exit 1; \
	fi

# Bad copies
#   snap     lane 2's odd bank half an M4 pitch (0.024 um) higher
#   swapped  the even banks of lanes 0 and 2 trade places
#   pins     fill_data[5] and fill_data[6] trade places
dg-gated-check-floorplan-fault:
	@rm -rf $(DG_GATED_PLAN_FAULTS) && mkdir -p $(DG_GATED_PLAN_FAULTS)
	@test -f $(DG_GATED_PLACED) || { echo "dg-gated-check-floorplan-fault: no placed DEF at $(DG_GATED_PLACED)"; exit 1; }

	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  components && $$2 == "u_lane2.u_sram_odd.u_ram" && $$6 == "(" { $$8 += int(0.024 * units + 0.5) } \
	  { print }' $(DG_GATED_PLACED) > $(DG_GATED_PLAN_FAULTS)/snap.def
	@$(call dg_gated_plan_caught,snap,FAIL  lane 2: SRAM pair on the M4 track grid)

	@sed -e 's/^    - u_lane0\.u_sram_even\.u_ram fakeram_256x128 /    - SWAPPED fakeram_256x128 /' \
	     -e 's/^    - u_lane2\.u_sram_even\.u_ram fakeram_256x128 /    - u_lane0.u_sram_even.u_ram fakeram_256x128 /' \
	     -e 's/^    - SWAPPED fakeram_256x128 /    - u_lane2.u_sram_even.u_ram fakeram_256x128 /' \
	     $(DG_GATED_PLACED) > $(DG_GATED_PLAN_FAULTS)/swapped.def
	@$(call dg_gated_plan_caught,swapped,FAIL  lane 0: west to east in lane order)

	@sed -e 's/^    - fill_data\[5\] + NET fill_data\[5\]/    - SWAPPED/' \
	     -e 's/^    - fill_data\[6\] + NET fill_data\[6\]/    - fill_data[5] + NET fill_data[5]/' \
	     -e 's/^    - SWAPPED/    - fill_data[6] + NET fill_data[6]/' \
	     $(DG_GATED_PLACED) > $(DG_GATED_PLAN_FAULTS)/pins.def
	@$(call dg_gated_plan_caught,pins,FAIL  stream pins west to east in order)

	@echo "dg-gated-check-floorplan-fault: the check failed on all three bad copies, as it must"

# ------------------------------------------------------------------
# Checks of release 1.4 on the routed layout
# ------------------------------------------------------------------

# The simulations read release 1.4's SRAM models, and the reset faults
# are placed in copies of release 1.9's RTL.
DG_GATED_CHECK_MAKE = $(DG_GATED_MAKE) SIM_TB_DIR=$(DG_SRC)/tb FAULT_RTL_DIR=$(DG_GATED_SRC)/rtl

.PHONY: dg-gated-layout-checks dg-gated-check-spares dg-gated-check-spares-fault

dg-gated-layout-checks:
	$(DG_GATED_CHECK_MAKE) check-reset-x check-reset-x-fault
	$(DG_GATED_CHECK_MAKE) check-reset-start check-reset-start-fault check-reset-start-assert-fault
	$(DG_GATED_CHECK_MAKE) check-scan check-scan-fault
	$(DG_GATED_CHECK_MAKE) check-fanout check-fanout-fault
	$(DG_GATED_CHECK_MAKE) check-vt check-vt-fault
	$(DG_GATED_CHECK_MAKE) check-clock-slew check-clock-slew-fault
	$(DG_GATED_CHECK_MAKE) reports reports-fault
	$(DG_GATED_CHECK_MAKE) check-hold-buffers
	$(DG_GATED_CHECK_MAKE) clock-levels clock-levels-fault power-breakdown power-breakdown-fault
	$(MAKE) dg-gated-check-spares dg-gated-check-spares-fault

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# The 288 spare cells of release 1.4, in 32 groups on the spares
# stage's grid, must all be free and fixed in the routed layout.
DG_GATED_ROUTED       = $(DG_GATED_BUILD)/final/final.def
DG_GATED_SPARE_GRID   = $(DG_GATED_BUILD)/spares/spares.txt
DG_GATED_SPARE_FAULTS = $(DG_GATED_CHECKS)/spares_fault

# $(call dg_gated_spares,DEF,LOG)
dg_gated_spares = CHECK_DEF=$(1) CHECK_GRID=$(DG_GATED_SPARE_GRID) \
	$(layout_tcl) scripts/check_spares.tcl > $(2) 2>&1

dg-gated-check-spares:
	@mkdir -p $(DG_GATED_CHECKS)/spares
	@$(call dg_gated_spares,$(DG_GATED_ROUTED),$(DG_GATED_CHECKS)/spares/check.log); \
	$(call check_pass,check-spares,$(DG_GATED_CHECKS)/spares/check.log)

# Bad copies of the routed layout, each of which must fail for its own
# reason
#   used   spare_12_nand drives the D input of a register
#   moved  group 5's flip-flop 20 um east of its grid point
dg-gated-check-spares-fault:
	@rm -rf $(DG_GATED_SPARE_FAULTS) && mkdir -p $(DG_GATED_SPARE_FAULTS)
	@test -f $(DG_GATED_ROUTED) || { echo "dg-gated-check-spares-fault: no layout at $(DG_GATED_ROUTED)"; exit 1; }

	@CHECK_DEF=$(DG_GATED_ROUTED) CHECK_FAULT=spare_use CHECK_OUT=$(DG_GATED_SPARE_FAULTS)/used.def \
	  $(layout_tcl) scripts/layout_fault.tcl > $(DG_GATED_SPARE_FAULTS)/used_fault.log 2>&1 \
	  || { cat $(DG_GATED_SPARE_FAULTS)/used_fault.log; exit 1; }
	@$(call dg_gated_spares,$(DG_GATED_SPARE_FAULTS)/used.def,$(DG_GATED_SPARE_FAULTS)/used.log); \
	$(call check_caught,check-spares,$(DG_GATED_SPARE_FAULTS)/used.log)
	@grep -q '^check-spares: FAIL, 1 faults, first: spare_12_nand/Y is connected' $(DG_GATED_SPARE_FAULTS)/used.log \
	  || { echo "dg-gated-check-spares-fault: the spare in use is not the failure"; exit 1; }

	@awk '/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  components && $$2 == "spare_05_ff" && $$6 == "(" { $$7 += 20 * units } \
	  { print }' $(DG_GATED_ROUTED) > $(DG_GATED_SPARE_FAULTS)/moved.def
	@! cmp -s $(DG_GATED_ROUTED) $(DG_GATED_SPARE_FAULTS)/moved.def || { echo "dg-gated-check-spares-fault: group 5 not moved"; exit 1; }
	@$(call dg_gated_spares,$(DG_GATED_SPARE_FAULTS)/moved.def,$(DG_GATED_SPARE_FAULTS)/moved.log); \
	$(call check_caught,check-spares,$(DG_GATED_SPARE_FAULTS)/moved.log)
	@grep -q '^check-spares: FAIL, 1 faults, first: spare_05_ff at .* away from its grid point' $(DG_GATED_SPARE_FAULTS)/moved.log \
	  || { echo "dg-gated-check-spares-fault: the moved flip-flop is not the failure"; exit 1; }

# ------------------------------------------------------------------
# SRAM clock activity of the power run
# ------------------------------------------------------------------

# Each macro's clock edges in the sign-off power run of the routed
# netlist must match the RTL workload run's count (make
# dg-gated-sram-edges). Release 1.4's power run, whose macro clocks run
# in every cycle, must fail against the same count; that fault runs
# once release 1.4 is signed off (dg-gated-after-1.0).
DG_GATED_ACTIVITY := $(DG_GATED_SIGNOFF)/activity/activity.tcl

.PHONY: dg-gated-sram-activity dg-gated-sram-activity-fault

dg-gated-sram-activity:
	@mkdir -p $(DG_GATED_CHECKS)/sram_activity
	@$(PYTHON) scripts/sram_activity.py --macros nine $(DG_GATED_ACTIVITY) $(DG_SRAM_EDGES)/dg_gated/counts.txt \
	  > $(DG_GATED_CHECKS)/sram_activity/check.log 2>&1; \
	$(call check_pass,sram-activity,$(DG_GATED_CHECKS)/sram_activity/check.log)

dg-gated-sram-activity-fault:
	@mkdir -p $(DG_GATED_CHECKS)/sram_activity
	@$(PYTHON) scripts/sram_activity.py --macros nine $(DG_SIGNOFF)/activity/activity.tcl $(DG_SRAM_EDGES)/dg_gated/counts.txt \
	  > $(DG_GATED_CHECKS)/sram_activity/fault.log 2>&1; \
	$(call check_caught,sram-activity,$(DG_GATED_CHECKS)/sram_activity/fault.log)

# ------------------------------------------------------------------
# Hand-off checks that read release 1.0's and 1.4's results
# ------------------------------------------------------------------

.PHONY: dg-gated-check-lef dg-gated-check-lef-fault dg-gated-check-views dg-gated-after-1.0

# The abstract keeps release 1.0's outline, pins and obstructions, so
# the whole file equals release 1.0's. The comparison must refuse a
# copy with one pin moved.
DG_GATED_LEF           := $(DG_GATED_BUILD)/views/$(TOP).lef
DG_GATED_REFERENCE_LEF := $(FLOW_BUILD)/views/$(TOP).lef

dg-gated-check-lef:
	@test -f $(DG_GATED_REFERENCE_LEF) || { echo "dg-gated-check-lef: FAIL, no release 1.0 abstract at $(DG_GATED_REFERENCE_LEF)"; exit 1; }
	@cmp $(DG_GATED_REFERENCE_LEF) $(DG_GATED_LEF) && echo "dg-gated-check-lef: PASS, release 1.9's LEF equals release 1.0's"

# vec_valid 2 um north of the south edge must make the two differ.
dg-gated-check-lef-fault:
	@rm -rf $(DG_GATED_CHECKS)/lef_fault && mkdir -p $(DG_GATED_CHECKS)/lef_fault
	@sed '/^  PIN vec_valid$$/,/^  END vec_valid$$/ s/^\( *RECT  *[0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/\1 2 \2 2.084 ;/' \
	  $(DG_GATED_LEF) > $(DG_GATED_CHECKS)/lef_fault/$(TOP).lef
	@! cmp -s $(DG_GATED_LEF) $(DG_GATED_CHECKS)/lef_fault/$(TOP).lef || { echo "dg-gated-check-lef-fault: pin not moved"; exit 1; }
	@if cmp -s $(DG_GATED_REFERENCE_LEF) $(DG_GATED_CHECKS)/lef_fault/$(TOP).lef; then \
	  echo "dg-gated-check-lef-fault: the comparison passed a moved pin"; exit 1; \
	else \
	  echo "dg-gated-check-lef-fault: the comparison failed on the moved pin, as it must"; \
	fi

dg-gated-check-views:
	$(DG_GATED_MAKE) check-views check-views-fault

dg-gated-after-1.0:
	$(MAKE) dg-gated-check-lef dg-gated-check-lef-fault
	$(MAKE) dg-gated-check-views
	$(MAKE) dg-gated-sram-activity-fault
	$(DG_GATED_CHECK_MAKE) check-hold-buffers-fault BASELINE_REPORTS=$(BUILD)/reports
