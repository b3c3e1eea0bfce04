# ==================================================================
# Makefile   Kalonji-OCC build, test and sign-off
# ==================================================================

SHELL      := /bin/bash
TOP        := kalonji_occ
BUILD      := build
CONFIG     := signoff/$(TOP).toml
PYTHON     ?= python3

.PHONY: all model cases bench function-ci early-ci ci signoff own-checks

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

# Own checks and reports
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/reports.mk
-include scripts/recovery.mk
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
signoff: final gds views
	signoff run $(CONFIG) -j 8 --out $(BUILD)/signoff/$(TOP)
	$(MAKE) equiv-routed
	$(MAKE) own-checks
	$(MAKE) reports
	$(MAKE) eco-all
