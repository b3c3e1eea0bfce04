# ==================================================================
# plan.mk   Synthesis figures behind release 1.7's targets
# ==================================================================

# Release 1.4 and release 1.7 synthesized netlists, each with its own
# workload run's port activity, priced the same way
M256_PLAN := $(M256_ROOT)/plan

$(M256_PLAN)/power_%.txt: tools/synth_power.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(if $(filter m256,$*),FLOORPLAN=m256 SYNTH_NETLIST=$(M256_BUILD)/synth/synth.v POWER_TEST_VCD=$(M256_POWER),\
	  SYNTH_NETLIST=$(DG_BUILD)/synth/synth.v POWER_TEST_VCD=$(DG_POWER)) \
	  FLOW_BUILD=$(M256_PLAN) POWER_REPORT=$@ laypnr -exit -threads 4 tools/synth_power.tcl > $(@D)/power_$*.log 2>&1 \
	  || { tail -5 $(@D)/power_$*.log; echo "synthesis power: $* failed, log in $(@D)/power_$*.log"; exit 1; }

.PHONY: m256-synth-power
m256-synth-power: dg-synth m256-synth dg-power-test m256-power-test
	rm -f $(M256_PLAN)/power_dg.txt $(M256_PLAN)/power_m256.txt
	$(MAKE) --no-print-directory $(M256_PLAN)/power_dg.txt $(M256_PLAN)/power_m256.txt
	@for release in dg m256; do echo "== $$release"; grep -E 'Sequential|Combinational|Clock|Macro|Total' $(M256_PLAN)/power_$$release.txt; done
