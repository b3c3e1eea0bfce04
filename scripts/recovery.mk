# ==================================================================
# recovery.mk   Hold buffers, clock levels, power and toggle reports
# ==================================================================

BUILD            ?= build
TOP              ?= kalonji_occ
PYTHON           ?= python3
OPENROAD         ?= openroad
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
REPORTS          ?= $(BUILD)/reports
SIGNOFF_RUN      ?= $(BUILD)/signoff/$(TOP)
CHECK_TIMEOUT    ?= 1200

HOLD_BUFFER_MAX  ?= 2200
BASELINE_REPORTS ?= build/reports
LEVELS_DEF       ?= $(BUILD)/$(TOP)/final/final.def

.PHONY: check-hold-buffers check-hold-buffers-fault
.PHONY: clock-levels clock-levels-fault power-breakdown power-breakdown-fault
.PHONY: toggle-groups toggle-groups-fault dg-toggles

# ------------------------------------------------------------------
# Hold buffer bound
# ------------------------------------------------------------------

# $(call hold_bound,REPORT,BOUND,LOG)
hold_bound = timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_hold_buffers.py $(1) $(2) > $(3) 2>&1

check-hold-buffers:
	@mkdir -p $(REPORTS)
	@$(call hold_bound,$(REPORTS)/hold_buffers.txt,$(HOLD_BUFFER_MAX),$(REPORTS)/hold_bound.log); \
	$(call check_pass,check-hold-buffers,$(REPORTS)/hold_bound.log)

# Three bad inputs: the report cut short inside its count table, the
# release 1.0 report against the bound, and this report against a
# bound one below its own total. The same report at exactly its total
# must pass, so the bound is known to be inclusive.
check-hold-buffers-fault:
	@rm -rf $(REPORTS)/hold_bound_fault && mkdir -p $(REPORTS)/hold_bound_fault
	@test -f $(REPORTS)/hold_buffers.txt || { echo "check-hold-buffers-fault: no report at $(REPORTS)/hold_buffers.txt"; exit 1; }
	@sed '/^Port inputs/q' $(REPORTS)/hold_buffers.txt > $(REPORTS)/hold_bound_fault/cut.txt
	@$(call hold_bound,$(REPORTS)/hold_bound_fault/cut.txt,1000000,$(REPORTS)/hold_bound_fault/cut.log); \
	$(call check_caught,check-hold-buffers,$(REPORTS)/hold_bound_fault/cut.log)
	@$(call hold_bound,$(BASELINE_REPORTS)/hold_buffers.txt,$(HOLD_BUFFER_MAX),$(REPORTS)/hold_bound_fault/baseline.log); \
	$(call check_caught,check-hold-buffers,$(REPORTS)/hold_bound_fault/baseline.log)
	@grep -q '^check-hold-buffers: FAIL, .* exceed the bound' $(REPORTS)/hold_bound_fault/baseline.log \
	  || { echo "check-hold-buffers-fault: release 1.0 did not fail on the bound"; exit 1; }
	@total=$$(awk '$$1 == "Total" { print $$2; exit }' $(REPORTS)/hold_buffers.txt); \
	test -n "$$total" || { echo "check-hold-buffers-fault: no total in $(REPORTS)/hold_buffers.txt"; exit 1; }; \
	$(call hold_bound,$(REPORTS)/hold_buffers.txt,$$((total - 1)),$(REPORTS)/hold_bound_fault/below.log); \
	$(call check_caught,check-hold-buffers,$(REPORTS)/hold_bound_fault/below.log); \
	$(call hold_bound,$(REPORTS)/hold_buffers.txt,$$total,$(REPORTS)/hold_bound_fault/at.log); \
	$(call check_pass,check-hold-buffers,$(REPORTS)/hold_bound_fault/at.log)

# ------------------------------------------------------------------
# Clock arrival by gate level
# ------------------------------------------------------------------

# $(call clock_levels,CORNER,DEF,DIR): report in DIR/clock_levels_CORNER.txt
clock_levels = rm -f $(3)/clock_levels_$(1).txt; \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(2) REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/$(1).spef \
	REPORT_CORNER=$(1) REPORT_OUT=$(3)/clock_levels_$(1).txt \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads 4 \
	scripts/clock_levels.tcl > $(3)/clock_levels_$(1).log 2>&1

clock-levels:
	@mkdir -p $(REPORTS)
	@$(call clock_levels,SS,$(LEVELS_DEF),$(REPORTS)); \
	$(call check_pass,clock-levels,$(REPORTS)/clock_levels_SS.log)
	@$(call clock_levels,FF,$(LEVELS_DEF),$(REPORTS)); \
	$(call check_pass,clock-levels,$(REPORTS)/clock_levels_FF.log)

# The first clock gate in the nets loses its output, so the registers
# below it are cut off from the clock port. The failure must name the
# gate.
clock-levels-fault:
	@rm -rf $(REPORTS)/clock_levels_fault && mkdir -p $(REPORTS)/clock_levels_fault
	@test -f $(LEVELS_DEF) || { echo "clock-levels-fault: no layout at $(LEVELS_DEF)"; exit 1; }
	@sed -E '0,/ \( [^ ]+\.u_icg GCLK \)/ s/ \( [^ ]+\.u_icg GCLK \)//' $(LEVELS_DEF) \
	  > $(REPORTS)/clock_levels_fault/fault.def
	@! cmp -s $(LEVELS_DEF) $(REPORTS)/clock_levels_fault/fault.def || { echo "clock-levels-fault: fault not placed"; exit 1; }
	@$(call clock_levels,SS,$(REPORTS)/clock_levels_fault/fault.def,$(REPORTS)/clock_levels_fault); \
	$(call check_caught,clock-levels,$(REPORTS)/clock_levels_fault/clock_levels_SS.log)
	@gate=$$(grep -m1 -o ' ( [^ ]*\.u_icg GCLK )' $(LEVELS_DEF) | awk '{ print $$2 }'); \
	if grep '^clock-levels: FAIL' $(REPORTS)/clock_levels_fault/clock_levels_SS.log | grep -qF "$$gate"; then \
	  echo "clock-levels-fault: $$gate is named in the failure"; \
	else \
	  echo "clock-levels-fault: the cut gate $$gate is not named in the failure"; exit 1; \
	fi

# ------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------

# $(call power_breakdown,TABLE,DIR)
power_breakdown = rm -f $(2)/power_breakdown.txt; \
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/power_breakdown.py $(1) \
	  --clock-log $(SIGNOFF_RUN)/power/clocks.log --figures $(SIGNOFF_RUN)/report.json \
	  --out $(2)/power_breakdown.txt > $(2)/power_breakdown.log 2>&1

power-breakdown:
	@mkdir -p $(REPORTS)
	@$(call power_breakdown,$(SIGNOFF_RUN)/power/instances.tsv,$(REPORTS)); \
	$(call check_pass,power-breakdown,$(REPORTS)/power_breakdown.log)

# The first hold buffer of a copy of the table loses its last two fields.
power-breakdown-fault:
	@rm -rf $(REPORTS)/power_fault && mkdir -p $(REPORTS)/power_fault
	@test -f $(SIGNOFF_RUN)/power/instances.tsv || { echo "power-breakdown-fault: no table in $(SIGNOFF_RUN)/power"; exit 1; }
	@sed -E '0,/^hold[0-9]+\t/ s/^(hold[0-9]+\t.*)\t[^\t]*\t[^\t]*$$/\1/' \
	  $(SIGNOFF_RUN)/power/instances.tsv > $(REPORTS)/power_fault/instances.tsv
	@! cmp -s $(SIGNOFF_RUN)/power/instances.tsv $(REPORTS)/power_fault/instances.tsv \
	  || { echo "power-breakdown-fault: fault not placed"; exit 1; }
	@$(call power_breakdown,$(REPORTS)/power_fault/instances.tsv,$(REPORTS)/power_fault); \
	$(call check_caught,power-breakdown,$(REPORTS)/power_fault/power_breakdown.log)

# ------------------------------------------------------------------
# Register group transitions
# ------------------------------------------------------------------

TOGGLE_RUN              ?= $(SIGNOFF_RUN)
TOGGLE_NETLIST          ?= $(BUILD)/$(TOP)/final/final.v
TOGGLE_LABEL            ?= $(BUILD)
TOGGLE_BASELINE         ?=
TOGGLE_BASELINE_RUN     ?= $(TOGGLE_BASELINE)/signoff/$(TOP)
TOGGLE_BASELINE_NETLIST ?= $(TOGGLE_BASELINE)/$(TOP)/final/final.v
TOGGLE_BASELINE_LABEL   ?= $(TOGGLE_BASELINE)

DG_TOGGLE_RUN           ?= $(BUILD)/dg/signoff/$(TOP)
DG_TOGGLE_NETLIST       ?= $(BUILD)/dg/$(TOP)/final/final.v
DG_TOGGLE_LABEL         ?= 1.4
DG_TOGGLE_REPORTS       ?= $(BUILD)/dg/reports

TOGGLE_OPTIONS          = $(if $(TOGGLE_BASELINE),--baseline-run $(TOGGLE_BASELINE_RUN) \
  --baseline-netlist $(TOGGLE_BASELINE_NETLIST) --baseline-label $(TOGGLE_BASELINE_LABEL))
DG_TOGGLE_OPTIONS       = --baseline-run $(BUILD)/lp/signoff/$(TOP) \
  --baseline-netlist $(BUILD)/lp/$(TOP)/final/final.v --baseline-label 1.2

# $(call toggle_groups,RUN,NETLIST,LABEL,BASELINE,DIR): table in DIR/toggle_groups.txt
toggle_groups = rm -f $(5)/toggle_groups.txt; \
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/toggle_groups.py --run $(1) --netlist $(2) \
	  --label $(3) $(4) --out $(5)/toggle_groups.txt > $(5)/toggle_groups.log 2>&1

toggle-groups:
	@mkdir -p $(REPORTS)
	@$(call toggle_groups,$(TOGGLE_RUN),$(TOGGLE_NETLIST),$(TOGGLE_LABEL),$(TOGGLE_OPTIONS),$(REPORTS)); \
	$(call check_pass,toggle-groups,$(REPORTS)/toggle_groups.log)

# Two copies of the run share its power folder and differ from it in
# one activity line each. In the first, the first register D line loses
# its duty, and the failure must give that line. In the second, the
# same line is removed, and the failure must name a flop without D
# activity.
TOGGLE_FAULT := $(REPORTS)/toggle_groups_fault

toggle-groups-fault:
	@rm -rf $(TOGGLE_FAULT) && mkdir -p $(TOGGLE_FAULT)/line/activity $(TOGGLE_FAULT)/pin/activity
	@test -f $(TOGGLE_RUN)/activity/activity.tcl -a -d $(TOGGLE_RUN)/power \
	  || { echo "toggle-groups-fault: no activity and power of a sign-off run in $(TOGGLE_RUN)"; exit 1; }
	@ln -s $(abspath $(TOGGLE_RUN)/power) $(TOGGLE_FAULT)/line/power
	@ln -s $(abspath $(TOGGLE_RUN)/power) $(TOGGLE_FAULT)/pin/power
	@sed '0,/_DFF_P_\.D)" {/ {/_DFF_P_\.D)" {/ s/ [^ ]*}$$//}' $(TOGGLE_RUN)/activity/activity.tcl \
	  > $(TOGGLE_FAULT)/line/activity/activity.tcl
	@sed '0,/_DFF_P_\.D)" {/ {/_DFF_P_\.D)" {/d}' $(TOGGLE_RUN)/activity/activity.tcl \
	  > $(TOGGLE_FAULT)/pin/activity/activity.tcl
	@for copy in line pin; do \
	  ! cmp -s $(TOGGLE_RUN)/activity/activity.tcl $(TOGGLE_FAULT)/$$copy/activity/activity.tcl \
	    || { echo "toggle-groups-fault: fault not placed in the $$copy copy"; exit 1; }; \
	done
	@$(call toggle_groups,$(TOGGLE_FAULT)/line,$(TOGGLE_NETLIST),fault,,$(TOGGLE_FAULT)/line); \
	$(call check_caught,toggle-groups,$(TOGGLE_FAULT)/line/toggle_groups.log)
	@line=$$(grep -n -m1 '_DFF_P_\.D)" {' $(TOGGLE_RUN)/activity/activity.tcl | cut -d: -f1); \
	grep -q "^toggle-groups: FAIL, line $$line of " $(TOGGLE_FAULT)/line/toggle_groups.log \
	  && echo "toggle-groups-fault: line $$line is given in the failure" \
	  || { echo "toggle-groups-fault: the corrupted line $$line is not given in the failure"; exit 1; }
	@test ! -e $(TOGGLE_FAULT)/line/toggle_groups.txt || { echo "toggle-groups-fault: a table was written"; exit 1; }
	@$(call toggle_groups,$(TOGGLE_FAULT)/pin,$(TOGGLE_NETLIST),fault,,$(TOGGLE_FAULT)/pin); \
	$(call check_caught,toggle-groups,$(TOGGLE_FAULT)/pin/toggle_groups.log)
	@grep -q '^toggle-groups: FAIL, flop .* has no D activity' $(TOGGLE_FAULT)/pin/toggle_groups.log \
	  || { echo "toggle-groups-fault: the flop without D activity is not named"; exit 1; }

# Release 1.2 against release 1.4. The report.json of a sign-off run
# is written last, so a run still in progress is refused.
dg-toggles:
	@test -f $(DG_TOGGLE_RUN)/report.json \
	  || { echo "dg-toggles: no finished sign-off run of release $(DG_TOGGLE_LABEL) at $(DG_TOGGLE_RUN)"; exit 1; }
	@mkdir -p $(DG_TOGGLE_REPORTS)
	@$(call toggle_groups,$(DG_TOGGLE_RUN),$(DG_TOGGLE_NETLIST),$(DG_TOGGLE_LABEL),$(DG_TOGGLE_OPTIONS),$(DG_TOGGLE_REPORTS)); \
	$(call check_pass,toggle-groups,$(DG_TOGGLE_REPORTS)/toggle_groups.log)
