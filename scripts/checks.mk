# ============================================================================
# checks.mk    Clock-tree and hold-area checks of the routed design
# ============================================================================

.PHONY: check-clocks check-clocks-fault check-hold-area check-hold-area-fault clock-inputs clock-spef-distinct

# ---------------------------------------------------------------- targets
# Insertion delay, skew and offset tolerance of the clock tree, and the
# hold-buffer share of standard-cell area
CLOCK_INSERTION_MAX_NS    = 3.5
CLOCK_SKEW_MAX_NS         = 0.6
CLOCK_OFFSET_TOLERANCE_NS = 0.15
HOLD_MAX_PCT              = 8

# ---------------------------------------------------------------- inputs
CLOCK_DB    ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_PLAN  ?= $(PROJECT_ROOT)/flow/skew_schedule.csv
CLOCK_SDC    = $(PROJECT_ROOT)/constraints/conga_ddm.sdc
CLOCK_DIR   ?= $(PROJECT_ROOT)/build/clock_checks/$(FLOW_VARIANT)
CLOCK_TABLE ?= $(CLOCK_DIR)/skew_schedule.rst

CLOCK_SC_LIB    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
CLOCK_SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)
CLOCK_LIBS_SS   = $(CLOCK_SC_LIB)__ss_100C_1v60.lib $(CLOCK_SRAM_LIBS)
CLOCK_LIBS_FF   = $(CLOCK_SC_LIB)__ff_n40C_1v95.lib $(CLOCK_SRAM_LIBS)

# Each corner is timed on its own extraction, ss with the kit's maximum
# deck and ff with its minimum, as sign-off does
CLOCK_RCX_DECK     = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CLOCK_RCX_RULES_SS ?= $(CLOCK_RCX_DECK).max.calibre
CLOCK_RCX_RULES_FF ?= $(CLOCK_RCX_DECK).min.calibre
CLOCK_SPEF_SS      ?= $(CLOCK_DIR)/extracted_ss.spef
CLOCK_SPEF_FF      ?= $(CLOCK_DIR)/extracted_ff.spef

# CLOCK_ESTIMATE=placement times a database that is not routed with wires
# estimated from placement, and CLOCK_ESTIMATE=global_route one with a global
# route (5_1_grt.odb) on the router's wires. Such a development run always
# fails the check.
CLOCK_ESTIMATE ?=
CLOCK_SUFFIX    = $(if $(CLOCK_ESTIMATE),_$(CLOCK_ESTIMATE))
CLOCK_LATENCY_SS = $(CLOCK_DIR)/latency_ss$(CLOCK_SUFFIX).txt
CLOCK_LATENCY_FF = $(CLOCK_DIR)/latency_ff$(CLOCK_SUFFIX).txt
CLOCK_PARASITICS = $(if $(CLOCK_ESTIMATE),,$(CLOCK_SPEF_SS) $(CLOCK_SPEF_FF))

CLOCK_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
CLOCK_SCRIPTS  = $(PROJECT_ROOT)/scripts

# ---------------------------------------------------------------- input record
# Rewritten only when the database, parasitics or estimate change, so that a
# new choice of inputs runs the corners again.
clock-inputs:
	@mkdir -p $(CLOCK_DIR)
	@printf '%s\n' "$(abspath $(CLOCK_DB))" "$(CLOCK_SPEF_SS)" "$(CLOCK_SPEF_FF)" "$(CLOCK_ESTIMATE)" > $(CLOCK_DIR)/inputs.new
	@cmp -s $(CLOCK_DIR)/inputs.new $(CLOCK_DIR)/inputs.txt || mv $(CLOCK_DIR)/inputs.new $(CLOCK_DIR)/inputs.txt

$(CLOCK_DIR)/inputs.txt: clock-inputs

# ---------------------------------------------------------------- extraction
# One extraction a corner: corner name, its rules
define clock_extract_run
	CLOCK_DB=$(CLOCK_DB) CLOCK_RCX_RULES=$(2) CLOCK_SPEF=$@ \
	    $(CLOCK_OPENROAD) $(CLOCK_SCRIPTS)/clock_extract.tcl > $(CLOCK_DIR)/extract_$(1).log 2>&1 \
	    || { grep -h '^FAIL\|^Error' $(CLOCK_DIR)/extract_$(1).log; echo "FAIL extraction $(1) ($(CLOCK_DIR)/extract_$(1).log)"; exit 1; }
endef

CLOCK_EXTRACT_INPUTS = $(CLOCK_DB) $(CLOCK_DIR)/inputs.txt $(CLOCK_SCRIPTS)/clock_extract.tcl

$(CLOCK_DIR)/extracted_ss.spef: $(CLOCK_EXTRACT_INPUTS)
	$(call clock_extract_run,ss,$(CLOCK_RCX_RULES_SS))

$(CLOCK_DIR)/extracted_ff.spef: $(CLOCK_EXTRACT_INPUTS)
	$(call clock_extract_run,ff,$(CLOCK_RCX_RULES_FF))

# A routed run must give each corner its own parasitics
clock-spef-distinct:
	@if [ -z "$(CLOCK_ESTIMATE)" ] && [ "$(abspath $(CLOCK_SPEF_SS))" = "$(abspath $(CLOCK_SPEF_FF))" ]; then \
	    echo "CLOCK CHECK FAIL  ss and ff share the parasitics $(CLOCK_SPEF_SS)"; exit 1; fi

# ---------------------------------------------------------------- latency per corner
# One openroad session a corner: corner name, its libraries, its SPEF
define clock_latency_run
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(1) CLOCK_LIBS="$(2)" CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_SPEF=$(3) CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) CLOCK_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	    $(CLOCK_OPENROAD) $(CLOCK_SCRIPTS)/clock_latency.tcl > $(basename $@).log 2>&1 \
	    || { grep -h '^FAIL\|^Error' $(basename $@).log; echo "FAIL latency_$(1) ($(basename $@).log)"; exit 1; }
endef

CLOCK_LATENCY_INPUTS = $(CLOCK_DB) $(CLOCK_DIR)/inputs.txt $(CLOCK_PARASITICS) $(CLOCK_SDC) \
    $(CLOCK_SCRIPTS)/clock_latency.tcl | clock-spef-distinct $(SRAM_VIEW_DIR)/.done

$(CLOCK_LATENCY_SS): $(CLOCK_LATENCY_INPUTS)
	$(call clock_latency_run,ss,$(CLOCK_LIBS_SS),$(CLOCK_SPEF_SS))

$(CLOCK_LATENCY_FF): $(CLOCK_LATENCY_INPUTS)
	$(call clock_latency_run,ff,$(CLOCK_LIBS_FF),$(CLOCK_SPEF_FF))

# ---------------------------------------------------------------- clock checks
CLOCK_REPORT_ENV = CLOCK_LATENCY_SS=$(CLOCK_LATENCY_SS) CLOCK_LATENCY_FF=$(CLOCK_LATENCY_FF) \
    CLOCK_DB=$(CLOCK_DB) PROJECT_ROOT=$(PROJECT_ROOT) \
    CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
    CLOCK_OFFSET_TOLERANCE_NS=$(CLOCK_OFFSET_TOLERANCE_NS)

check-clocks: $(CLOCK_LATENCY_SS) $(CLOCK_LATENCY_FF)
	$(CLOCK_REPORT_ENV) CLOCK_PLAN=$(CLOCK_PLAN) CLOCK_TABLE=$(CLOCK_TABLE) \
	    tclsh $(CLOCK_SCRIPTS)/clock_report.tcl

# The first fault case gives ss and ff one SPEF. The second moves both
# planned offsets of one sink in a copy of the plan, and the check must then
# fail on that sink at each corner.
check-clocks-fault: $(CLOCK_LATENCY_SS) $(CLOCK_LATENCY_FF)
	@if $(MAKE) --no-print-directory clock-spef-distinct CLOCK_SPEF_FF=$(CLOCK_SPEF_SS) > $(CLOCK_DIR)/spef_shared.log 2>&1; then \
	    echo "FAULT CASE spef_shared: the check passed, so it misses the fault ($(CLOCK_DIR)/spef_shared.log)"; exit 1; fi; \
	grep -q "^CLOCK CHECK FAIL  ss and ff share" $(CLOCK_DIR)/spef_shared.log \
	    || { echo "FAULT CASE spef_shared: no verdict ($(CLOCK_DIR)/spef_shared.log)"; exit 1; }; \
	echo "FAULT CASE spef_shared: failed as expected on one SPEF for ss and ff"
	@case=$(PROJECT_ROOT)/tests/cases/skew_wrong_plan; wrong=$(CLOCK_DIR)/skew_wrong_plan.csv; \
	log=$(CLOCK_DIR)/skew_wrong_plan.log; \
	IFS=, read -r sink error < <(grep -v '^\s*#' $$case/error.csv | sed 1d); \
	test -n "$$sink" -a -n "$$error" || { echo "FAULT CASE skew_wrong_plan: unparsed $$case/error.csv"; exit 1; }; \
	awk -F, -v OFS=, -v sink="$$sink" -v error="$$error" \
	    '/^[ \t]*#/ || NF != 4 {print; next} \
	     {name = $$1; gsub(/^[ \t]+|[ \t]+$$/, "", name)} \
	     name == sink {$$3 += error; $$4 += error; found = 1} \
	     {print} END {exit !found}' $(CLOCK_PLAN) > $$wrong \
	    || { echo "FAULT CASE skew_wrong_plan: $$sink is not planned in $(CLOCK_PLAN)"; exit 1; }; \
	if $(CLOCK_REPORT_ENV) CLOCK_PLAN=$$wrong CLOCK_TABLE=$(CLOCK_DIR)/skew_wrong_plan.rst \
	    tclsh $(CLOCK_SCRIPTS)/clock_report.tcl > $$log 2>&1; then \
	    echo "FAULT CASE skew_wrong_plan: the check passed, so it misses the fault ($$log)"; exit 1; \
	fi; \
	for corner in ss ff; do \
	    grep -q "^FAIL offset_$$corner *$$sink " $$log \
	        || { echo "FAULT CASE skew_wrong_plan: no failure of $$sink at $$corner ($$log)"; exit 1; }; \
	done; \
	grep -q "^CLOCK CHECK FAIL" $$log || { echo "FAULT CASE skew_wrong_plan: no verdict ($$log)"; exit 1; }; \
	echo "FAULT CASE skew_wrong_plan: failed as expected on $$sink at ss and ff"

# ---------------------------------------------------------------- hold buffers
HOLD_DB ?= $(CLOCK_DB)

check-hold-area:
	HOLD_DB=$(HOLD_DB) HOLD_MAX_PCT=$(HOLD_MAX_PCT) $(CLOCK_OPENROAD) $(CLOCK_SCRIPTS)/hold_area.tcl

check-hold-area-fault:
	@mkdir -p $(CLOCK_DIR); log=$(CLOCK_DIR)/hold_area_excess.log; \
	if HOLD_DB=$(HOLD_DB) HOLD_MAX_PCT=$(HOLD_MAX_PCT) HOLD_PATCH=$(PROJECT_ROOT)/tests/cases/hold_area_excess/patch.tcl \
	    $(CLOCK_OPENROAD) $(CLOCK_SCRIPTS)/hold_area.tcl > $$log 2>&1; then \
	    echo "FAULT CASE hold_area_excess: the check passed, so it misses the fault ($$log)"; exit 1; \
	fi; \
	grep -q "^FAIL hold_area [0-9]" $$log || { echo "FAULT CASE hold_area_excess: no failure of hold_area ($$log)"; exit 1; }; \
	grep -q "^HOLD AREA CHECK FAIL" $$log || { echo "FAULT CASE hold_area_excess: no verdict ($$log)"; exit 1; }; \
	echo "FAULT CASE hold_area_excess: failed as expected on hold_area"

# ---------------------------------------------------------------- own pending rows
# scripts/own_pending.sh judges the failed own checks of make signoff against
# signoff/pending. The case's four inputs are open as they stand; each
# fault case then drops a row, adds a row under which nothing fails, or cuts
# the verdict line from a log, and the script must fail on it.
OWN_PENDING_CASE = $(PROJECT_ROOT)/tests/cases/own_pending_gap
OWN_PENDING_DIR  = $(PROJECT_ROOT)/build/own_pending

.PHONY: own-pending-fault
own-pending-fault:
	@rm -rf $(OWN_PENDING_DIR); mkdir -p $(OWN_PENDING_DIR); cd $(OWN_PENDING_DIR); \
	run() { mkdir -p $$1; cp $(OWN_PENDING_CASE)/*.log $(OWN_PENDING_CASE)/summary.txt $$1/; \
	    $(PROJECT_ROOT)/scripts/own_pending.sh $$2 $$1/summary.txt $$1 > $$1.log 2>&1; }; \
	fault() { if run $$1 $$2; then echo "FAULT CASE own_pending $$1: the check passed ($(OWN_PENDING_DIR)/$$1.log)"; exit 1; fi; \
	    grep -q "$$3" $$1.log || { echo "FAULT CASE own_pending $$1: no '$$3' ($(OWN_PENDING_DIR)/$$1.log)"; exit 1; }; \
	    grep -q "^OWN CHECKS FAIL" $$1.log || { echo "FAULT CASE own_pending $$1: no verdict ($(OWN_PENDING_DIR)/$$1.log)"; exit 1; }; \
	    echo "FAULT CASE own_pending $$1: failed as expected"; }; \
	run clean $(OWN_PENDING_CASE)/pending || { echo "FAULT CASE own_pending clean: the case did not pass ($(OWN_PENDING_DIR)/clean.log)"; exit 1; }; \
	grep -q "^OWN CHECKS OPEN" clean.log || { echo "FAULT CASE own_pending clean: not open ($(OWN_PENDING_DIR)/clean.log)"; exit 1; }; \
	echo "FAULT CASE own_pending clean: open, as the case stands"; \
	grep -v "^clocks/insertion_ss " $(OWN_PENDING_CASE)/pending > row_missing.pending; \
	fault row_missing row_missing.pending "^FAIL clocks/insertion_ss: no pending row"; \
	{ cat $(OWN_PENDING_CASE)/pending; echo "clocks/skew_ss  passes"; } > row_stale.pending; \
	fault row_stale row_stale.pending "^FAIL row clocks/skew_ss: nothing fails under it"; \
	mkdir -p no_verdict; cp $(OWN_PENDING_CASE)/summary.txt $(OWN_PENDING_CASE)/macro_routes.log no_verdict/; \
	grep -v "CHECK FAIL" $(OWN_PENDING_CASE)/clocks.log > no_verdict/clocks.log; \
	if $(PROJECT_ROOT)/scripts/own_pending.sh $(OWN_PENDING_CASE)/pending no_verdict/summary.txt no_verdict > no_verdict.log 2>&1; then \
	    echo "FAULT CASE own_pending no_verdict: the check passed ($(OWN_PENDING_DIR)/no_verdict.log)"; exit 1; fi; \
	grep -q "^FAIL clocks: 2 FAIL lines against a verdict of 'none'" no_verdict.log \
	    || { echo "FAULT CASE own_pending no_verdict: no failure of clocks ($(OWN_PENDING_DIR)/no_verdict.log)"; exit 1; }; \
	echo "FAULT CASE own_pending no_verdict: failed as expected"
