# ==================================================================
# checks.mk   Poppy runs of the reset and scan checks
# ==================================================================

POPPY         ?= poppy
POPPY_SIM      = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads 4 --build-threads 4 -nospecify

RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS    = $(if $(wildcard tb/models/*.sv),tb/occ_tb_pkg.sv $(wildcard tb/models/*.sv),\
                   $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v)

# A derivative with SRAMs of its own names its testbench folder
# (SIM_TB_DIR), whose models stand in for these, and the RTL folder that
# the faults copy from (FAULT_RTL_DIR).
ifneq ($(SIM_TB_DIR),)
SRAM_MODELS    = $(SIM_TB_DIR)/occ_tb_pkg.sv $(wildcard $(SIM_TB_DIR)/models/*.sv)
endif
FAULT_RTL_DIR ?= rtl

# Empty for the RTL, or a gate-level netlist such as the synthesized one
RESET_NETLIST ?=
SCAN_DEF      ?= $(LAYOUT_DEF)

.PHONY: check-reset-x check-reset-x-fault check-reset-start check-reset-start-fault
.PHONY: check-reset-start-assert-fault
.PHONY: check-scan check-scan-fault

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
	@sed "s/res_valid <= 1'b0;/res_valid <= res_valid_next;/" $(FAULT_RTL_DIR)/occ_res_out.sv > $(RESET_FAULT_FILE)
	@! cmp -s $(FAULT_RTL_DIR)/occ_res_out.sv $(RESET_FAULT_FILE) || { echo "check-reset-x-fault: fault not placed"; exit 1; }
	@$(call reset_sim,$(patsubst $(FAULT_RTL_DIR)/occ_res_out.sv,$(RESET_FAULT_FILE),$(RTL_FILES))) \
	  > $(CHECKS)/reset_fault/check.log 2>&1; \
	$(call check_caught,check-reset-x,$(CHECKS)/reset_fault/check.log)

# ------------------------------------------------------------------
# Minimum reset from a random start state
# ------------------------------------------------------------------

RESET_START_NETLIST ?= $(LAYOUT_DEF:.def=.v)
RESET_START_SEEDS   ?= 1 2 3 4 5 6 7 8
RESET_START_DIR     := $(CHECKS)/reset_start

# The testbench holds the design's assertions off until the reset has
# reached the core, and the define gives it the core_reset of the RTL.
# The netlist carries no assertions and has no such name.
START_RTL_OPTIONS := -DRTL_ASSERTIONS

start_sim = $(POPPY_SIM) --top reset_start_tb --two-state=random:$(1) --two-state-module $(TOP) \
	$(3) $(SRAM_MODELS) $(CELL_MODELS) $(2) tests/reset_start_tb.sv +seed=$(1)

# $(call start_runs,LABEL,DESIGN_FILES,OUT_DIR,OPTIONS): one run a seed, counted in runs and fails
start_runs = for seed in $(RESET_START_SEEDS); do \
	  log=$(3)/$(1)_$$seed.log; runs=$$((runs + 1)); \
	  $(call start_sim,$$seed,$(2),$(4)) > $$log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -q '^reset-start: PASS' $$log; then \
	    echo "$(1) $$(grep '^reset-start: PASS' $$log)"; \
	  else \
	    fails=$$((fails + 1)); \
	    echo "$(1) seed $$seed: not passed, exit status $$status, log in $$log"; \
	    grep -m 4 'reset-start: ' $$log; \
	  fi; \
	done

# $(call start_verdict,LEAST_RUNS,CHECK)
start_verdict = if test $$runs -ge $(1) && test $$fails -eq 0; then \
	  echo "$(2): PASS, $$runs runs from random start states"; \
	else \
	  echo "$(2): FAIL, $$fails of $$runs runs not passed"; exit 1; \
	fi

start_inputs = test $(words $(RESET_START_SEEDS)) -ge 8 \
	  || { echo "check-reset-start: $(words $(RESET_START_SEEDS)) seeds given, 8 are needed"; exit 1; }; \
	test -n "$(RTL_FILES)" || { echo "check-reset-start: no design files in design.json"; exit 1; }

check-reset-start: $(CELL_MODELS)
	@$(start_inputs)
	@test -f $(RESET_START_NETLIST) || { echo "check-reset-start: no netlist at $(RESET_START_NETLIST)"; exit 1; }
	@rm -rf $(RESET_START_DIR) && mkdir -p $(RESET_START_DIR)
	@( runs=0; fails=0; \
	  $(call start_runs,rtl,$(RTL_FILES),$(RESET_START_DIR),$(START_RTL_OPTIONS)); \
	  $(call start_runs,netlist,$(RESET_START_NETLIST),$(RESET_START_DIR)); \
	  $(call start_verdict,16,check-reset-start) ) > $(RESET_START_DIR)/check.log 2>&1; \
	$(call check_pass,check-reset-start,$(RESET_START_DIR)/check.log)

# vec_ready of a copy of the vector FIFO loses its port reset.
START_FAULT_FILE := $(CHECKS)/reset_start_fault/occ_vec_fifo.sv

check-reset-start-fault: $(CELL_MODELS)
	@$(start_inputs)
	@rm -rf $(CHECKS)/reset_start_fault && mkdir -p $(CHECKS)/reset_start_fault
	@sed "s/vec_ready <= 1'b0;/vec_ready <= ~\&skid_valid_next;/" $(FAULT_RTL_DIR)/occ_vec_fifo.sv > $(START_FAULT_FILE)
	@! cmp -s $(FAULT_RTL_DIR)/occ_vec_fifo.sv $(START_FAULT_FILE) || { echo "check-reset-start-fault: fault not placed"; exit 1; }
	@( runs=0; fails=0; \
	  $(call start_runs,rtl,$(patsubst $(FAULT_RTL_DIR)/occ_vec_fifo.sv,$(START_FAULT_FILE),$(RTL_FILES)),$(CHECKS)/reset_start_fault,$(START_RTL_OPTIONS)); \
	  $(call start_verdict,8,check-reset-start) ) > $(CHECKS)/reset_start_fault/check.log 2>&1; \
	$(call check_caught,check-reset-start,$(CHECKS)/reset_start_fault/check.log)

# A copy of the top gives the future SAD unit a row number one ahead of
# lane 3. Only lanes_aligned reads that row, so the testbench's own
# checks still pass, and each run must fail on that assertion and on no
# other error.
START_ASSERT_DIR   := $(CHECKS)/reset_start_assert_fault
START_ASSERT_FILE  := $(START_ASSERT_DIR)/kalonji_occ.sv
START_ASSERT_SCOPE := dut.u_sad_future.lanes_aligned

check-reset-start-assert-fault: $(CELL_MODELS)
	@$(start_inputs)
	@rm -rf $(START_ASSERT_DIR) && mkdir -p $(START_ASSERT_DIR)
	@sed "s/\.later_row      (sample_row\[3\]),/.later_row      (sample_row[3] + 3'd1),/" \
	  $(FAULT_RTL_DIR)/kalonji_occ.sv > $(START_ASSERT_FILE)
	@! cmp -s $(FAULT_RTL_DIR)/kalonji_occ.sv $(START_ASSERT_FILE) || { echo "check-reset-start-assert-fault: fault not placed"; exit 1; }
	@( runs=0; fails=0; \
	  $(call start_runs,rtl,$(patsubst $(FAULT_RTL_DIR)/kalonji_occ.sv,$(START_ASSERT_FILE),$(RTL_FILES)),$(START_ASSERT_DIR),$(START_RTL_OPTIONS)); \
	  $(call start_verdict,8,check-reset-start-assert) ) > $(START_ASSERT_DIR)/check.log 2>&1; \
	$(call check_caught,check-reset-start-assert,$(START_ASSERT_DIR)/check.log)
	@for seed in $(RESET_START_SEEDS); do \
	  log=$(START_ASSERT_DIR)/rtl_$$seed.log; \
	  errors=$$(grep -c '^ERROR' $$log); \
	  caught=$$(grep -A 1 '^ERROR: .*\[ProcAssertFail\]' $$log | grep -c 'Scope: .*\.$(START_ASSERT_SCOPE)$$'); \
	  if grep -q '^reset-start: PASS' $$log && test $$caught -gt 0 && test $$caught -eq $$errors; then \
	    echo "check-reset-start-assert-fault: seed $$seed failed on $(START_ASSERT_SCOPE) alone, $$caught times"; \
	  else \
	    echo "check-reset-start-assert-fault: seed $$seed did not fail on $(START_ASSERT_SCOPE) alone, log in $$log"; \
	    exit 1; \
	  fi; \
	done
	@grep -m 1 -A 1 '^ERROR: .*\[ProcAssertFail\]' $(START_ASSERT_DIR)/rtl_$(firstword $(RESET_START_SEEDS)).log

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

# ------------------------------------------------------------------
# Bench runs across releases 1.0 and 1.1
# ------------------------------------------------------------------

CROSS_DIR    := $(CHECKS)/cross
CROSS_SIM     = $(POPPY_SIM) --top kalonji_occ_tb rtl/occ_pkg.sv
CROSS_MODELS  = $(wildcard tb/models/*.sv) $(CELL_MODELS)

# The runs whose cases hold a tie: the 1.0 cases that the 1.1 model
# writes differently, and the 1.1 run that also reads the tie case.
CROSS_TIE_RUNS := classify

.PHONY: eco-cross

eco-cross: eco-src $(CELL_MODELS)
	@changed=$$(for file in tests/cases/*.txt; do cmp -s $$file $(ECO_SRC)/$$file || basename $$file .txt; done); \
	echo "eco-cross: 1.0 cases written differently by the 1.1 model: $$changed"; \
	test "$$changed" = "$(CROSS_TIE_RUNS)" || { echo "eco-cross: FAIL, the runs named for ties are $(CROSS_TIE_RUNS)"; exit 1; }
	@rm -rf $(CROSS_DIR) && mkdir -p $(CROSS_DIR)
	@$(PYTHON) scripts/cross_bench.py --label eco-cross-1.1-bench --design $(ECO_SRC)/design.json \
	  --netlist $(FLOW_BUILD)/final/final.v --models $(CROSS_MODELS) --fail $(CROSS_TIE_RUNS) \
	  --out $(CROSS_DIR)/bench11_on_layout10 -- $(CROSS_SIM) | tee $(CROSS_DIR)/bench11_on_layout10.txt; \
	test $${PIPESTATUS[0]} -eq 0
	@$(PYTHON) scripts/cross_bench.py --label eco-cross-1.0-bench --design design.json \
	  --netlist $(ECO_BUILD)/final/final.v --models $(CROSS_MODELS) --fail $(CROSS_TIE_RUNS) \
	  --out $(CROSS_DIR)/bench10_on_layout11 -- $(CROSS_SIM) | tee $(CROSS_DIR)/bench10_on_layout11.txt; \
	test $${PIPESTATUS[0]} -eq 0

# The 1.1 bench on the ECO netlist, with its classify run named as one
# that must fail: the check must refuse the passing run.
.PHONY: eco-cross-fault

eco-cross-fault: eco-src $(CELL_MODELS)
	@mkdir -p $(CROSS_DIR)
	@if $(PYTHON) scripts/cross_bench.py --label eco-cross-fault --design $(ECO_SRC)/design.json \
	  --netlist $(ECO_BUILD)/final/final.v --models $(CROSS_MODELS) --fail $(CROSS_TIE_RUNS) \
	  --out $(CROSS_DIR)/fault -- $(CROSS_SIM) > $(CROSS_DIR)/fault.txt 2>&1; then \
	  echo "eco-cross-fault: the check passed a run that was named to fail"; exit 1; \
	elif grep '^eco-cross-fault: FAIL' $(CROSS_DIR)/fault.txt && grep -q 'classify.*does not fail on a result' $(CROSS_DIR)/fault.txt; then \
	  echo "eco-cross-fault: the check failed on the bad input, as it must"; \
	else \
	  tail -3 $(CROSS_DIR)/fault.txt; echo "eco-cross-fault: the check did not fail as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Port activity of the workload test, for release 1.2
# ------------------------------------------------------------------

# The patched bench of release 1.1 runs its workload test on the
# patched RTL, with flow/port_dump.sv as a second top that writes the
# ports as a VCD. The power recovery of release 1.2 (flow/route.tcl)
# replays it through the netlist. A run without the bench's PASS line
# or without a VCD stops the target.
LP_POWER_TEST := $(LP_ROOT)/power/ports.vcd

$(LP_ROOT)/power/inputs.sha: $(ECO_ROOT)/src.sha flow/port_dump.sv $(CHECKS)/cells/asap7_L.v FORCE
	$(content_stamp)

$(LP_POWER_TEST): $(LP_ROOT)/power/inputs.sha $(ECO_SRC)/design.json
	rm -f $@
	cd $(@D) && $(POPPY_SIM) --top kalonji_occ_tb --top port_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(ECO_RTL_FILES) $(ECO_SRC)/tb/occ_tb_pkg.sv $(wildcard $(ECO_SRC)/tb/models/*.sv) \
	             $(ECO_SRC)/tb/kalonji_occ_tb.sv flow/port_dump.sv) \
	  +test=workload +cases=$(abspath $(ECO_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "power test: the workload run failed, log in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "power test: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@test -s $@ || { echo "power test: no VCD at $@"; exit 1; }

lp-power-test: $(LP_POWER_TEST)
.PHONY: lp-power-test

# The same workload run on release 1.4's patched RTL, for its layout
$(DG_ROOT)/power/inputs.sha: $(DG_ROOT)/src.sha flow/port_dump.sv $(CHECKS)/cells/asap7_L.v FORCE
	$(content_stamp)

$(DG_POWER): $(DG_ROOT)/power/inputs.sha $(DG_SRC)/design.json
	rm -f $@
	cd $(@D) && $(POPPY_SIM) --top kalonji_occ_tb --top port_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(DG_RTL_FILES) $(DG_SRC)/tb/occ_tb_pkg.sv $(wildcard $(DG_SRC)/tb/models/*.sv) \
	             $(DG_SRC)/tb/kalonji_occ_tb.sv flow/port_dump.sv) \
	  +test=workload +cases=$(abspath $(DG_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "power test: the workload run failed, log in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "power test: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@test -s $@ || { echo "power test: no VCD at $@"; exit 1; }

dg-power-test: $(DG_POWER)
.PHONY: dg-power-test

# Release 1.5 runs the same workload at its own period, so that the
# replay's toggle rates are those of 1.25 GHz
$(SG_ROOT)/power/inputs.sha: $(SG_ROOT)/src.sha flow/port_dump.sv $(CHECKS)/cells/asap7_L.v FORCE
	$(content_stamp)

$(SG_POWER): $(SG_ROOT)/power/inputs.sha $(SG_SRC)/design.json
	rm -f $@
	cd $(@D) && $(POPPY_SIM) --top kalonji_occ_tb --top port_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(SG_RTL_FILES) $(SG_SRC)/tb/occ_tb_pkg.sv $(wildcard $(SG_SRC)/tb/models/*.sv) \
	             $(SG_SRC)/tb/kalonji_occ_tb.sv flow/port_dump.sv) \
	  +test=workload +cases=$(abspath $(SG_SRC)/tests/cases)/ +period_ns=$(SG_PERIOD_NS) > sim.log 2>&1 \
	  || { echo "power test: the workload run failed, log in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "power test: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@test -s $@ || { echo "power test: no VCD at $@"; exit 1; }

sg-power-test: $(SG_POWER)
.PHONY: sg-power-test

# The same workload run on release 1.7's sources, for its layout
$(M256_ROOT)/power/inputs.sha: $(M256_ROOT)/src.sha flow/port_dump.sv $(CHECKS)/cells/asap7_L.v FORCE
	$(content_stamp)

$(M256_POWER): $(M256_ROOT)/power/inputs.sha $(M256_SRC)/design.json
	rm -f $@
	cd $(@D) && $(POPPY_SIM) --top kalonji_occ_tb --top port_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(M256_RTL_FILES) $(M256_SRC)/tb/occ_tb_pkg.sv $(wildcard $(M256_SRC)/tb/models/*.sv) \
	             $(M256_SRC)/tb/kalonji_occ_tb.sv flow/port_dump.sv) \
	  +test=workload +cases=$(abspath $(M256_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "power test: the workload run failed, log in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "power test: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@test -s $@ || { echo "power test: no VCD at $@"; exit 1; }

m256-power-test: $(M256_POWER)
.PHONY: m256-power-test

# The same workload run on release 1.8's sources, for its layout
$(GATED_ROOT)/power/inputs.sha: $(GATED_ROOT)/src.sha flow/port_dump.sv $(CHECKS)/cells/asap7_L.v FORCE
	$(content_stamp)

$(GATED_POWER): $(GATED_ROOT)/power/inputs.sha $(GATED_SRC)/design.json $(M256_SRC)/design.json
	rm -f $@
	cd $(@D) && $(POPPY_SIM) --top kalonji_occ_tb --top port_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(GATED_RTL_FILES) $(M256_SRC)/tb/occ_tb_pkg.sv $(wildcard $(M256_SRC)/tb/models/*.sv) tb/models/fakeram_256x64.sv \
	             $(M256_SRC)/tb/kalonji_occ_tb.sv flow/port_dump.sv) \
	  +test=workload +cases=$(abspath $(M256_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "power test: the workload run failed, log in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "power test: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@test -s $@ || { echo "power test: no VCD at $@"; exit 1; }

gated-power-test: $(GATED_POWER)
.PHONY: gated-power-test

# The same workload run on release 1.9's sources, for its layout
$(DG_GATED_ROOT)/power/inputs.sha: $(DG_GATED_ROOT)/src.sha flow/port_dump.sv $(CHECKS)/cells/asap7_L.v FORCE
	$(content_stamp)

$(DG_GATED_POWER): $(DG_GATED_ROOT)/power/inputs.sha $(DG_GATED_SRC)/design.json $(DG_SRC)/design.json
	rm -f $@
	cd $(@D) && $(POPPY_SIM) --top kalonji_occ_tb --top port_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(DG_GATED_RTL_FILES) $(DG_SRC)/tb/occ_tb_pkg.sv $(wildcard $(DG_SRC)/tb/models/*.sv) \
	             $(DG_SRC)/tb/kalonji_occ_tb.sv flow/port_dump.sv) \
	  +test=workload +cases=$(abspath $(DG_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "power test: the workload run failed, log in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "power test: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@test -s $@ || { echo "power test: no VCD at $@"; exit 1; }

dg-gated-power-test: $(DG_GATED_POWER)
.PHONY: dg-gated-power-test

# ------------------------------------------------------------------
# Straddle fill rate of release 1.7
# ------------------------------------------------------------------

# The locked bench fails the straddle case only under 0.9679 beats a
# cycle, the rate that the throughput goal needs, while release 1.7's
# two-beat lane buffers are built to take every beat, 1.000 beats a
# cycle (plan, section 15.3). The bench's one_lane run prints the rate;
# this test runs it on release 1.7's RTL as laid out in build/m256/src
# and fails below 0.999. It reads the sources in place, so that a fault
# placed in them is what it runs.
STRADDLE_RATE_MIN := 0.999
STRADDLE_RATE_DIR  = $(M256_ROOT)/checks/straddle_rate

.PHONY: m256-straddle-rate

m256-straddle-rate:
	@rm -rf $(STRADDLE_RATE_DIR) && mkdir -p $(STRADDLE_RATE_DIR)
	@test -f $(M256_SRC)/design.json || { echo "m256-straddle-rate: FAIL, no sources in $(M256_SRC) (make m256-src)"; exit 1; }
	@test -f $(CHECKS)/cells/asap7_L.v || { echo "m256-straddle-rate: FAIL, no cell models at $(CHECKS)/cells/asap7_L.v"; exit 1; }
	@cd $(STRADDLE_RATE_DIR) && $(POPPY_SIM) --top kalonji_occ_tb -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(M256_RTL_FILES) $(M256_SRC)/tb/occ_tb_pkg.sv $(wildcard $(M256_SRC)/tb/models/*.sv) \
	             $(M256_SRC)/tb/kalonji_occ_tb.sv) \
	  +test=one_lane +cases=$(abspath $(M256_SRC)/tests/cases)/ > sim.log 2>&1; \
	rate=$$(sed -n 's/^FIGURE straddle_fill_beats_per_cycle \([0-9.]*\)$$/\1/p' sim.log); \
	if test -z "$$rate"; then \
	  echo "m256-straddle-rate: FAIL, no straddle fill rate in $(STRADDLE_RATE_DIR)/sim.log"; exit 1; \
	elif awk -v rate=$$rate -v least=$(STRADDLE_RATE_MIN) 'BEGIN { exit !(rate >= least) }'; then \
	  echo "m256-straddle-rate: PASS, $$rate beats a cycle in the straddle case (at least $(STRADDLE_RATE_MIN))"; \
	else \
	  echo "m256-straddle-rate: FAIL, $$rate beats a cycle in the straddle case, under $(STRADDLE_RATE_MIN)"; exit 1; \
	fi

# ------------------------------------------------------------------
# SRAM clock edges of the workload run, releases 1.7 and 1.8
# ------------------------------------------------------------------

# The locked bench's workload run on each release's RTL, with
# scripts/sram_clock_dump.sv as a second top that writes the free clock
# and each macro's clock pin and ce_in. scripts/sram_edges.py counts the
# edges at each macro and the enable that it samples there. Release
# 1.8's run must pass; release 1.7's, where every idle cycle is an edge
# with ce_in low, must fail; and release 1.8's counts against release
# 1.7's give the predicted saving.
SRAM_EDGES := $(GATED_ROOT)/sram_edges

# $(call sram_edges_run,OUT_DIR,RTL_FILES)
sram_edges_run = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
	$(POPPY_SIM) --top kalonji_occ_tb --top sram_clock_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(2) $(M256_SRC)/tb/occ_tb_pkg.sv $(wildcard $(M256_SRC)/tb/models/*.sv) tb/models/fakeram_256x64.sv \
	             $(M256_SRC)/tb/kalonji_occ_tb.sv scripts/sram_clock_dump.sv) \
	  +test=workload +cases=$(abspath $(M256_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "sram-edges: the workload run failed, log in $(1)/sim.log"; exit 1; }; \
	grep -q '^BENCH PASS' sim.log || { echo "sram-edges: no BENCH PASS in $(1)/sim.log"; exit 1; }; \
	test -s sram_clocks.vcd || { echo "sram-edges: no VCD in $(1)"; exit 1; }

.PHONY: gated-sram-edges

gated-sram-edges: m256-src gated-src $(CHECKS)/cells/asap7_L.v
	@$(call sram_edges_run,$(SRAM_EDGES)/m256,$(M256_RTL_FILES))
	@$(call sram_edges_run,$(SRAM_EDGES)/gated,$(GATED_RTL_FILES))
	@$(PYTHON) scripts/sram_edges.py $(SRAM_EDGES)/m256/sram_clocks.vcd --label sram-edges-1.7 \
	  --figures $(SRAM_EDGES)/m256/counts.txt > $(SRAM_EDGES)/m256/check.log 2>&1; \
	$(call check_caught,sram-edges-1.7,$(SRAM_EDGES)/m256/check.log)
	@$(PYTHON) scripts/sram_edges.py $(SRAM_EDGES)/gated/sram_clocks.vcd --label sram-edges \
	  --figures $(SRAM_EDGES)/gated/counts.txt --against $(SRAM_EDGES)/m256/counts.txt \
	  > $(SRAM_EDGES)/gated/check.log 2>&1; \
	$(call check_pass,sram-edges,$(SRAM_EDGES)/gated/check.log)

# The same count for the nine macros of releases 1.4 and 1.9, on
# release 1.4's bench and workload: release 1.4's run must fail, release
# 1.9's must pass, and their counts give release 1.9's predicted saving.
DG_SRAM_EDGES := $(DG_GATED_ROOT)/sram_edges

# $(call sram_edges_nine,OUT_DIR,RTL_FILES)
sram_edges_nine = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
	$(POPPY_SIM) --top kalonji_occ_tb --top sram_clock_dump -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(2) $(DG_SRC)/tb/occ_tb_pkg.sv $(wildcard $(DG_SRC)/tb/models/*.sv) \
	             $(DG_SRC)/tb/kalonji_occ_tb.sv scripts/sram_clock_dump_nine.sv) \
	  +test=workload +cases=$(abspath $(DG_SRC)/tests/cases)/ > sim.log 2>&1 \
	  || { echo "sram-edges: the workload run failed, log in $(1)/sim.log"; exit 1; }; \
	grep -q '^BENCH PASS' sim.log || { echo "sram-edges: no BENCH PASS in $(1)/sim.log"; exit 1; }; \
	test -s sram_clocks.vcd || { echo "sram-edges: no VCD in $(1)"; exit 1; }

.PHONY: dg-gated-sram-edges

dg-gated-sram-edges: dg-src dg-gated-src $(CHECKS)/cells/asap7_L.v
	@$(call sram_edges_nine,$(DG_SRAM_EDGES)/dg,$(DG_RTL_FILES))
	@$(call sram_edges_nine,$(DG_SRAM_EDGES)/dg_gated,$(DG_GATED_RTL_FILES))
	@$(PYTHON) scripts/sram_edges.py $(DG_SRAM_EDGES)/dg/sram_clocks.vcd --macros nine --label sram-edges-1.4 \
	  --figures $(DG_SRAM_EDGES)/dg/counts.txt > $(DG_SRAM_EDGES)/dg/check.log 2>&1; \
	$(call check_caught,sram-edges-1.4,$(DG_SRAM_EDGES)/dg/check.log)
	@$(PYTHON) scripts/sram_edges.py $(DG_SRAM_EDGES)/dg_gated/sram_clocks.vcd --macros nine --label sram-edges \
	  --figures $(DG_SRAM_EDGES)/dg_gated/counts.txt --against $(DG_SRAM_EDGES)/dg/counts.txt \
	  > $(DG_SRAM_EDGES)/dg_gated/check.log 2>&1; \
	$(call check_pass,sram-edges,$(DG_SRAM_EDGES)/dg_gated/check.log)

# ------------------------------------------------------------------
# Bench runs across releases 1.2 and 1.3
# ------------------------------------------------------------------

MO_CROSS_DIR := $(CHECKS)/mo_cross
MO_CROSS_SIM  = $(POPPY_SIM) --top kalonji_occ_tb $(MO_SRC)/rtl/occ_pkg.sv

# The release 1.3 runs whose cases write FORCE_NORMAL with bit 0 set.
# No release 1.2 case does, so the 1.2 bench passes on 1.3's netlist.
MO_FORCE_RUNS := config,range,reset,random

.PHONY: mo-cross mo-cross-fault

mo-cross: mo-src $(CELL_MODELS)
	@rm -rf $(MO_CROSS_DIR) && mkdir -p $(MO_CROSS_DIR)
	@$(PYTHON) scripts/cross_bench.py --label mo-cross-1.3-bench --design $(MO_SRC)/design.json \
	  --netlist $(LP_BUILD)/final/final.v --models $(CROSS_MODELS) --fail $(MO_FORCE_RUNS) \
	  --out $(MO_CROSS_DIR)/bench13_on_layout12 -- $(MO_CROSS_SIM) | tee $(MO_CROSS_DIR)/bench13_on_layout12.txt; \
	test $${PIPESTATUS[0]} -eq 0
	@$(PYTHON) scripts/cross_bench.py --label mo-cross-1.2-bench --design $(ECO_SRC)/design.json \
	  --netlist $(MO_BUILD)/final/final.v --models $(CROSS_MODELS) \
	  --out $(MO_CROSS_DIR)/bench12_on_layout13 -- $(CROSS_SIM) | tee $(MO_CROSS_DIR)/bench12_on_layout13.txt; \
	test $${PIPESTATUS[0]} -eq 0

# The 1.3 bench on 1.3's own netlist, with its FORCE_NORMAL runs named
# as ones that must fail: the check must refuse the passing runs.
mo-cross-fault: mo-src $(CELL_MODELS)
	@mkdir -p $(MO_CROSS_DIR)
	@if $(PYTHON) scripts/cross_bench.py --label mo-cross-fault --design $(MO_SRC)/design.json \
	  --netlist $(MO_BUILD)/final/final.v --models $(CROSS_MODELS) --fail $(MO_FORCE_RUNS) \
	  --out $(MO_CROSS_DIR)/fault -- $(MO_CROSS_SIM) > $(MO_CROSS_DIR)/fault.txt 2>&1; then \
	  echo "mo-cross-fault: the check passed runs that were named to fail"; exit 1; \
	elif grep '^mo-cross-fault: FAIL' $(MO_CROSS_DIR)/fault.txt && grep -q 'config.*does not fail on a result' $(MO_CROSS_DIR)/fault.txt; then \
	  echo "mo-cross-fault: the check failed on the bad input, as it must"; \
	else \
	  tail -3 $(MO_CROSS_DIR)/fault.txt; echo "mo-cross-fault: the check did not fail as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Bench runs across releases 1.3 and 1.4
# ------------------------------------------------------------------

DG_CROSS_DIR     := $(DG_ROOT)/checks/cross
DG_CROSS_SIM      = $(POPPY_SIM) --top kalonji_occ_tb $(DG_SRC)/rtl/occ_pkg.sv
DG_CROSS_NETLIST ?= $(DG_BUILD)/final/final.v

# Release 1.4 keeps 1.3's function, so every run of either bench must
# pass on the other's netlist. The cell models cover the spares that
# 1.3's metal-only change put in use. DG_CROSS_NETLIST can name 1.4's
# synthesized netlist before its layout is done.
.PHONY: dg-cross dg-cross-fault

dg-cross: dg-src mo-src $(CELL_MODELS)
	@rm -rf $(DG_CROSS_DIR) && mkdir -p $(DG_CROSS_DIR)
	@$(PYTHON) scripts/cross_bench.py --label dg-cross-1.4-bench --design $(DG_SRC)/design.json \
	  --netlist $(MO_BUILD)/final/final.v --models $(CROSS_MODELS) \
	  --out $(DG_CROSS_DIR)/bench14_on_layout13 -- $(DG_CROSS_SIM) | tee $(DG_CROSS_DIR)/bench14_on_layout13.txt; \
	test $${PIPESTATUS[0]} -eq 0
	@$(PYTHON) scripts/cross_bench.py --label dg-cross-1.3-bench --design $(MO_SRC)/design.json \
	  --netlist $(DG_CROSS_NETLIST) --models $(CROSS_MODELS) \
	  --out $(DG_CROSS_DIR)/bench13_on_layout14 -- $(MO_CROSS_SIM) | tee $(DG_CROSS_DIR)/bench13_on_layout14.txt; \
	test $${PIPESTATUS[0]} -eq 0

# The 1.4 bench on 1.3's netlist, with its classify run named as one
# that must fail: the check must refuse the passing run.
dg-cross-fault: dg-src mo-src $(CELL_MODELS)
	@mkdir -p $(DG_CROSS_DIR)
	@if $(PYTHON) scripts/cross_bench.py --label dg-cross-fault --design $(DG_SRC)/design.json \
	  --netlist $(MO_BUILD)/final/final.v --models $(CROSS_MODELS) --fail classify \
	  --out $(DG_CROSS_DIR)/fault -- $(DG_CROSS_SIM) > $(DG_CROSS_DIR)/fault.txt 2>&1; then \
	  echo "dg-cross-fault: the check passed a run that was named to fail"; exit 1; \
	elif grep '^dg-cross-fault: FAIL' $(DG_CROSS_DIR)/fault.txt && grep -q 'classify.*does not fail on a result' $(DG_CROSS_DIR)/fault.txt; then \
	  echo "dg-cross-fault: the check failed on the bad input, as it must"; \
	else \
	  tail -3 $(DG_CROSS_DIR)/fault.txt; echo "dg-cross-fault: the check did not fail as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Bench runs across releases 1.4 and 1.5
# ------------------------------------------------------------------

SG_CROSS_DIR     := $(SG_ROOT)/checks/cross
SG_CROSS_SIM      = $(POPPY_SIM) --top kalonji_occ_tb $(SG_SRC)/rtl/occ_pkg.sv
SG_CROSS_NETLIST ?= $(SG_BUILD)/final/final.v

# Release 1.5 keeps 1.4's function, so every run of either bench must
# pass on the other's netlist. Each bench runs at its own release's
# period.
.PHONY: sg-cross sg-cross-fault

sg-cross: sg-src dg-src $(CELL_MODELS)
	@rm -rf $(SG_CROSS_DIR) && mkdir -p $(SG_CROSS_DIR)
	@$(PYTHON) scripts/cross_bench.py --label sg-cross-1.5-bench --design $(SG_SRC)/design.json \
	  --netlist $(DG_BUILD)/final/final.v --models $(CROSS_MODELS) --period $(SG_PERIOD_NS) \
	  --out $(SG_CROSS_DIR)/bench15_on_layout14 -- $(SG_CROSS_SIM) | tee $(SG_CROSS_DIR)/bench15_on_layout14.txt; \
	test $${PIPESTATUS[0]} -eq 0
	@$(PYTHON) scripts/cross_bench.py --label sg-cross-1.4-bench --design $(DG_SRC)/design.json \
	  --netlist $(SG_CROSS_NETLIST) --models $(CROSS_MODELS) \
	  --out $(SG_CROSS_DIR)/bench14_on_layout15 -- $(DG_CROSS_SIM) | tee $(SG_CROSS_DIR)/bench14_on_layout15.txt; \
	test $${PIPESTATUS[0]} -eq 0

# The 1.5 bench on 1.4's netlist, with its fifo run named as one that
# must fail: the check must refuse the passing run.
sg-cross-fault: sg-src dg-src $(CELL_MODELS)
	@mkdir -p $(SG_CROSS_DIR)
	@if $(PYTHON) scripts/cross_bench.py --label sg-cross-fault --design $(SG_SRC)/design.json \
	  --netlist $(DG_BUILD)/final/final.v --models $(CROSS_MODELS) --period $(SG_PERIOD_NS) --fail fifo \
	  --out $(SG_CROSS_DIR)/fault -- $(SG_CROSS_SIM) > $(SG_CROSS_DIR)/fault.txt 2>&1; then \
	  echo "sg-cross-fault: the check passed a run that was named to fail"; exit 1; \
	elif grep '^sg-cross-fault: FAIL' $(SG_CROSS_DIR)/fault.txt && grep -q 'fifo.*does not fail on a result' $(SG_CROSS_DIR)/fault.txt; then \
	  echo "sg-cross-fault: the check failed on the bad input, as it must"; \
	else \
	  tail -3 $(SG_CROSS_DIR)/fault.txt; echo "sg-cross-fault: the check did not fail as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Port timing of every release
# ------------------------------------------------------------------

# tests/port_timing_tb.sv runs one case a simulation on each release's
# RTL, with the SRAM models of the bench that the release was verified
# with, and the figures of every case go into one table. Release 1.2
# has release 1.1's RTL. A simulation
# that fails, or a case without one of its figures, stops the target.
# It reads the prepared sources in place and makes none of them.
PORT_TIMING_DIR      := $(BUILD)/port_timing
PORT_TIMING_RELEASES := 1.0 1.1 1.3 1.4 1.5 1.6 1.7 1.8 1.9

port_timing_rtl_1.0   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
port_timing_rtl_1.1   = $(ECO_RTL_FILES)
port_timing_rtl_1.3   = $(MO_RTL_FILES)
port_timing_rtl_1.4   = $(DG_RTL_FILES)
port_timing_rtl_1.5   = $(SG_RTL_FILES)
port_timing_rtl_1.6   = $(EAST_RTL_FILES)
port_timing_rtl_1.9   = $(DG_GATED_RTL_FILES)
port_timing_rtl_1.7   = $(M256_RTL_FILES)
port_timing_rtl_1.8   = $(GATED_RTL_FILES)
port_timing_bench_1.0 = tb
port_timing_bench_1.1 = $(ECO_SRC)/tb
port_timing_bench_1.3 = $(MO_SRC)/tb
port_timing_bench_1.4 = $(DG_SRC)/tb
port_timing_bench_1.5 = $(SG_SRC)/tb
port_timing_bench_1.6 = $(DG_SRC)/tb
port_timing_bench_1.9 = $(DG_SRC)/tb
port_timing_bench_1.7 = $(M256_SRC)/tb
port_timing_bench_1.8 = $(M256_SRC)/tb

# Figures of each case, in the order of the table
port_timing_buffer_wait   := $(addprefix buffer_,hold_max end_hold_0 end_hold_max enter_offset_max take_after_enter_max \
                               end_hold_max_1 late_blocks_max_1 first_late_max_1 issue_delay_max_1 \
                               end_hold_max_2 late_blocks_max_2 first_late_max_2 issue_delay_max_2)
port_timing_config_cost   := config_result_spacing config_issue_to_result
port_timing_sweep_barrier := sweep_barrier_cycles_per_4 sweep_barrier_cycles_per_barrier
port_timing_sweep_free    := sweep_free_cycles_per_4
port_timing_reset_twice   := $(foreach port,fill vec,$(addprefix reset_$(port)_ready_,fall_r rise_f fall_r2 rise_f2)) \
                             reset_twice_same_result reset_phase_changes_result
port_timing_issue_empty   := issue_empty_fifo issue_empty_accept_to_issue
port_timing_issue_room    := issue_room issue_room_blocks_ahead
port_timing_issue_mark    := issue_mark
port_timing_skid          := in_fifo after_pass by_final_read early_writes first_write pass
port_timing_skid_rotate   := $(addprefix skid_rotate_,$(port_timing_skid))
port_timing_skid_one      := $(addprefix skid_one_,$(port_timing_skid))
port_timing_head          := base $(foreach kind,reserved config barrier,$(kind)_delay $(kind)_per_packet)
port_timing_head_idle     := $(addprefix head_idle_,$(port_timing_head))
port_timing_head_behind   := $(addprefix head_behind_,$(port_timing_head))
port_timing_head_streamed := $(foreach count,10 50 100,head_streamed_$(count) head_streamed_$(count)_from_block)

PORT_TIMING_CASES := buffer_wait config_cost sweep_barrier sweep_free reset_twice issue_empty issue_room \
                     issue_mark skid_rotate skid_one head_idle head_behind head_streamed

# $(call port_timing_run,RELEASE,CASE)
port_timing_run = log=$(PORT_TIMING_DIR)/$(1)/$(2).log; \
	( cd $(PORT_TIMING_DIR)/$(1) && $(POPPY_SIM) --top port_timing_tb -v $(abspath $(CHECKS)/cells/asap7_L.v) \
	  $(abspath $(port_timing_rtl_$(1)) $(port_timing_bench_$(1))/occ_tb_pkg.sv \
	            $(wildcard $(port_timing_bench_$(1))/models/*.sv) tests/port_timing_tb.sv) +case=$(2) ) > $$log 2>&1 \
	  || { echo "port-timing: FAIL, release $(1) case $(2) ended with status $$?, log in $$log"; exit 1; }; \
	grep -q '^PORT-TIMING DONE' $$log || { echo "port-timing: FAIL, release $(1) case $(2) did not finish, log in $$log"; exit 1; }; \
	for figure in $(port_timing_$(2)); do \
	  grep -q "^FIGURE $$figure " $$log || { echo "port-timing: FAIL, release $(1) case $(2) has no $$figure, log in $$log"; exit 1; }; \
	done;

.PHONY: port-timing

port-timing:
	@for file in $(addsuffix /design.json,$(ECO_SRC) $(MO_SRC) $(DG_SRC) $(SG_SRC) $(EAST_SRC) $(M256_SRC) $(GATED_SRC) $(DG_GATED_SRC)) \
	             $(CHECKS)/cells/asap7_L.v; do \
	  test -f $$file || { echo "port-timing: FAIL, no $$file (make eco-src mo-src dg-src sg-src east-src m256-src gated-src dg-gated-src $(CHECKS)/cells/asap7_L.v)"; exit 1; }; \
	done
	@rm -rf $(PORT_TIMING_DIR) && mkdir -p $(addprefix $(PORT_TIMING_DIR)/,$(PORT_TIMING_RELEASES))
	@$(foreach release,$(PORT_TIMING_RELEASES),$(foreach case,$(PORT_TIMING_CASES),$(call port_timing_run,$(release),$(case))))
	@{ printf '%-14s %-34s' case figure; printf ' %6s' $(PORT_TIMING_RELEASES); echo; \
	  $(foreach case,$(PORT_TIMING_CASES),for figure in $(port_timing_$(case)); do \
	    printf '%-14s %-34s' $(case) $$figure; \
	    for release in $(PORT_TIMING_RELEASES); do \
	      printf ' %6s' $$(sed -n "s/^FIGURE $$figure //p" $(PORT_TIMING_DIR)/$$release/$(case).log); \
	    done; echo; \
	  done;) } > $(PORT_TIMING_DIR)/figures.txt
	@cat $(PORT_TIMING_DIR)/figures.txt
	@echo "port-timing: $(words $(PORT_TIMING_CASES)) cases on releases $(PORT_TIMING_RELEASES), table in $(PORT_TIMING_DIR)/figures.txt"
