# ============================================================================
# Makefile    Build, test and sign-off targets of CONGA-DDM
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/conga_ddm.toml
JOBS    ?= 4

.PHONY: ci ci-signoff bench mutants lock early

include flow/flow.mk
-include model/model.mk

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

# ---------------------------------------------------------------- CI
ci: ci-signoff ci-flow

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci
