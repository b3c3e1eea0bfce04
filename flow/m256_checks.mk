# ==================================================================
# m256_checks.mk   Floorplan check of the one-SRAM-a-window derivative
# ==================================================================

# Read after m256.mk, whose folders it uses
M256_CHECKS      = $(M256_ROOT)/checks
M256_PLACED      = $(M256_BUILD)/place/place.def
M256_PLAN_FAULTS = $(M256_CHECKS)/floorplan_fault

.PHONY: m256-check-floorplan m256-check-floorplan-fault m256-flow-fault-snap

# ------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------

m256-check-floorplan:
	@mkdir -p $(M256_CHECKS)/floorplan
	@FLOORPLAN=m256 CHECK_DEF=$(M256_PLACED) $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(M256_CHECKS)/floorplan/check.log 2>&1; status=$$?; grep -v '^\[INFO' $(M256_CHECKS)/floorplan/check.log | grep -v '^PASS'; \
	test $$status -eq 0 && grep -q 'passes$$' $(M256_CHECKS)/floorplan/check.log \
	  || { echo "m256-check-floorplan: not passed, log in $(M256_CHECKS)/floorplan/check.log"; exit 1; }

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Each bad copy of the placed DEF must end the check with its own FAIL
# line, so that a check that could not run does not count as a catch.
# $(call m256_plan_caught,NAME,FAIL LINE)
m256_plan_caught = \
	! cmp -s $(M256_PLACED) $(M256_PLAN_FAULTS)/$(1).def \
	  || { echo "m256-check-floorplan-fault: $(1) fault not placed"; exit 1; }; \
	FLOORPLAN=m256 CHECK_DEF=$(M256_PLAN_FAULTS)/$(1).def $(layout_tcl) scripts/check_floorplan.tcl \
	  > $(M256_PLAN_FAULTS)/$(1).log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -F -- '$(2)' $(M256_PLAN_FAULTS)/$(1).log; then \
	  echo "m256-check-floorplan-fault: $(1) caught"; \
	else \
	  grep '^FAIL' $(M256_PLAN_FAULTS)/$(1).log; tail -n 2 $(M256_PLAN_FAULTS)/$(1).log; \
	  echo "m256-check-floorplan-fault: the check did not fail on $(1) with '$(2)', exit status $$status"; exit 1; \
	fi

# Bad copies
#   snap     lane 2's SRAM half an M4 pitch (0.024 um) higher
#   swapped  the SRAMs of lanes 0 and 2 trade places
#   south    vec_data[5] 12 um north of the south edge
m256-check-floorplan-fault:
	@rm -rf $(M256_PLAN_FAULTS) && mkdir -p $(M256_PLAN_FAULTS)
	@test -f $(M256_PLACED) || { echo "m256-check-floorplan-fault: no placed DEF at $(M256_PLACED)"; exit 1; }

	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  components && $$2 == "u_lane2.u_sram.u_ram" && $$6 == "(" { $$8 += int(0.024 * units + 0.5) } \
	  { print }' $(M256_PLACED) > $(M256_PLAN_FAULTS)/snap.def
	@$(call m256_plan_caught,snap,FAIL  lane 2: lower edge at)

	@sed -e 's/^    - u_lane0\.u_sram\.u_ram fakeram7_256x256 /    - SWAPPED fakeram7_256x256 /' \
	     -e 's/^    - u_lane2\.u_sram\.u_ram fakeram7_256x256 /    - u_lane0.u_sram.u_ram fakeram7_256x256 /' \
	     -e 's/^    - SWAPPED fakeram7_256x256 /    - u_lane2.u_sram.u_ram fakeram7_256x256 /' \
	     $(M256_PLACED) > $(M256_PLAN_FAULTS)/swapped.def
	@$(call m256_plan_caught,swapped,FAIL  lane 1: west to east in lane order)

	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && $$2 == "vec_data[5]" { pin = 1 } \
	  pin && $$1 == "+" && $$2 == "FIXED" && $$3 == "(" { $$5 = $$5 + 12 * units; pin = 0 } \
	  { print }' $(M256_PLACED) > $(M256_PLAN_FAULTS)/south.def
	@$(call m256_plan_caught,south,FAIL  441 stream pins on the south edge on M5 {vec_data[5]})

	@echo "m256-check-floorplan-fault: the check failed on all three bad copies, as it must"

# ------------------------------------------------------------------
# Floorplan stage on a bad copy
# ------------------------------------------------------------------

# A copy of the floorplan stage that sets the SRAM row half an M4 pitch
# lower must stop: the stage refuses any SRAM off the 0.048 um grid.
M256_SNAP_FAULT := $(M256_CHECKS)/snap_stage

m256-flow-fault-snap: $(M256_BUILD)/synth/synth.v
	@rm -rf $(M256_SNAP_FAULT) && mkdir -p $(M256_SNAP_FAULT)/synth
	@ln -s $(abspath $(M256_BUILD)/synth/synth.v) $(M256_SNAP_FAULT)/synth/synth.v
	@sed 's/^set y \[expr {floor((\$$core_top - \$$sram_height) \/ \$$track_pitch + 1e-6) \* \$$track_pitch}\]$$/&\nset y [expr {$$y - $$track_pitch \/ 2}]/' \
	  flow/floorplan_m256.tcl > $(M256_SNAP_FAULT)/floorplan_m256.tcl
	@! cmp -s flow/floorplan_m256.tcl $(M256_SNAP_FAULT)/floorplan_m256.tcl || { echo "m256-flow-fault-snap: fault not placed"; exit 1; }
	@$(M256_ENV) FLOW_BUILD=$(M256_SNAP_FAULT) timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,$(call fault_script,$(M256_SNAP_FAULT)/floorplan_m256.tcl),$(M256_SNAP_FAULT)/floorplan.log); \
	$(call stage_caught,m256-flow-fault-snap,$(M256_SNAP_FAULT)/floorplan.log,u_lane0.u_sram.u_ram has its lower edge at 69.048 um, off the 0.048 um grid)
