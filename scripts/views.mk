# ==================================================================
# views.mk   Own check of the hand-off views
# ==================================================================

VIEWS_DIR     ?= $(BUILD)/$(TOP)/views
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
VIEWS_DEF     ?= $(LAYOUT_DEF)
VIEWS_CHECK   := $(CHECKS)/views
VIEWS_BLOCK   := $(VIEWS_CHECK)/block_SS.txt $(VIEWS_CHECK)/block_FF.txt
VIEWS_SEQ     := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,\
                   $(VIEWS_CHECK)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: check-views check-views-fault
.PRECIOUS: $(VIEWS_CHECK)/block_%.sha

# ------------------------------------------------------------------
# Flat block at its ports
# ------------------------------------------------------------------

# The clock gates' when conditions are dropped, as sign-off does.
$(VIEWS_CHECK)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@! cmp -s $< $@ || { rm $@; echo "check-views: FAIL, no clock gate condition found in $<"; exit 1; }

# Slacks from the sign-off parasitics, reused by the fault runs. The
# layout is stamped by content and not named as a prerequisite, so
# that this check never starts the layout flow.
$(VIEWS_CHECK)/block_%.sha: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(VIEWS_DEF) $(VIEWS_SIGNOFF)/parasitics/$*.spef $(or $(FUNC_SDC),constraints/func.sdc) \
	  scripts/views_top.tcl | sed 's|^\([0-9a-f]*  \)$(stamp_build)/|\1@BUILD@/|' | sha256sum > $@.new \
	  || { rm -f $@.new; echo "check-views: FAIL, a sign-off parasitics file or the layout is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_CHECK)/block_%.txt: $(VIEWS_CHECK)/block_%.sha $(VIEWS_SEQ)
	@echo "check-views: timing the flat block at $*"
	@VIEWS_DESIGN=block VIEWS_CORNER=$* VIEWS_SEQ_DIR=$(VIEWS_CHECK)/lib CHECK_DEF=$(VIEWS_DEF) \
	  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef VIEWS_OUT=$@ \
	  $(layout_tcl) scripts/views_top.tcl > $(VIEWS_CHECK)/block_$*.log 2>&1 \
	  || { tail -3 $(VIEWS_CHECK)/block_$*.log; \
	       echo "check-views: FAIL, the flat block at $* did not time, log in $(VIEWS_CHECK)/block_$*.log"; exit 1; }

# ------------------------------------------------------------------
# Views in the small top
# ------------------------------------------------------------------

# $(call views_run,LEF,MODEL_PREFIX,OUT_DIR): wrapper, top timing at
# SS and FF, then every part of the check
views_run = $(PYTHON) scripts/check_views.py wrapper --rtl rtl/$(TOP).sv $(3)/views_top.v > $(3)/wrapper.log 2>&1; \
	for corner in SS FF; do \
	  VIEWS_DESIGN=top VIEWS_CORNER=$$corner VIEWS_LEF=$(1) VIEWS_LIB=$(2)_$$(echo $$corner | tr A-Z a-z).lib \
	    VIEWS_WRAPPER=$(3)/views_top.v VIEWS_OUT=$(3)/top_$$corner.txt \
	    $(layout_tcl) scripts/views_top.tcl > $(3)/top_$$corner.log 2>&1; \
	done; \
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_views.py judge --rtl rtl/$(TOP).sv --layout $(VIEWS_DEF) \
	  --lef $(1) --models $(2) --timing $(VIEWS_CHECK) --top $(3) > $(3)/check.log 2>&1

check-views: $(VIEWS_BLOCK)
	@rm -rf $(VIEWS_CHECK)/run && mkdir -p $(VIEWS_CHECK)/run
	@$(call views_run,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP),$(VIEWS_CHECK)/run); \
	$(call check_pass,check-views,$(VIEWS_CHECK)/run/check.log)

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

PIN_FAULT := $(VIEWS_CHECK)/pin_fault
ARC_FAULT := $(VIEWS_CHECK)/arc_fault

# The hold arc of vec_valid is left out of a copy of the FF model.
drop_hold_arc = awk '/^    pin\("vec_valid"\) \{/ { inside = 1 } \
	inside && /^      timing\(\) \{/ { group = $$0; held = 1; next } \
	held { group = group "\n" $$0; if ($$0 ~ /^      \}$$/) { held = 0; if (group !~ /hold_rising/) print group } next } \
	inside && /^    \}$$/ { inside = 0 } \
	{ print }'

# vec_valid moves 2 um off its edge in a copy of the LEF: north of the
# south edge, or on the east-facing outline (FLOORPLAN=east) west of the
# east edge.
ifeq ($(FLOORPLAN),east)
move_pin = awk '/^  PIN vec_valid$$/ { pin = 1 } /^  END vec_valid$$/ { pin = 0 } \
	pin && $$1 == "RECT" { $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 - 2, $$3, $$4 - 2, $$5) } \
	{ print }'
else
move_pin = sed '/^  PIN vec_valid$$/,/^  END vec_valid$$/ s/^\( *RECT  *[0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/\1 2 \2 2.084 ;/'
endif

check-views-fault: $(VIEWS_BLOCK)
	@rm -rf $(PIN_FAULT) $(ARC_FAULT) && mkdir -p $(PIN_FAULT) $(ARC_FAULT)
	@$(move_pin) $(VIEWS_DIR)/$(TOP).lef > $(PIN_FAULT)/$(TOP).lef
	@! cmp -s $(VIEWS_DIR)/$(TOP).lef $(PIN_FAULT)/$(TOP).lef || { echo "check-views-fault: pin not moved"; exit 1; }
	@$(call views_run,$(PIN_FAULT)/$(TOP).lef,$(VIEWS_DIR)/$(TOP),$(PIN_FAULT)); \
	$(call check_caught,check-views,$(PIN_FAULT)/check.log)
	@cp $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_tt.lib $(ARC_FAULT)/
	@$(drop_hold_arc) $(VIEWS_DIR)/$(TOP)_ff.lib > $(ARC_FAULT)/$(TOP)_ff.lib
	@! cmp -s $(VIEWS_DIR)/$(TOP)_ff.lib $(ARC_FAULT)/$(TOP)_ff.lib || { echo "check-views-fault: arc not dropped"; exit 1; }
	@$(call views_run,$(VIEWS_DIR)/$(TOP).lef,$(ARC_FAULT)/$(TOP),$(ARC_FAULT)); \
	$(call check_caught,check-views,$(ARC_FAULT)/check.log)
