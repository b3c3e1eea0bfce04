# ==================================================================
# Makefile   Kalonji-OCC build, test and sign-off
# ==================================================================

SHELL      := /bin/bash
TOP        := kalonji_occ
BUILD      := build
CONFIG     := signoff/$(TOP).toml
PYTHON     ?= python3

.PHONY: all model cases bench function-ci early-ci ci signoff releases-10-11 own-checks

all: bench

# Reference model and test cases
-include model/model.mk

# Testbench on RTL, through the sign-off command's own runner
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j 8

# Synthesis, layout and hand-off views
-include tools/tools.mk
-include flow/flow.mk
-include flow/back.mk
-include flow/eco.mk
-include flow/lp.mk
-include flow/mo.mk
-include flow/dg.mk
-include flow/sg.mk
-include flow/east.mk
-include flow/east_checks.mk
-include flow/m256.mk
-include flow/gated.mk
-include flow/dg_gated.mk
-include tools/plan.mk

# Own checks and reports
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/reports.mk
-include scripts/recovery.mk
-include scripts/trace.mk
-include scripts/m256_bench.mk
-include tools/checks.mk

# ------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------

early-ci: place
	signoff run $(CONFIG) --early $(BUILD)/$(TOP)/place/place.def --out $(BUILD)/signoff/early -j 8

ci:
	bash .ci/run

own-checks:
	$(MAKE) check-floorplan check-floorplan-fault
	$(MAKE) check-reset-x check-reset-x-fault
	$(MAKE) check-reset-start check-reset-start-fault check-reset-start-assert-fault
	$(MAKE) check-scan check-scan-fault
	$(MAKE) check-fanout check-fanout-fault
	$(MAKE) check-vt check-vt-fault
	$(MAKE) check-clock-slew check-clock-slew-fault
	$(MAKE) check-views check-views-fault
	$(MAKE) equiv-place-fault

# Release 1.0 from its frozen sources, then release 1.1 as an ECO on it
releases-10-11: final gds views
	signoff run $(CONFIG) -j 8 --out $(BUILD)/signoff/$(TOP)
	$(MAKE) equiv-routed
	$(MAKE) own-checks
	$(MAKE) reports
	$(MAKE) eco-all

# Releases 1.0 and 1.1 form one chain, since the ECO of 1.1 starts from
# 1.0's routed database. Release 1.2 is laid out from a synthesis of its
# own and runs beside that chain, followed by release 1.3, the
# metal-only ECO on 1.2's routed database. Release 1.4, a layout of its
# own, is the third chain, followed there by release 1.5, release 1.4's
# function laid out at 1.25 GHz. Release 1.6, release 1.4's function on
# the east-facing outline, follows release 1.3 on the second chain: as a
# fourth chain beside the others it took the machine's 47 GB of memory.
# Release 1.7, release 1.4's function with one SRAM a window, follows
# release 1.5 on the third chain. Release 1.8, release 1.7 with gated
# SRAM clocks, follows releases 1.0 and 1.1 on the first chain, which
# ends first, and release 1.9, release 1.4 with gated SRAM clocks,
# follows release 1.8 there. Their logs are build/lp-all.log,
# build/mo-all.log, build/east-all.log, build/dg-all.log,
# build/sg-all.log, build/m256-all.log, build/gated-all.log and
# build/dg-gated-all.log. The inputs that the chains read
# are made first, and the checks that read another chain's results
# (release 1.0's LEF and hold-buffer report, release 1.3's and 1.4's
# netlists) run once all chains are done. The sign-off runs take 8, 7,
# 6, 6 and 6 threads.
signoff:
	$(MAKE) eco-src mo-src dg-src sg-src east-src m256-src gated-src dg-gated-src dg-power-test m256-power-test gated-power-test \
	  dg-gated-power-test $(CELL_MODELS)
	@{ $(MAKE) --no-print-directory lp-all > $(BUILD)/lp-all.log 2>&1 && \
	   $(MAKE) --no-print-directory mo-all > $(BUILD)/mo-all.log 2>&1 && \
	   $(MAKE) --no-print-directory east-all > $(BUILD)/east-all.log 2>&1; } & second=$$!; \
	{ $(MAKE) --no-print-directory dg-all > $(BUILD)/dg-all.log 2>&1 && \
	  $(MAKE) --no-print-directory sg-all > $(BUILD)/sg-all.log 2>&1 && \
	  $(MAKE) --no-print-directory m256-all > $(BUILD)/m256-all.log 2>&1; } & third=$$!; \
	{ $(MAKE) releases-10-11 && \
	  $(MAKE) --no-print-directory gated-all > $(BUILD)/gated-all.log 2>&1 && \
	  $(MAKE) --no-print-directory dg-gated-all > $(BUILD)/dg-gated-all.log 2>&1; }; main=$$?; \
	wait $$second; second_status=$$?; \
	wait $$third; third_status=$$?; \
	echo "releases 1.2, 1.3 and 1.6: exit status $$second_status, last lines of $(BUILD)/lp-all.log, $(BUILD)/mo-all.log and $(BUILD)/east-all.log:"; \
	tail -n 20 $(BUILD)/lp-all.log; tail -n 30 $(BUILD)/mo-all.log 2>/dev/null; tail -n 30 $(BUILD)/east-all.log 2>/dev/null; \
	echo "releases 1.4, 1.5 and 1.7: exit status $$third_status, last lines of $(BUILD)/dg-all.log, $(BUILD)/sg-all.log and $(BUILD)/m256-all.log:"; \
	tail -n 30 $(BUILD)/dg-all.log; tail -n 30 $(BUILD)/sg-all.log 2>/dev/null; tail -n 30 $(BUILD)/m256-all.log 2>/dev/null; \
	echo "release 1.8: last lines of $(BUILD)/gated-all.log:"; tail -n 30 $(BUILD)/gated-all.log 2>/dev/null; \
	echo "release 1.9: last lines of $(BUILD)/dg-gated-all.log:"; tail -n 30 $(BUILD)/dg-gated-all.log 2>/dev/null; \
	test $$main -eq 0 && test $$second_status -eq 0 && test $$third_status -eq 0
	$(MAKE) lp-after-1.0
	$(MAKE) mo-after-1.0
	$(MAKE) dg-after-1.0
	$(MAKE) sg-after-1.0
	$(MAKE) m256-after-1.0
	$(MAKE) gated-after-1.0
	$(MAKE) dg-gated-after-1.0
	$(MAKE) east-after-1.0
