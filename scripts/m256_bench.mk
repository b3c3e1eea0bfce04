# ==================================================================
# m256_bench.mk   Release 1.7 bench against the locked bench
# ==================================================================

# The derivative's bench files set against the locked bench, and against
# release 1.4's bench, whose own differences come from releases 1.1 to
# 1.4. A missing file stops the target; a difference does not.
M256_BENCH_FILES := kalonji_occ_tb.sv occ_tb_pkg.sv

.PHONY: m256-bench-diff

m256-bench-diff: dg-src
	@for file in $(M256_BENCH_FILES); do \
	  for base in tb/$$file $(DG_SRC)/tb/$$file m256/tb/$$file; do \
	    test -f $$base || { echo "m256-bench-diff: no file $$base"; exit 1; }; \
	  done; \
	  echo "== $$file: locked bench against release 1.7's"; \
	  diff -u tb/$$file m256/tb/$$file; test $$? -le 1 || exit 1; \
	  echo "== $$file: release 1.4's bench against release 1.7's"; \
	  diff -u $(DG_SRC)/tb/$$file m256/tb/$$file; test $$? -le 1 || exit 1; \
	done
	@echo "== models: release 1.7 adds m256/tb/models/fakeram7_256x256.sv"
	@test -f m256/tb/models/fakeram7_256x256.sv
