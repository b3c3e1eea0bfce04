# ==================================================================
# Makefile   Kalonji-OCC build, test and sign-off
# ==================================================================

SHELL      := /bin/bash
TOP        := kalonji_occ
BUILD      := build
CONFIG     := signoff/$(TOP).toml
PYTHON     ?= python3

.PHONY: all model cases bench check

all: bench

# Reference model and test cases
-include model/model.mk

# Testbench on RTL, through the sign-off command's own runner
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Synthesis, layout and hand-off views
-include tools/tools.mk
-include flow/flow.mk
-include flow/back.mk

# Own checks: reset state, scan shift, fanout, Vt mix
-include scripts/checks.mk
-include tools/checks.mk
