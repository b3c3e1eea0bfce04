# ==================================================================
# checks.mk   Poppy runs of the reset and scan checks
# ==================================================================

POPPY         ?= poppy
POPPY_SIM      = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads 4 --build-threads 4 -nospecify

RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS    = $(if $(wildcard tb/models/*.sv),tb/occ_tb_pkg.sv $(wildcard tb/models/*.sv),\
                   $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v)

# Empty for the RTL, or a gate-level netlist such as the synthesized one
RESET_NETLIST ?=
SCAN_DEF      ?= $(LAYOUT_DEF)

.PHONY: check-reset-x check-reset-x-fault check-scan check-scan-fault

# ------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------

reset_sim = $(POPPY_SIM) --top reset_x_tb $(SRAM_MODELS) $(CELL_MODELS) $(1) tests/reset_x_tb.sv

check-reset-x: $(CELL_MODELS)
	@test -n "$(RTL_FILES)" || { echo "check-reset-x: no design files in design.json"; exit 1; }
	@mkdir -p $(CHECKS)/reset_x
	@$(call reset_sim,$(or $(RESET_NETLIST),$(RTL_FILES))) > $(CHECKS)/reset_x/check.log 2>&1; \
	$(call check_pass,check-reset-x,$(CHECKS)/reset_x/check.log)

# The port reset of res_valid is taken out of a copy of the result buffer.
RESET_FAULT_FILE := $(CHECKS)/reset_fault/occ_res_out.sv

check-reset-x-fault: $(CELL_MODELS)
	@rm -rf $(CHECKS)/reset_fault && mkdir -p $(CHECKS)/reset_fault
	@sed "s/res_valid <= 1'b0;/res_valid <= res_valid_next;/" rtl/occ_res_out.sv > $(RESET_FAULT_FILE)
	@! cmp -s rtl/occ_res_out.sv $(RESET_FAULT_FILE) || { echo "check-reset-x-fault: fault not placed"; exit 1; }
	@$(call reset_sim,$(patsubst rtl/occ_res_out.sv,$(RESET_FAULT_FILE),$(RTL_FILES))) \
	  > $(CHECKS)/reset_fault/check.log 2>&1; \
	$(call check_caught,check-reset-x,$(CHECKS)/reset_fault/check.log)

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# Trace and netlist from the layout, shift, then lengths against the trace
scan_run = CHECK_DEF=$(1) CHECK_OUT=$(2) $(layout_tcl) scripts/scan_chains.tcl > $(2)/trace.log 2>&1 \
	  || grep -i error $(2)/trace.log; \
	test -f $(2)/netlist.v && $(POPPY_SIM) --top scan_shift_tb -f $(2)/shift.args $(SRAM_MODELS) \
	  $(CELL_MODELS) $(2)/netlist.v tests/scan_shift_tb.sv > $(2)/shift.log 2>&1; \
	echo "simulation exit status $$?" >> $(2)/shift.log; \
	$(PYTHON) scripts/scan_compare.py $(2)/chains.txt $(2)/shift.log > $(2)/check.log 2>&1

check-scan: $(CELL_MODELS)
	@rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	@$(call scan_run,$(SCAN_DEF),$(CHECKS)/scan); \
	$(call check_pass,check-scan,$(CHECKS)/scan/check.log)

check-scan-fault: $(CELL_MODELS)
	@rm -rf $(CHECKS)/scan_fault && mkdir -p $(CHECKS)/scan_fault
	@CHECK_DEF=$(SCAN_DEF) CHECK_FAULT=scan_swap CHECK_OUT=$(CHECKS)/scan_fault/fault.def \
	  $(layout_tcl) scripts/layout_fault.tcl > $(CHECKS)/scan_fault/fault.log 2>&1 \
	  || { cat $(CHECKS)/scan_fault/fault.log; exit 1; }
	@$(call scan_run,$(CHECKS)/scan_fault/fault.def,$(CHECKS)/scan_fault); \
	$(call check_caught,check-scan,$(CHECKS)/scan_fault/check.log)
