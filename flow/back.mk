# ==================================================================
# back.mk   Clock tree, routing, final layout, GDS and views
# ==================================================================

VIEW_CORNERS := ss tt ff

cts_inputs   := $(FLOW_BUILD)/place/place.odb
route_inputs := $(FLOW_BUILD)/cts/cts.odb

final_inputs := $(FLOW_BUILD)/route/route.odb flow/finish.tcl $(FLOW_COMMON)
gds_inputs   := $(FLOW_BUILD)/final/final.def flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
views_inputs := $(FLOW_BUILD)/final/final.odb $(FLOW_BUILD)/final/final.sdc flow/views.tcl $(FLOW_COMMON)

.PHONY: cts route final gds views eco

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------

$(foreach stage,cts route,$(eval $(call layout_stage,$(stage))))

# ------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------

$(FLOW_BUILD)/final/inputs.sha: $(final_inputs) FORCE
	$(content_stamp)

$(FLOW_BUILD)/final/final.odb: $(FLOW_BUILD)/final/inputs.sha
	$(call run_stage,finish,$(FLOW_BUILD)/final/final.log)

$(FLOW_BUILD)/final/final.def $(FLOW_BUILD)/final/final.sdc $(FLOW_BUILD)/final/final.v: $(FLOW_BUILD)/final/final.odb ;

final: $(FLOW_BUILD)/final/final.odb

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

$(FLOW_BUILD)/final/gds.sha: $(gds_inputs) FORCE
	$(content_stamp)

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/final/gds.sha
	$(PYTHON) flow/gds.py > $(FLOW_BUILD)/final/gds.log 2>&1

gds: $(FLOW_BUILD)/final/final.gds

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# One session for each corner. They run one after the other to stay
# within four threads.
$(FLOW_BUILD)/views/inputs.sha: $(views_inputs) FORCE
	$(content_stamp)

$(FLOW_BUILD)/views/kalonji_occ_%.lib: $(FLOW_BUILD)/views/inputs.sha
	VIEW_CORNER=$* $(call run_stage,views,$(FLOW_BUILD)/views/views_$*.log)

# The constraints of each mode, as read on the final layout
$(FLOW_BUILD)/views/kalonji_occ_%.sdc: $(FLOW_BUILD)/views/inputs.sha flow/mode_sdc.tcl constraints/%.sdc
	VIEW_MODE=$* $(call run_stage,mode_sdc,$(FLOW_BUILD)/views/sdc_$*.log)

.NOTPARALLEL: views
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/views/kalonji_occ_$(corner).lib) \
       $(foreach mode,func shift,$(FLOW_BUILD)/views/kalonji_occ_$(mode).sdc)

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# A round on demand: it rewrites the final stage from a sign-off run's
# parasitics, e.g. ECO_SPEF_DIR=build/signoff/kalonji_occ/parasitics,
# after which gds and views follow the new final DEF.
eco:
	@test -f "$(ECO_SPEF_DIR)/SS.spef" -a -f "$(ECO_SPEF_DIR)/FF.spef" \
	  || { echo "eco: no SS.spef and FF.spef in ECO_SPEF_DIR ($(ECO_SPEF_DIR))"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/eco
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(call run_stage,eco,$(FLOW_BUILD)/eco/eco.log)

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

.PHONY: picture-layout

picture-layout: $(FLOW_BUILD)/final/final.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_picture.tcl
