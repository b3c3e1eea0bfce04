# ==================================================================
# m256_checks.mk   Own checks of the one-SRAM-a-window derivative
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

# ------------------------------------------------------------------
# Checks of release 1.4 on the routed layout
# ------------------------------------------------------------------

# The simulations read the derivative's SRAM models, and the reset
# faults are placed in copies of its RTL.
M256_CHECK_MAKE = $(M256_MAKE) SIM_TB_DIR=$(M256_SRC)/tb FAULT_RTL_DIR=$(M256_SRC)/rtl

.PHONY: m256-layout-checks m256-check-spares m256-check-spares-fault

m256-layout-checks:
	$(M256_CHECK_MAKE) check-reset-x check-reset-x-fault
	$(M256_CHECK_MAKE) check-reset-start check-reset-start-fault check-reset-start-assert-fault
	$(M256_CHECK_MAKE) check-scan check-scan-fault
	$(M256_CHECK_MAKE) check-fanout check-fanout-fault
	$(M256_CHECK_MAKE) check-vt check-vt-fault
	$(M256_CHECK_MAKE) check-clock-slew check-clock-slew-fault
	$(M256_CHECK_MAKE) reports reports-fault
	$(M256_CHECK_MAKE) check-hold-buffers
	$(M256_CHECK_MAKE) clock-levels clock-levels-fault power-breakdown power-breakdown-fault
	$(MAKE) m256-check-spares m256-check-spares-fault

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# The 288 spare cells of release 1.4, in 32 groups on the spares
# stage's grid, must all be free and fixed in the routed layout.
M256_ROUTED       = $(M256_BUILD)/final/final.def
M256_SPARE_GRID   = $(M256_BUILD)/spares/spares.txt
M256_SPARE_FAULTS = $(M256_CHECKS)/spares_fault

# $(call m256_spares,DEF,LOG)
m256_spares = FLOORPLAN=m256 CHECK_DEF=$(1) CHECK_GRID=$(M256_SPARE_GRID) \
	$(layout_tcl) scripts/check_spares.tcl > $(2) 2>&1

m256-check-spares:
	@mkdir -p $(M256_CHECKS)/spares
	@$(call m256_spares,$(M256_ROUTED),$(M256_CHECKS)/spares/check.log); \
	$(call check_pass,check-spares,$(M256_CHECKS)/spares/check.log)

# Bad copies of the routed layout, each of which must fail for its own
# reason
#   used   spare_12_nand drives the D input of a register
#   moved  group 5's flip-flop 20 um east of its grid point
m256-check-spares-fault:
	@rm -rf $(M256_SPARE_FAULTS) && mkdir -p $(M256_SPARE_FAULTS)
	@test -f $(M256_ROUTED) || { echo "m256-check-spares-fault: no layout at $(M256_ROUTED)"; exit 1; }

	@FLOORPLAN=m256 CHECK_DEF=$(M256_ROUTED) CHECK_FAULT=spare_use CHECK_OUT=$(M256_SPARE_FAULTS)/used.def \
	  $(layout_tcl) scripts/layout_fault.tcl > $(M256_SPARE_FAULTS)/used_fault.log 2>&1 \
	  || { cat $(M256_SPARE_FAULTS)/used_fault.log; exit 1; }
	@$(call m256_spares,$(M256_SPARE_FAULTS)/used.def,$(M256_SPARE_FAULTS)/used.log); \
	$(call check_caught,check-spares,$(M256_SPARE_FAULTS)/used.log)
	@grep -q '^check-spares: FAIL, 1 faults, first: spare_12_nand/Y is connected' $(M256_SPARE_FAULTS)/used.log \
	  || { echo "m256-check-spares-fault: the spare in use is not the failure"; exit 1; }

	@awk '/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  components && $$2 == "spare_05_ff" && $$6 == "(" { $$7 += 20 * units } \
	  { print }' $(M256_ROUTED) > $(M256_SPARE_FAULTS)/moved.def
	@! cmp -s $(M256_ROUTED) $(M256_SPARE_FAULTS)/moved.def || { echo "m256-check-spares-fault: group 5 not moved"; exit 1; }
	@$(call m256_spares,$(M256_SPARE_FAULTS)/moved.def,$(M256_SPARE_FAULTS)/moved.log); \
	$(call check_caught,check-spares,$(M256_SPARE_FAULTS)/moved.log)
	@grep -q '^check-spares: FAIL, 1 faults, first: spare_05_ff at .* away from its grid point' $(M256_SPARE_FAULTS)/moved.log \
	  || { echo "m256-check-spares-fault: the moved flip-flop is not the failure"; exit 1; }

# ------------------------------------------------------------------
# Checks that read release 1.0's results
# ------------------------------------------------------------------

# Release 1.0's hold-buffer report, against which the bound must fail
M256_BASELINE_REPORTS ?= $(BUILD)/reports

# ------------------------------------------------------------------
# Window SRAM arrangements at global route
# ------------------------------------------------------------------

# The kept arrangement (pairs: lanes 0 to 3 in MY, R0, MY, R0) and the
# one that it replaced (r0: all four in R0, each channel west of its
# SRAM) are laid out from the release's netlist through the clock tree,
# each in a build folder of its own, and routed globally once with
# nothing repaired. The tightest area and the share of the die over
# 100% are the router's own figures for that route. The tracks over
# 115%, the gcells over capacity and the pin-edge strips come from the
# map of its guides.
M256_ARRANGEMENTS       := $(M256_ROOT)/arrangements
M256_ARRANGEMENT_FAULTS := $(M256_ARRANGEMENTS)/faults
m256_comma              := ,

m256_arrangement_dir = $(M256_ARRANGEMENTS)/$(1)/$(TOP)

# DEF orientations of lanes 0 to 3
m256_orientations_pairs := FN,N,FN,N
m256_orientations_r0    := N,N,N,N

# $(call m256_map,ARRANGEMENT,GUIDE,DEF,PNG,OUT_DIR)
m256_map = $(PYTHON) scripts/grt_map.py $(2) $(3) --lef-dir $(PLATFORM_DIR)/lef --png $(4) \
	--figures $(5)/figures.txt --orientations $(m256_orientations_$(1)) > $(5)/map.txt 2>&1

.PHONY: m256-arrangements m256-arrangements-fault

# $(call m256_arrangement,ARRANGEMENT,BUILD_DIR)
define m256_arrangement
.PHONY: m256-arrangement-$(1)

m256-arrangement-$(1): $(M256_BUILD)/synth/synth.v
	@mkdir -p $(2)/synth $(2)/route_global
	@cmp -s $$< $(2)/synth/synth.v || cp $$< $(2)/synth/synth.v
	M256_ARRANGEMENT=$(1) $$(MAKE) --no-print-directory M256_BUILD=$(2) -o $(2)/synth/synth.v $(2)/cts/cts.odb

	$$(M256_ENV) FLOW_BUILD=$(2) $$(call run_stage,route_global,$(2)/route_global/route_global.log)

	@$$(call m256_map,$(1),$(2)/route_global/route_global.guide,$(2)/cts/cts.def,doc/congestion_m256_$(1).png,$(2)/route_global) \
	  || { cat $(2)/route_global/map.txt; exit 1; }
	@$$(call router_congestion,$(2)/route_global/route_global.log) >> $(2)/route_global/figures.txt
	@sed -n 's/^worst slack max \(.*\)$$$$/setup_slack \1/p' $(2)/route_global/route_global.log >> $(2)/route_global/figures.txt
endef

$(foreach arrangement,pairs r0,$(eval $(call m256_arrangement,$(arrangement),$(call m256_arrangement_dir,$(arrangement)))))

# One arrangement at a time, so that no more than one stage runs
m256-arrangements:
	$(MAKE) --no-print-directory m256-arrangement-pairs
	$(MAKE) --no-print-directory m256-arrangement-r0
	@set -o pipefail; awk 'function row(label, key, unit) { \
	        if (!((1, key) in value) || !((2, key) in value)) { missing = missing " " key; return } \
	        printf "%-42s %12s %12s\n", label, value[1, key] unit, value[2, key] unit \
	      } \
	      function strip(layer) { \
	        key = "strip_mean_" layer; \
	        if (!((1, key) in value) || !((2, key) in value)) { missing = missing " " key; return } \
	        printf "%-42s %12s %12s\n", "Pin-edge strips " layer ", mean / worst", \
	          value[1, key] "% / " value[1, "strip_worst_" layer] "%", value[2, key] "% / " value[2, "strip_worst_" layer] "%" \
	      } \
	      FNR == 1 { column++ } \
	      { value[column, $$1] = $$2 } \
	      END { \
	        printf "%-42s %12s %12s\n", "Arrangement", "pairs", "r0"; \
	        row("First route, tightest area", "tightest", "%"); \
	        row("First route, share of the die over 100%", "die_over_100", "%"); \
	        row("Tracks over 115% (map)", "tracks_over_115", ""); \
	        row("M6 gcells over capacity (map)", "over_capacity_M6", ""); \
	        split("M2 M3 M4 M5 M6 M7 M2-M7", layers, " "); \
	        for (i = 1; i <= 7; i++) strip(layers[i]); \
	        row("Worst setup slack, first route (ps)", "setup_slack", ""); \
	        if (missing != "") { print "m256-arrangements: FAIL, no figure for" missing; exit 1 } \
	      }' $(call m256_arrangement_dir,pairs)/route_global/figures.txt $(call m256_arrangement_dir,r0)/route_global/figures.txt \
	  | tee $(M256_ARRANGEMENTS)/table.txt
	@echo "m256-arrangements: maps in doc/congestion_m256_pairs.png and doc/congestion_m256_r0.png"

# Bad inputs, each of which the map must refuse with its own FAIL line
#   lane2     the DEF without lane 2's window SRAM
#   empty     an empty guide file
#   mirrored  the pairs' DEF taken for the r0 arrangement
# The floorplan stage must also refuse an arrangement that it does not
# know (west).
# $(call m256_map_caught,LOG,FAIL LINE)
m256_map_caught = status=$$?; \
	if test $$status -ne 0 && grep -F -- '$(2)' $(1); then \
	  echo "m256-arrangements-fault: the map failed on the bad input, as it must"; \
	else \
	  tail -n 5 $(1); echo "m256-arrangements-fault: the map did not fail with '$(2)', exit status $$status"; exit 1; \
	fi

M256_PAIRS_DIR := $(call m256_arrangement_dir,pairs)

m256-arrangements-fault: $(M256_BUILD)/synth/synth.v
	@rm -rf $(M256_ARRANGEMENT_FAULTS) && mkdir -p $(M256_ARRANGEMENT_FAULTS)/lane2 $(M256_ARRANGEMENT_FAULTS)/empty \
	  $(M256_ARRANGEMENT_FAULTS)/mirrored $(M256_ARRANGEMENT_FAULTS)/stage/synth
	@test -f $(M256_PAIRS_DIR)/cts/cts.def && test -s $(M256_PAIRS_DIR)/route_global/route_global.guide \
	  || { echo "m256-arrangements-fault: no pairs layout in $(M256_PAIRS_DIR), make m256-arrangements first"; exit 1; }

	@sed '/^ *- u_lane2\.u_sram\.u_ram fakeram7_256x256 /d' $(M256_PAIRS_DIR)/cts/cts.def > $(M256_ARRANGEMENT_FAULTS)/lane2/cts.def
	@! cmp -s $(M256_PAIRS_DIR)/cts/cts.def $(M256_ARRANGEMENT_FAULTS)/lane2/cts.def \
	  || { echo "m256-arrangements-fault: lane 2's SRAM not taken out"; exit 1; }
	@$(call m256_map,pairs,$(M256_PAIRS_DIR)/route_global/route_global.guide,$(M256_ARRANGEMENT_FAULTS)/lane2/cts.def,$(M256_ARRANGEMENT_FAULTS)/lane2/map.png,$(M256_ARRANGEMENT_FAULTS)/lane2); \
	$(call m256_map_caught,$(M256_ARRANGEMENT_FAULTS)/lane2/map.txt,grt-map: FAIL$(m256_comma) $(M256_ARRANGEMENT_FAULTS)/lane2/cts.def holds window SRAMs for lanes [0$(m256_comma) 1$(m256_comma) 3])

	@: > $(M256_ARRANGEMENT_FAULTS)/empty/empty.guide
	@$(call m256_map,pairs,$(M256_ARRANGEMENT_FAULTS)/empty/empty.guide,$(M256_PAIRS_DIR)/cts/cts.def,$(M256_ARRANGEMENT_FAULTS)/empty/map.png,$(M256_ARRANGEMENT_FAULTS)/empty); \
	$(call m256_map_caught,$(M256_ARRANGEMENT_FAULTS)/empty/map.txt,grt-map: FAIL$(m256_comma) $(M256_ARRANGEMENT_FAULTS)/empty/empty.guide holds no route guides)

	@$(call m256_map,r0,$(M256_PAIRS_DIR)/route_global/route_global.guide,$(M256_PAIRS_DIR)/cts/cts.def,$(M256_ARRANGEMENT_FAULTS)/mirrored/map.png,$(M256_ARRANGEMENT_FAULTS)/mirrored); \
	$(call m256_map_caught,$(M256_ARRANGEMENT_FAULTS)/mirrored/map.txt,grt-map: FAIL$(m256_comma) window SRAMs stand in FN$(m256_comma)N$(m256_comma)FN$(m256_comma)N$(m256_comma) not in N$(m256_comma)N$(m256_comma)N$(m256_comma)N)

	@cp $(M256_BUILD)/synth/synth.v $(M256_ARRANGEMENT_FAULTS)/stage/synth/synth.v
	@$(M256_ENV) M256_ARRANGEMENT=west FLOW_BUILD=$(M256_ARRANGEMENT_FAULTS)/stage timeout $(FAULT_TIMEOUT) \
	  $(call run_stage,floorplan_m256,$(M256_ARRANGEMENT_FAULTS)/stage/floorplan.log); \
	$(call stage_caught,m256-arrangements-fault,$(M256_ARRANGEMENT_FAULTS)/stage/floorplan.log,floorplan: M256_ARRANGEMENT is west$(m256_comma) not pairs or r0)
