# ============================================================================
# Makefile    Build, test and sign-off targets of CONGA-DDM
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/conga_ddm.toml
JOBS    ?= 4

.PHONY: ci ci-signoff bench mutants lock early signoff

include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include tb/tb.mk
include scripts/views.mk

# ---------------------------------------------------------------- function
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

lock:
	signoff lock

# ---------------------------------------------------------------- early check
early: gpl
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

# ---------------------------------------------------------------- sign-off
# From a clean checkout: the flow to GDS, the project's own checks and the
# full sign-off run, in both modes and at every corner. Takes hours.
signoff:
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) JOBS=$(JOBS) scripts/signoff.sh

# ---------------------------------------------------------------- CI
ci: ci-signoff ci-flow own-pending-fault

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci
