# ==================================================================
# model.mk   Reference model self-test and test case generation
# ==================================================================

PYTHON     ?= python3
MODEL_DIR  := model

.PHONY: model cases

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# The second run corrupts one expected value and must report exactly
# one failure, which shows that the self-test can fail at all.
model:
	$(PYTHON) $(MODEL_DIR)/test_model.py
	@echo "Self-test with one expected value corrupted, which must fail"
	@output=$$($(PYTHON) $(MODEL_DIR)/test_model.py --inject-error 2>&1); status=$$?; \
	echo "$$output" | tail -n 2; \
	if [ $$status -eq 0 ]; then \
	    echo "error: the self-test passed with a corrupted expected value"; exit 1; \
	fi; \
	if ! echo "$$output" | grep -q '^[0-9][0-9]* passed, 1 failed$$'; then \
	    echo "error: the corrupted self-test did not fail on exactly one check"; exit 1; \
	fi
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --check

# ------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py
