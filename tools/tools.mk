# ==================================================================
# tools.mk   Tool invocations for synthesis, layout and proofs
# ==================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(call run_synth,OUT_DIR)
run_synth = gatesyn --run-record $(1)/record.json tools/synth.tcl $(1) > $(1)/synth.log 2>&1

# $(call run_synth_units,OUT_DIR): modules kept apart, for counts only
run_synth_units = gatesyn tools/synth.tcl $(1) units > $(1)/units.log 2>&1

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# $(call run_stage,STAGE,LOG)
run_stage = laypnr -exit flow/$(1).tcl > $(2) 2>&1

# $(call router_congestion,LOG): the global router's tightest area and
# share of the die above capacity, as "tightest" and "die_over_100" lines
router_congestion = sed -n 's/.*Tightest area .*: \([0-9.]*\)% of what .*; \([0-9.]*\)% of the die is above 100%.*/tightest \1\ndie_over_100 \2/p' $(1)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# EQUIV_EXTRA_LIBS names further macro libraries that a release's
# proofs read, such as release 1.7's window SRAM.
equiv_extra_libs = $(foreach lib,$(EQUIV_EXTRA_LIBS),$(PLATFORM_DIR)/lib/NLDM/$(lib).lib)

# $(call run_reference,OUT_DIR): RTL reference without the scan outputs
run_reference = gatesyn ref --top $(TOP) --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(foreach lib,$(equiv_extra_libs),--lib $(lib)) --remove-port scan_out \
    -o $(1)/ref.v --findings $(1)/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/$(TOP)/$(1)
EQUIV_JOB = sed $(foreach lib,$(EQUIV_EXTRA_LIBS),-e "s|fakeram_256x64.lib']|fakeram_256x64.lib', '@LIB_DIR@/$(lib).lib']|") \
    -e 's|@LIB_DIR@|$(PLATFORM_DIR)/lib/NLDM|g' -e 's|@MODE@|reset|' tools/$(1).yaml > $(2)

# $(call equiv_inputs,NAME,NETLIST,FILE): reference, stages and the netlist.
# Spare cells are not in the RTL and drive nothing, so they are taken
# out of the proof's copy once none of their outputs is found in use.
# A metal-only change names the spares that it takes (SPARES_IN_USE).
define equiv_inputs
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_reference,$(EQUIV_DIR)/in)
	cp -r $(BUILD)/$(TOP)/synth/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) tools/strip_port.py $(2) scan_out $(EQUIV_DIR)/in/$(3)
	$(PYTHON) tools/drop_spares.py $(if $(SPARES_IN_USE),--in-use $(SPARES_IN_USE)) \
	  $(EQUIV_DIR)/in/$(3) $(EQUIV_DIR)/in/$(3) $(PROOF_LIBS)
endef

# $(call run_equiv,NAME,NETLIST): proves NETLIST against the RTL
define run_equiv
	$(call equiv_inputs,$(1),$(2),netlist.v)
	$(call EQUIV_JOB,equiv,$(EQUIV_DIR)/job.yaml)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > proof.log 2>&1
endef

# $(call run_equiv_layout,NAME,NETLIST): two proofs, the merged netlist
# against the RTL, then the layout netlist against the merged one
define run_equiv_layout
	$(call equiv_inputs,$(1),$(2),layout.v)
	$(PYTHON) tools/merge_copies.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/copies
	$(call EQUIV_JOB,equiv,$(EQUIV_DIR)/job.yaml)
	$(call EQUIV_JOB,equiv_copies,$(EQUIV_DIR)/copies.yaml)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > proof.log 2>&1
	cd $(EQUIV_DIR) && eqcheck --config copies.yaml > copies.log 2>&1
endef

.PHONY: equiv equiv-place equiv-place-fault equiv-routed equiv-spares equiv-spares-fault

# The stitched netlist is the last one before register copies: its
# registers pair one to one with the RTL's.
equiv: $(BUILD)/$(TOP)/stitch/stitch.odb
	$(call run_equiv,equiv,$(BUILD)/$(TOP)/stitch/stitch.v)

equiv-place: $(BUILD)/$(TOP)/place/place.odb
	$(call run_equiv_layout,equiv_place,$(BUILD)/$(TOP)/place/place.v)

# No prerequisite, so that the target never starts the back end. The
# sign-off target builds the final layout before it.
equiv-routed:
	@test -f $(BUILD)/$(TOP)/final/final.v || { echo "equiv-routed: no netlist at $(BUILD)/$(TOP)/final/final.v"; exit 1; }
	$(call run_equiv_layout,equiv_routed,$(BUILD)/$(TOP)/final/final.v)

# The first AND gate of a placed netlist becomes an OR. The merged
# netlist keeps the gate, so the proof against the RTL must end in
# exit code 1 (not equivalent).
# $(call run_equiv_fault,NAME,NETLIST,LABEL)
define run_equiv_fault
	@mkdir -p $(call EQUIV_DIR,$(1)_input)
	sed -E '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(2) > $(call EQUIV_DIR,$(1)_input)/$(notdir $(2))
	@! cmp -s $(2) $(call EQUIV_DIR,$(1)_input)/$(notdir $(2)) || { echo "$(3): fault not placed"; exit 1; }
	$(call equiv_inputs,$(1),$(call EQUIV_DIR,$(1)_input)/$(notdir $(2)),layout.v)
	$(PYTHON) tools/merge_copies.py $(call EQUIV_DIR,$(1))/in/layout.v $(call EQUIV_DIR,$(1))/in/netlist.v \
	    $(call EQUIV_DIR,$(1))/in/copies
	$(call EQUIV_JOB,equiv,$(call EQUIV_DIR,$(1))/job.yaml)
	@cd $(call EQUIV_DIR,$(1)) && eqcheck --config job.yaml > proof.log 2>&1; status=$$?; \
	grep -h 'Verdict' proof.log; \
	if test $$status -eq 1; then \
	  echo "$(3): the proof failed with exit code 1 on the changed gate, as it must"; \
	else \
	  echo "$(3): exit code $$status on the changed gate, not 1"; exit 1; \
	fi
endef

equiv-place-fault: $(BUILD)/$(TOP)/place/place.odb
	$(call run_equiv_fault,equiv_fault,$(BUILD)/$(TOP)/place/place.v,equiv-place-fault)

# A release with spare cells is placed through the spares stage, whose
# database is the last of its placement. Like equiv-routed these take no
# prerequisite, so that they never start the back end: the release's
# own target builds the database first.
SPARES_DB      = $(BUILD)/$(TOP)/spares/spares.odb
SPARES_NETLIST = $(BUILD)/$(TOP)/spares/spares.v

spares_netlist = test -f $(SPARES_DB) || { echo "$(1): no database at $(SPARES_DB)"; exit 1; }; \
	NETLIST_DB=$(SPARES_DB) NETLIST_OUT=$(SPARES_NETLIST) laypnr -exit scripts/write_netlist.tcl \
	  > $(BUILD)/$(TOP)/spares/netlist.log 2>&1 || { tail -n 5 $(BUILD)/$(TOP)/spares/netlist.log; exit 1; }

equiv-spares:
	@$(call spares_netlist,equiv-spares)
	$(call run_equiv_layout,equiv_spares,$(SPARES_NETLIST))

equiv-spares-fault:
	@$(call spares_netlist,equiv-spares-fault)
	$(call run_equiv_fault,equiv_spares_fault,$(SPARES_NETLIST),equiv-spares-fault)

# ------------------------------------------------------------------
# Proofs of the functional ECO
# ------------------------------------------------------------------

PROOF_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
             $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(equiv_extra_libs)

# $(call run_netlist_proof,GOLDEN,CANDIDATE,OUT_DIR,NAME): register by
# register, in functional mode; the exit status is the checker's. The
# checker refuses paths through links, so every path is resolved.
run_netlist_proof = eqcheck $$(realpath $(1)) $$(realpath $(2)) --top $(TOP) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
    --paired --clock clk --const scan_en=0 --threads 4 --wall 600 --report $$(realpath $(3))/$(4).json \
    --log $$(realpath $(3))/$(4).detail.log > $(3)/$(4).log 2>&1

# $(call differing_registers,OUT_DIR,NAME,FILE): the registers of a
# proof that ended with exit status 1 (not equivalent)
differing_registers = $(PYTHON) tools/differing_registers.py $(1)/$(2).json $(3)

# ------------------------------------------------------------------
# Release 1.4 RTL against release 1.3 RTL
# ------------------------------------------------------------------

# Both releases are written as references, 1.3's as the golden. The
# checker takes word-level cells in the golden alone, so Yosys lowers
# 1.4's reference to its gate cells. The lowering also sets the one
# constant x of the design (the default of a case in u_sched) to 0,
# which the golden keeps free. The skid entries of the two releases do
# not pair, so the registers are free and the proof has to find their
# relation. Only exit code 0 passes.
DG_EQUIV_RTL   := $(realpath $(BUILD))/dg/checks/equiv_rtl
RTL_PROOF_LIBS  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(call rtl_reference,FILES,NAME)
rtl_reference = gatesyn ref --top $(TOP) $(foreach lib,$(RTL_PROOF_LIBS),--lib $(lib)) \
    -o $(DG_EQUIV_RTL)/in/$(2).v --findings $(DG_EQUIV_RTL)/in/$(2).findings $(1) > $(DG_EQUIV_RTL)/in/$(2).log 2>&1

.PHONY: dg-equiv-rtl

dg-equiv-rtl: dg-src mo-src
	rm -rf $(DG_EQUIV_RTL) && mkdir -p $(DG_EQUIV_RTL)/in
	$(call rtl_reference,$(MO_RTL_FILES),ref_13)
	$(call rtl_reference,$(DG_RTL_FILES),ref_14)
	cd $(DG_EQUIV_RTL)/in && TMPDIR=/tmp yosys -q -l lower_14.log -p "read_liberty -lib $(RTL_PROOF_LIBS); \
	  read_verilog -icells ref_14.v; hierarchy -top $(TOP); techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr gates_14.v"
	$(call EQUIV_JOB,equiv_rtl,$(DG_EQUIV_RTL)/job.yaml)
	@cd $(DG_EQUIV_RTL) && eqcheck --config job.yaml > proof.log 2>&1; status=$$?; \
	grep -h 'Verdict' proof.log; \
	if test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' proof.log; then \
	  echo "dg-equiv-rtl: PASS, release 1.4's RTL proved equal to release 1.3's"; \
	else \
	  echo "dg-equiv-rtl: not proved, exit code $$status, log in $(DG_EQUIV_RTL)/proof.log"; exit 1; \
	fi

# ------------------------------------------------------------------
# Release 1.5 RTL against release 1.4 RTL
# ------------------------------------------------------------------

# The same job as above, with 1.4's reference as the golden and 1.5's
# lowered to gate cells
SG_EQUIV_RTL := $(realpath $(BUILD))/sg/checks/equiv_rtl

sg_rtl_reference = gatesyn ref --top $(TOP) $(foreach lib,$(RTL_PROOF_LIBS),--lib $(lib)) \
    -o $(SG_EQUIV_RTL)/in/$(2).v --findings $(SG_EQUIV_RTL)/in/$(2).findings $(1) > $(SG_EQUIV_RTL)/in/$(2).log 2>&1

.PHONY: sg-equiv-rtl

sg-equiv-rtl: sg-src dg-src
	rm -rf $(SG_EQUIV_RTL) && mkdir -p $(SG_EQUIV_RTL)/in
	$(call sg_rtl_reference,$(DG_RTL_FILES),ref_14)
	$(call sg_rtl_reference,$(SG_RTL_FILES),ref_15)
	cd $(SG_EQUIV_RTL)/in && TMPDIR=/tmp yosys -q -l lower_15.log -p "read_liberty -lib $(RTL_PROOF_LIBS); \
	  read_verilog -icells ref_15.v; hierarchy -top $(TOP); techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr gates_15.v"
	$(call EQUIV_JOB,equiv_rtl,$(SG_EQUIV_RTL)/job.yaml.in)
	sed -e 's|in/ref_13.v|in/ref_14.v|g' -e 's|in/gates_14.v|in/gates_15.v|' -e '/gates_15/s|ref_14.v.boxes|ref_15.v.boxes|' \
	  $(SG_EQUIV_RTL)/job.yaml.in > $(SG_EQUIV_RTL)/job.yaml
	@cd $(SG_EQUIV_RTL) && eqcheck --config job.yaml > proof.log 2>&1; status=$$?; \
	grep -h 'Verdict' proof.log; \
	if test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' proof.log; then \
	  echo "sg-equiv-rtl: PASS, release 1.5's RTL proved equal to release 1.4's"; \
	else \
	  echo "sg-equiv-rtl: not proved, exit code $$status, log in $(SG_EQUIV_RTL)/proof.log"; exit 1; \
	fi

# A copy of release 1.5's result output that drops the spare entry from
# res_valid: the same job must not prove it equal (exit 1).
SG_EQUIV_FAULT := $(realpath $(BUILD))/sg/checks/equiv_rtl_fault

.PHONY: sg-equiv-rtl-fault

sg-equiv-rtl-fault: sg-equiv-rtl
	rm -rf $(SG_EQUIV_FAULT) && mkdir -p $(SG_EQUIV_FAULT)/rtl && cp -r $(SG_EQUIV_RTL)/in $(SG_EQUIV_FAULT)/in
	cp $(SG_RTL_FILES) $(SG_EQUIV_FAULT)/rtl/
	sed -i 's/| spare_valid | result_valid;/| result_valid;/' $(SG_EQUIV_FAULT)/rtl/occ_res_out.sv
	! cmp -s $(SG_SRC)/rtl/occ_res_out.sv $(SG_EQUIV_FAULT)/rtl/occ_res_out.sv
	gatesyn ref --top $(TOP) $(foreach lib,$(RTL_PROOF_LIBS),--lib $(lib)) -o $(SG_EQUIV_FAULT)/in/ref_15.v \
	  --findings $(SG_EQUIV_FAULT)/in/ref_15.findings $(addprefix $(SG_EQUIV_FAULT)/rtl/,$(notdir $(SG_RTL_FILES))) \
	  > $(SG_EQUIV_FAULT)/in/ref_15.log 2>&1
	cd $(SG_EQUIV_FAULT)/in && TMPDIR=/tmp yosys -q -l lower_15.log -p "read_liberty -lib $(RTL_PROOF_LIBS); \
	  read_verilog -icells ref_15.v; hierarchy -top $(TOP); techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr gates_15.v"
	cp $(SG_EQUIV_RTL)/job.yaml $(SG_EQUIV_FAULT)/job.yaml
	@cd $(SG_EQUIV_FAULT) && eqcheck --config job.yaml > proof.log 2>&1; status=$$?; \
	grep -h 'Verdict' proof.log; \
	if test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' proof.log; then \
	  echo "sg-equiv-rtl-fault: the proof refused the changed RTL, as it must"; \
	else \
	  echo "sg-equiv-rtl-fault: the proof did not refuse the changed RTL, exit code $$status"; exit 1; \
	fi
