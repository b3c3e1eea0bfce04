# ==================================================================
# checks.mk   Fanout, Vt and clock slew checks, cell models
# ==================================================================

BUILD         ?= build
TOP           ?= kalonji_occ
PYTHON        ?= python3
OPENROAD      ?= openroad
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
CHECKS        := $(BUILD)/checks
CHECK_TIMEOUT ?= 1200

LAYOUT_DEF    := $(BUILD)/$(TOP)/final/final.def
FANOUT_DEF    ?= $(LAYOUT_DEF)
VT_DEF        ?= $(LAYOUT_DEF)
SLEW_DEF      ?= $(LAYOUT_DEF)
SLEW_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics

.PHONY: check-fanout check-fanout-fault check-vt check-vt-fault
.PHONY: check-clock-slew check-clock-slew-fault

# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------

# A check passes only on exit status 0 together with its PASS line. A
# fault run passes only when the check ends on its FAIL line, so that
# a check that could not run does not count as having caught the fault.
check_pass = status=$$?; grep -v '^\[INFO' $(2); \
	test $$status -ne 124 || echo "$(1): timed out after $(CHECK_TIMEOUT) s"; \
	if test $$status -ne 0 || ! grep -q '^$(1): PASS' $(2); then \
	  echo "$(1): not passed, exit status $$status, log in $(2)"; exit 1; \
	fi

check_caught = status=$$?; grep -v '^\[INFO' $(2); \
	if test $$status -ne 0 && grep -q '^$(1): FAIL' $(2); then \
	  echo "$(1)-fault: the check failed on the bad input, as it must"; \
	else \
	  echo "$(1)-fault: the check did not fail on the bad input"; exit 1; \
	fi

layout_tcl = PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_TIMEOUT) \
	$(OPENROAD) -no_init -no_splash -exit -threads 4

# ------------------------------------------------------------------
# Register fanout
# ------------------------------------------------------------------

check-fanout:
	@mkdir -p $(CHECKS)/fanout
	@CHECK_DEF=$(FANOUT_DEF) $(layout_tcl) scripts/check_fanout.tcl > $(CHECKS)/fanout/check.log 2>&1; \
	$(call check_pass,check-fanout,$(CHECKS)/fanout/check.log)

check-fanout-fault:
	@rm -rf $(CHECKS)/fanout_fault && mkdir -p $(CHECKS)/fanout_fault
	@CHECK_DEF=$(FANOUT_DEF) CHECK_FAULT=fanout CHECK_OUT=$(CHECKS)/fanout_fault/fault.def \
	  $(layout_tcl) scripts/layout_fault.tcl > $(CHECKS)/fanout_fault/fault.log 2>&1 \
	  || { cat $(CHECKS)/fanout_fault/fault.log; exit 1; }
	@CHECK_DEF=$(CHECKS)/fanout_fault/fault.def $(layout_tcl) scripts/check_fanout.tcl \
	  > $(CHECKS)/fanout_fault/check.log 2>&1; \
	$(call check_caught,check-fanout,$(CHECKS)/fanout_fault/check.log)

# ------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------

check-vt:
	@mkdir -p $(CHECKS)/vt
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_vt.py $(VT_DEF) > $(CHECKS)/vt/check.log 2>&1; \
	$(call check_pass,check-vt,$(CHECKS)/vt/check.log)

# Every LVT and RVT cell of a copy is renamed to its SLVT twin. RVT is
# taken too, because a layout with much RVT would keep the SLVT share
# of the copy under the limit.
check-vt-fault:
	@rm -rf $(CHECKS)/vt_fault && mkdir -p $(CHECKS)/vt_fault
	@test -f $(VT_DEF) || { echo "check-vt-fault: no layout at $(VT_DEF)"; exit 1; }
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- [^ ]+ [^ ]+)_ASAP7_75t_(L|R) /\1_ASAP7_75t_SL /' \
	  $(VT_DEF) > $(CHECKS)/vt_fault/fault.def
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_vt.py $(CHECKS)/vt_fault/fault.def \
	  > $(CHECKS)/vt_fault/check.log 2>&1; \
	$(call check_caught,check-vt,$(CHECKS)/vt_fault/check.log)

# ------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------

clock_slew = CHECK_DEF=$(1) CHECK_SPEF_DIR=$(SLEW_SPEF_DIR) CHECK_OUT=$(2) \
	$(layout_tcl) scripts/check_clock_slew.tcl > $(2)/check.log 2>&1

check-clock-slew:
	@rm -rf $(CHECKS)/clock_slew && mkdir -p $(CHECKS)/clock_slew
	@$(call clock_slew,$(SLEW_DEF),$(CHECKS)/clock_slew); \
	$(call check_pass,check-clock-slew,$(CHECKS)/clock_slew/check.log)

# The layout copy keeps every net name, so it is timed with the
# parasitics extracted from the original. The weakened buffer must be
# among the offenders, because a layout that fails already would fail
# the copy too.
check-clock-slew-fault:
	@rm -rf $(CHECKS)/clock_slew_fault && mkdir -p $(CHECKS)/clock_slew_fault
	@CHECK_DEF=$(SLEW_DEF) CHECK_FAULT=clock_downsize CHECK_OUT=$(CHECKS)/clock_slew_fault/fault.def \
	  $(layout_tcl) scripts/layout_fault.tcl > $(CHECKS)/clock_slew_fault/fault.log 2>&1 \
	  || { cat $(CHECKS)/clock_slew_fault/fault.log; exit 1; }
	@grep '^fault:' $(CHECKS)/clock_slew_fault/fault.log
	@$(call clock_slew,$(CHECKS)/clock_slew_fault/fault.def,$(CHECKS)/clock_slew_fault); \
	$(call check_caught,check-clock-slew,$(CHECKS)/clock_slew_fault/check.log)
	@buffer=$$(sed -n 's/^fault: \([^ ]*\) .*/\1/p' $(CHECKS)/clock_slew_fault/fault.log); \
	if test -n "$$buffer" && grep -qF " $$buffer/Y" $(CHECKS)/clock_slew_fault/check.log; then \
	  echo "check-clock-slew-fault: $$buffer/Y is listed over the limit"; \
	else \
	  echo "check-clock-slew-fault: the weakened buffer is not listed over the limit"; exit 1; \
	fi

# ------------------------------------------------------------------
# Cell models for gate-level simulation
# ------------------------------------------------------------------

# The kit ships RVT models only. LVT and SLVT copies are made by name,
# which is enough for zero-delay simulation because the logic of the
# three flavours is the same. The UDPs inside are guarded by defines,
# so all three can be read in one run. The RVT file is the kit's own,
# joined into one.
KIT_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(CHECKS)/cells/asap7_R.v

$(CHECKS)/cells/asap7_%.v: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@
