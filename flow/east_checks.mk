# ==================================================================
# east_checks.mk   Floorplan check of the east-facing derivative
# ==================================================================

# Read after east.mk, whose folders it uses
EAST_CHECKS      = $(EAST_ROOT)/checks
EAST_PLACED      = $(EAST_BUILD)/place/place.def
EAST_PLAN_FAULTS = $(EAST_CHECKS)/floorplan_fault

.PHONY: east-check-floorplan east-check-floorplan-fault

# ------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------

east-check-floorplan:
	@mkdir -p $(EAST_CHECKS)/floorplan
	@FLOORPLAN=east CHECK_DEF=$(EAST_PLACED) $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(EAST_CHECKS)/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(EAST_CHECKS)/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(EAST_CHECKS)/floorplan/check.log \
	  || { echo "east-check-floorplan: not passed, log in $(EAST_CHECKS)/floorplan/check.log"; exit 1; }

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Each bad copy of the placed DEF must end the check with its own FAIL
# line, so that a check that could not run does not count as a catch.
# $(call east_plan_caught,NAME,FAIL LINE)
east_plan_caught = \
	! cmp -s $(EAST_PLACED) $(EAST_PLAN_FAULTS)/$(1).def \
	  || { echo "east-check-floorplan-fault: $(1) fault not placed"; exit 1; }; \
	FLOORPLAN=east CHECK_DEF=$(EAST_PLAN_FAULTS)/$(1).def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(EAST_PLAN_FAULTS)/$(1).log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -F -- '$(2)' $(EAST_PLAN_FAULTS)/$(1).log; then \
	  echo "east-check-floorplan-fault: $(1) caught"; \
	else \
	  grep '^FAIL' $(EAST_PLAN_FAULTS)/$(1).log; tail -n 2 $(EAST_PLAN_FAULTS)/$(1).log; \
	  echo "east-check-floorplan-fault: the check did not fail on $(1) with '$(2)', exit status $$status"; exit 1; \
	fi

# Bad copies
#   south    vec_data[5] in the middle of the south edge
#   layer    fill_addr[3] on M5
#   swapped  fill_data[5] and fill_data[6] trade places
#   snap     lane 3's even SRAM half an M4 pitch (0.024 um) higher
east-check-floorplan-fault:
	@rm -rf $(EAST_PLAN_FAULTS) && mkdir -p $(EAST_PLAN_FAULTS)
	@test -f $(EAST_PLACED) || { echo "east-check-floorplan-fault: no placed DEF at $(EAST_PLACED)"; exit 1; }

	@awk '/^DIEAREA/ { middle = int($$7 / 2) } /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && $$2 == "vec_data[5]" { pin = 1 } \
	  pin && sub(/FIXED \( -?[0-9]+ -?[0-9]+ \)/, "FIXED ( " middle " 12 )") { pin = 0 } \
	  { print }' $(EAST_PLACED) > $(EAST_PLAN_FAULTS)/south.def
	@$(call east_plan_caught,south,FAIL  441 stream pins on the east edge on M4 {vec_data[5]})

	@awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && $$2 == "fill_addr[3]" { pin = 1 } \
	  pin && sub(/LAYER M4 /, "LAYER M5 ") { pin = 0 } \
	  { print }' $(EAST_PLACED) > $(EAST_PLAN_FAULTS)/layer.def
	@$(call east_plan_caught,layer,FAIL  441 stream pins on the east edge on M4 {fill_addr[3]})

	@sed -e 's/^    - fill_data\[5\] + NET fill_data\[5\]/    - SWAPPED/' \
	     -e 's/^    - fill_data\[6\] + NET fill_data\[6\]/    - fill_data[5] + NET fill_data[5]/' \
	     -e 's/^    - SWAPPED/    - fill_data[6] + NET fill_data[6]/' \
	     $(EAST_PLACED) > $(EAST_PLAN_FAULTS)/swapped.def
	@$(call east_plan_caught,swapped,FAIL  stream pins south to north in order {fill_data[6]})

	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  components && $$2 == "u_lane3.u_sram_even.u_ram" && $$6 == "(" { $$8 += int(0.024 * units + 0.5) } \
	  { print }' $(EAST_PLACED) > $(EAST_PLAN_FAULTS)/snap.def
	@$(call east_plan_caught,snap,FAIL  lane 3: lower edges at)

	@echo "east-check-floorplan-fault: the check failed on all four bad copies, as it must"
