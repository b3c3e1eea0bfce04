# ==================================================================
# m256.mk   Release 1.7: one 256x256 SRAM a frame window
# ==================================================================

# Release 1.4's patched sources are copied, and the derivative's own
# files in m256/ are laid over them: a file of the same path replaces
# release 1.4's, a new one is added. Releases 1.0 to 1.6 read nothing
# of it.
M256_ROOT    := $(BUILD)/m256
M256_SRC     := $(M256_ROOT)/src
M256_BUILD   := $(M256_ROOT)/$(TOP)
M256_CONFIG  := signoff/$(TOP)_m256.toml
M256_SIGNOFF := $(M256_ROOT)/signoff/$(TOP)
M256_FILES   := $(sort $(shell find m256 -type f 2>/dev/null))

M256_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(M256_SRC)/design.json"))["files"]))')

.PHONY: m256-src m256-function m256-bench m256-synth

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

$(M256_ROOT)/src.sha: $(DG_ROOT)/src.sha $(M256_FILES) FORCE
	$(content_stamp)

$(M256_SRC)/design.json: $(M256_ROOT)/src.sha $(DG_SRC)/design.json
	rm -rf $(M256_SRC) && mkdir -p $(M256_SRC)
	cp -r $(DG_SRC)/rtl $(DG_SRC)/model $(DG_SRC)/tb $(DG_SRC)/tests $(DG_SRC)/design.json $(M256_SRC)/
	cp -r m256/. $(M256_SRC)/
	! grep -q 'build/dg/' $(M256_SRC)/design.json

m256-src: $(M256_SRC)/design.json

# The bench alone, while the RTL is written
m256-bench: m256-src
	signoff run $(M256_CONFIG) --only lock,design,bench --out $(M256_ROOT)/signoff/bench -j 8

# The bench with its design assertions on, coverage and the faults
m256-function: m256-src
	signoff run $(M256_CONFIG) --only lock,design,bench,coverage,faults --out $(M256_ROOT)/signoff/function -j 8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(M256_BUILD)/synth/inputs.sha: $(M256_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@cat $(M256_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(M256_BUILD)/synth/synth.v: $(M256_BUILD)/synth/inputs.sha
	RTL_FILES="$(M256_RTL_FILES)" SYNTH_EXTRA_LIBS=fakeram7_256x256 $(call run_synth,$(@D))

m256-synth: $(M256_BUILD)/synth/synth.v
