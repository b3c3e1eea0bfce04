# ==================================================================
# trace.mk   Release 1.5's SLVT cells and port hold buffers traced
# ==================================================================

# The traces read a finished build of releases 1.4 and 1.5 (make
# signoff), given as TRACE_BUILD, and write into TRACE_OUT alone.
TRACE_BUILD          ?= $(BUILD)
TRACE_OUT            ?= $(TRACE_BUILD)/sg/trace
TRACE_THREADS        ?= 2
TRACE_LAYOUT         := $(TRACE_BUILD)/sg/$(TOP)
TRACE_SIGNOFF        := $(TRACE_BUILD)/sg/signoff/$(TOP)
TRACE_REPORTS        := $(TRACE_BUILD)/sg/reports
TRACE_BASE_LAYOUT    := $(TRACE_BUILD)/dg/$(TOP)
TRACE_BASE_SIGNOFF   := $(TRACE_BUILD)/dg/signoff/$(TOP)
TRACE_BASE_REPORTS   := $(TRACE_BUILD)/dg/reports

.PHONY: trace trace-slvt trace-ports trace-fault
.PHONY: trace-slvt-origins-fault trace-slvt-timing-fault trace-ports-logs-fault trace-ports-timing-fault

trace_tcl = PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_TIMEOUT) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(TRACE_THREADS)

# $(call slvt_origins,SYNTH,DIR): lists and table in DIR
slvt_origins = rm -f $(2)/slvt_*.txt; \
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/trace_slvt.py origins --layout $(TRACE_LAYOUT) --synth $(1) \
	  --baseline-route-log $(TRACE_BASE_LAYOUT)/route/route.log --out $(2) > $(2)/origins.log 2>&1

# $(call slvt_timing,MODE,STAGE,DEF,LOG,NAME,SETTINGS): one timing session, log in TRACE_OUT/NAME.log
slvt_timing = TRACE_MODE=$(1) TRACE_STAGE=$(2) TRACE_DEF=$(3) TRACE_LOG=$(4) TRACE_LISTS=$(TRACE_OUT) \
	TRACE_OUT=$(TRACE_OUT) TRACE_SPEF=$(TRACE_SIGNOFF)/parasitics/SS.spef TRACE_SIGNOFF=$(TRACE_SIGNOFF)/report.json \
	FUNC_SDC=$(SG_SDC) $(6) $(trace_tcl) scripts/trace_slvt.tcl > $(TRACE_OUT)/$(5).log 2>&1

# $(call port_timing,LABEL,LAYOUT,SIGNOFF,SDC,DIR): hold paths from the ports in DIR/ports_LABEL.log
port_timing = TRACE_LABEL=$(1) TRACE_DEF=$(2)/final/final.def TRACE_SPEF=$(3)/parasitics/FF.spef \
	TRACE_SIGNOFF=$(3)/report.json FUNC_SDC=$(4) $(trace_tcl) scripts/trace_ports.tcl > $(5)/ports_$(1).log 2>&1

# ------------------------------------------------------------------
# Traces
# ------------------------------------------------------------------

trace: trace-slvt trace-ports

# Stage of each SLVT cell, then the slack with those of a stage back to
# LVT on each stage's own estimate and on the sign-off parasitics, and
# the leakage that the swaps save
trace-slvt:
	@mkdir -p $(TRACE_OUT)
	@$(call slvt_origins,$(TRACE_LAYOUT)/synth/synth.v,$(TRACE_OUT)); \
	$(call check_pass,trace-slvt,$(TRACE_OUT)/origins.log)
	@$(call slvt_timing,placement,global,$(TRACE_LAYOUT)/global/global.def,$(TRACE_LAYOUT)/global/global.log,global,TRACE_SETS=global); \
	$(call check_pass,trace-slvt,$(TRACE_OUT)/global.log)
	@$(call slvt_timing,placement,place,$(TRACE_LAYOUT)/place/place.def,$(TRACE_LAYOUT)/place/place.log,place,TRACE_SETS="place pre_tree"); \
	$(call check_pass,trace-slvt,$(TRACE_OUT)/place.log)
	@$(call slvt_timing,route,route,$(TRACE_LAYOUT)/grt/grt.def,$(TRACE_LAYOUT)/route/route.log,route); \
	$(call check_pass,trace-slvt,$(TRACE_OUT)/route.log)
	@$(call slvt_timing,signoff,sign-off,$(TRACE_LAYOUT)/final/final.def,,cells,TRACE_STEP=cells); \
	$(call check_pass,trace-slvt,$(TRACE_OUT)/cells.log)
	@for limit in 40 25; do \
	  $(call slvt_timing,signoff,sign-off,$(TRACE_LAYOUT)/final/final.def,,recovery_$$limit,TRACE_STEP=recovery TRACE_LIMIT=$$limit); \
	  $(call check_pass,trace-slvt,$(TRACE_OUT)/recovery_$$limit.log); \
	done
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/trace_slvt.py leakage $(TRACE_SIGNOFF)/power/instances.tsv \
	  $(TRACE_OUT)/lvt_at_40.txt $(TRACE_OUT)/lvt_at_25.txt --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  > $(TRACE_OUT)/leakage.log 2>&1; \
	$(call check_pass,trace-slvt,$(TRACE_OUT)/leakage.log)

# Port hold cells, repair passes and tree latency of releases 1.4 and
# 1.5 from their files, then their hold paths from the ports at FF
trace-ports:
	@mkdir -p $(TRACE_OUT)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/trace_ports.py --layout $(TRACE_LAYOUT) --reports $(TRACE_REPORTS) \
	  --label 1.5 --baseline $(TRACE_BASE_LAYOUT) --baseline-reports $(TRACE_BASE_REPORTS) --baseline-label 1.4 \
	  > $(TRACE_OUT)/ports.log 2>&1; \
	$(call check_pass,trace-ports,$(TRACE_OUT)/ports.log)
	@$(call port_timing,1.4,$(TRACE_BASE_LAYOUT),$(TRACE_BASE_SIGNOFF),constraints/func.sdc,$(TRACE_OUT)); \
	$(call check_pass,trace-ports,$(TRACE_OUT)/ports_1.4.log)
	@$(call port_timing,1.5,$(TRACE_LAYOUT),$(TRACE_SIGNOFF),$(SG_SDC),$(TRACE_OUT)); \
	$(call check_pass,trace-ports,$(TRACE_OUT)/ports_1.5.log)

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# A fault counts only when the failure gives its own cause.
# $(call caught_for,TARGET,LOG,TEXT)
caught_for = grep -q "^trace-[a-z]*: FAIL, .*$(3)" $(2) \
	|| { echo "$(1): the failure does not give the expected cause"; exit 1; }

trace-fault: trace-slvt-origins-fault trace-slvt-timing-fault trace-ports-logs-fault trace-ports-timing-fault

# Release 1.4's synthesis netlist holds SLVT cells of its own, so the
# stage of each swap can no longer be told.
trace-slvt-origins-fault:
	@rm -rf $(TRACE_OUT)/fault_origins && mkdir -p $(TRACE_OUT)/fault_origins
	@$(call slvt_origins,$(TRACE_BASE_LAYOUT)/synth/synth.v,$(TRACE_OUT)/fault_origins); \
	$(call check_caught,trace-slvt,$(TRACE_OUT)/fault_origins/origins.log)
	@$(call caught_for,trace-slvt-origins-fault,$(TRACE_OUT)/fault_origins/origins.log,holds [0-9]* SLVT cells)

# Release 1.4's global placement in place of release 1.5's
trace-slvt-timing-fault:
	@mkdir -p $(TRACE_OUT)
	@$(call slvt_timing,placement,global,$(TRACE_BASE_LAYOUT)/global/global.def,$(TRACE_LAYOUT)/global/global.log,fault_timing,TRACE_SETS=global); \
	$(call check_caught,trace-slvt,$(TRACE_OUT)/fault_timing.log)
	@$(call caught_for,trace-slvt-timing-fault,$(TRACE_OUT)/fault_timing.log,against the stage's own)

# A copy of release 1.5's route log cut before its hold repair
trace-ports-logs-fault:
	@rm -rf $(TRACE_OUT)/fault_logs && mkdir -p $(TRACE_OUT)/fault_logs/route
	@for stage in cts final; do ln -sfn $(abspath $(TRACE_LAYOUT))/$$stage $(TRACE_OUT)/fault_logs/$$stage; done
	@sed '/Found [0-9]* endpoints with hold violations/,$$d' $(TRACE_LAYOUT)/route/route.log > $(TRACE_OUT)/fault_logs/route/route.log
	@! cmp -s $(TRACE_LAYOUT)/route/route.log $(TRACE_OUT)/fault_logs/route/route.log \
	  || { echo "trace-ports-logs-fault: fault not placed"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/trace_ports.py --layout $(TRACE_OUT)/fault_logs --reports $(TRACE_REPORTS) \
	  --label 1.5 --baseline $(TRACE_BASE_LAYOUT) --baseline-reports $(TRACE_BASE_REPORTS) --baseline-label 1.4 \
	  > $(TRACE_OUT)/fault_logs/ports.log 2>&1; \
	$(call check_caught,trace-ports,$(TRACE_OUT)/fault_logs/ports.log)
	@$(call caught_for,trace-ports-logs-fault,$(TRACE_OUT)/fault_logs/ports.log,ends before its stage saved a layout)

# Release 1.5's layout and parasitics against release 1.4's sign-off figures
trace-ports-timing-fault:
	@rm -rf $(TRACE_OUT)/fault_ports && mkdir -p $(TRACE_OUT)/fault_ports
	@TRACE_LABEL=1.5 TRACE_DEF=$(TRACE_LAYOUT)/final/final.def TRACE_SPEF=$(TRACE_SIGNOFF)/parasitics/FF.spef \
	  TRACE_SIGNOFF=$(TRACE_BASE_SIGNOFF)/report.json FUNC_SDC=$(SG_SDC) $(trace_tcl) scripts/trace_ports.tcl \
	  > $(TRACE_OUT)/fault_ports/ports_1.5.log 2>&1; \
	$(call check_caught,trace-ports,$(TRACE_OUT)/fault_ports/ports_1.5.log)
	@$(call caught_for,trace-ports-timing-fault,$(TRACE_OUT)/fault_ports/ports_1.5.log,against sign-off's)
