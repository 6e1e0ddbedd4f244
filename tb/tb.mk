# ============================================================================
# tb.mk    Scan shift and four-state reset simulations
# ============================================================================

TB_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TB_ROOT := $(abspath $(TB_DIR)/..)
VER_SIM  = $(TB_ROOT)/build/ver_sim

.PHONY: xprop-sim xprop-sim-fault scan-sim scan-sim-fault

# ---------------------------------------------------------------- four-state reset simulation
# XPROP_CYCLES counts core cycles after RUN. The first page reaches the
# stream after about 100000, a minute of Icarus, so the default stops short
# of it. The fault cases fail within a few cycles of reset.
XPROP_CYCLES       ?= 24000
XPROP_FAULT_CYCLES ?= 2000
XPROP_CASES   = $(wildcard $(TB_ROOT)/tests/cases/xprop_*)

xprop-sim:
	$(TB_DIR)/xprop/run_xprop.sh $(VER_SIM)/xprop/base $(XPROP_CYCLES)

# Each case patches a copy of the RTL and must fail on the outputs listed
# in its expect file
xprop-sim-fault:
	@test -n "$(XPROP_CASES)" || { echo "FAULT CASES xprop: none found"; exit 1; }
	@for case in $(XPROP_CASES); do \
	    name=$$(basename $$case); out=$(VER_SIM)/xprop/$$name; log=$$out.log; \
	    mkdir -p $(VER_SIM)/xprop; \
	    if $(TB_DIR)/xprop/run_xprop.sh $$out $(XPROP_FAULT_CYCLES) $$case/*.patch > $$log 2>&1; then \
	        echo "FAULT CASE $$name: the check passed, so it misses the fault ($$log)"; exit 1; \
	    fi; \
	    grep -q "^XPROP FAIL" $$log || { echo "FAULT CASE $$name: no verdict ($$log)"; exit 1; }; \
	    while read -r signal; do \
	        grep -q "^unknown $$signal " $$log || { echo "FAULT CASE $$name: $$signal not reported ($$log)"; exit 1; }; \
	    done < $$case/expect; \
	    echo "FAULT CASE $$name: failed as expected on $$(paste -sd, $$case/expect)"; \
	done

# ---------------------------------------------------------------- scan shift simulation
# The database must have its chains stitched (placement or later)
SCAN_DB  ?= $(FLOW_RESULTS)/6_final.odb
SCAN_DIR  = $(VER_SIM)/scan

scan_netlist = SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(1)/netlist.v \
    openroad -no_init -no_splash -exit -threads 1 $(TB_DIR)/scan/write_netlist.tcl > $(1)/write.log 2>&1 \
    || { echo "SCAN SHIFT FAIL  no netlist from $(SCAN_DB) ($(1)/write.log)"; exit 1; }

scan-sim:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call scan_netlist,$(SCAN_DIR))
	python3 $(TB_DIR)/scan/scan_chains.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt
	$(TB_DIR)/scan/simulate.sh $(SCAN_DIR)/shift $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt

# The broken netlist must fail its trace, and its shift against the good
# trace must miss on chain 3 alone
SCAN_FAULT_DIR = $(VER_SIM)/scan_broken

scan-sim-fault:
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	@$(call scan_netlist,$(SCAN_FAULT_DIR))
	@python3 $(TB_DIR)/scan/scan_chains.py $(SCAN_FAULT_DIR)/netlist.v $(SCAN_FAULT_DIR)/chains.txt > $(SCAN_FAULT_DIR)/trace.log \
	    || { echo "FAULT CASE scan_broken: the good netlist fails its trace ($(SCAN_FAULT_DIR)/trace.log)"; exit 1; }
	python3 $(TB_ROOT)/tests/cases/scan_broken/break_chain.py --chain 3 $(SCAN_FAULT_DIR)/netlist.v $(SCAN_FAULT_DIR)/broken.v
	@if python3 $(TB_DIR)/scan/scan_chains.py $(SCAN_FAULT_DIR)/broken.v $(SCAN_FAULT_DIR)/chains_broken.txt > $(SCAN_FAULT_DIR)/trace_broken.log; then \
	    echo "FAULT CASE scan_broken: the trace passed ($(SCAN_FAULT_DIR)/trace_broken.log)"; exit 1; fi
	@grep -q "^SCAN TRACE FAIL" $(SCAN_FAULT_DIR)/trace_broken.log \
	    || { echo "FAULT CASE scan_broken: no trace verdict"; exit 1; }
	@echo "FAULT CASE scan_broken: trace failed as expected"
	@if $(TB_DIR)/scan/simulate.sh $(SCAN_FAULT_DIR)/shift $(SCAN_FAULT_DIR)/broken.v $(SCAN_FAULT_DIR)/chains.txt \
	    > $(SCAN_FAULT_DIR)/shift.log 2>&1; then \
	    echo "FAULT CASE scan_broken: the shift passed ($(SCAN_FAULT_DIR)/shift.log)"; exit 1; fi
	@grep -q "^SCAN SHIFT FAIL  1 of 10 chains" $(SCAN_FAULT_DIR)/shift.log \
	    && grep -Eq "^chain 3 .* mismatches +[1-9]" $(SCAN_FAULT_DIR)/shift.log \
	    || { echo "FAULT CASE scan_broken: no shift failure on chain 3 alone ($(SCAN_FAULT_DIR)/shift.log)"; exit 1; }
	@echo "FAULT CASE scan_broken: shift failed as expected on chain 3"
