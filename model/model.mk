# ============================================================================
# model.mk    Test-case generation and model check
# ============================================================================

MODEL_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT    := $(abspath $(MODEL_DIR)/..)
MODEL_CASES   ?= $(MODEL_ROOT)/tests/cases
MODEL_SCRATCH ?= $(MODEL_ROOT)/build/model/check
MODEL_PYTHON  ?= python3

.PHONY: cases model-check

# ---------------------------------------------------------------- cases
cases:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_ROOT)/tests/cases

# ---------------------------------------------------------------- check
# The committed cases must equal a fresh run of the generator, file by file.
model-check:
	rm -rf $(MODEL_SCRATCH)
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_SCRATCH)
	for case in $$(ls $(MODEL_SCRATCH)); do \
	    diff -r -q $(MODEL_CASES)/$$case $(MODEL_SCRATCH)/$$case || exit 1; \
	done
	@echo "model-check: $(MODEL_CASES) matches the generator"
