# ==================================================================
# reports.mk   Timing path and hold buffer reports
# ==================================================================

BUILD          ?= build
TOP            ?= kalonji_occ
OPENROAD       ?= openroad
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
REPORTS        ?= $(BUILD)/reports
REPORT_DEF     ?= $(BUILD)/$(TOP)/final/final.def
SIGNOFF_RUN    ?= $(BUILD)/signoff/$(TOP)
CHECK_TIMEOUT  ?= 1200

.PHONY: reports reports-fault report-paths-fault hold-buffers-fault

report_tcl = PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_TIMEOUT) \
	$(OPENROAD) -no_init -no_splash -exit -threads 4

# $(call path_report,MODE,CORNER,CHECK,COUNT,DEF,DIR): worst paths in DIR/paths_MODE_CORNER_CHECK.txt
path_report = REPORT_DEF=$(5) REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/$(2).spef \
	REPORT_SIGNOFF=$(SIGNOFF_RUN)/report.json REPORT_MODE=$(1) REPORT_CORNER=$(2) \
	REPORT_CHECK=$(3) REPORT_COUNT=$(4) REPORT_WORK=$(6)/liberty_$(2) \
	REPORT_OUT=$(6)/paths_$(1)_$(2)_$(3).txt \
	$(report_tcl) scripts/report_paths.tcl > $(6)/paths_$(1)_$(2)_$(3).log 2>&1

# $(call buffer_report,DEF,DIR): hold buffers in DIR/hold_buffers.txt, one a line in hold_buffers_list.txt
buffer_report = REPORT_DEF=$(1) REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/FF.spef \
	REPORT_OUT=$(2)/hold_buffers.txt REPORT_LIST=$(2)/hold_buffers_list.txt \
	$(report_tcl) scripts/hold_buffers.tcl > $(2)/hold_buffers.log 2>&1

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Setup at SS and hold at FF, each session with one corner's views
reports:
	@mkdir -p $(REPORTS)
	@$(call path_report,func,SS,setup,5,$(REPORT_DEF),$(REPORTS)); \
	$(call check_pass,report-paths,$(REPORTS)/paths_func_SS_setup.log)
	@$(call path_report,func,FF,hold,5,$(REPORT_DEF),$(REPORTS)); \
	$(call check_pass,report-paths,$(REPORTS)/paths_func_FF_hold.log)
	@$(call path_report,shift,SS,setup,1,$(REPORT_DEF),$(REPORTS)); \
	$(call check_pass,report-paths,$(REPORTS)/paths_shift_SS_setup.log)
	@$(call path_report,shift,FF,hold,1,$(REPORT_DEF),$(REPORTS)); \
	$(call check_pass,report-paths,$(REPORTS)/paths_shift_FF_hold.log)
	@$(call buffer_report,$(REPORT_DEF),$(REPORTS)); \
	$(call check_pass,hold-buffers,$(REPORTS)/hold_buffers.log)

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

reports-fault: report-paths-fault hold-buffers-fault

# Every LVT cell of a copy is renamed to its SLVT twin, so the copy is
# no longer the signed-off layout and its slack must not agree.
report-paths-fault:
	@rm -rf $(REPORTS)/paths_fault && mkdir -p $(REPORTS)/paths_fault
	@test -f $(REPORT_DEF) || { echo "report-paths-fault: no layout at $(REPORT_DEF)"; exit 1; }
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- [^ ]+ [^ ]+)_ASAP7_75t_L /\1_ASAP7_75t_SL /' \
	  $(REPORT_DEF) > $(REPORTS)/paths_fault/fault.def
	@! cmp -s $(REPORT_DEF) $(REPORTS)/paths_fault/fault.def || { echo "report-paths-fault: fault not placed"; exit 1; }
	@$(call path_report,func,SS,setup,5,$(REPORTS)/paths_fault/fault.def,$(REPORTS)/paths_fault); \
	$(call check_caught,report-paths,$(REPORTS)/paths_fault/paths_func_SS_setup.log)

# The first hold buffer found in the nets loses its output.
hold-buffers-fault:
	@rm -rf $(REPORTS)/buffers_fault && mkdir -p $(REPORTS)/buffers_fault
	@test -f $(REPORT_DEF) || { echo "hold-buffers-fault: no layout at $(REPORT_DEF)"; exit 1; }
	@sed -E '0,/ \( hold[0-9]+ Y \)/ s/ \( hold[0-9]+ Y \)//' $(REPORT_DEF) > $(REPORTS)/buffers_fault/fault.def
	@! cmp -s $(REPORT_DEF) $(REPORTS)/buffers_fault/fault.def || { echo "hold-buffers-fault: fault not placed"; exit 1; }
	@$(call buffer_report,$(REPORTS)/buffers_fault/fault.def,$(REPORTS)/buffers_fault); \
	$(call check_caught,hold-buffers,$(REPORTS)/buffers_fault/hold_buffers.log)
