# ============================================================================
# tb.mk    Scan shift and four-state reset simulations
# ============================================================================

TB_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TB_ROOT := $(abspath $(TB_DIR)/..)
VER_SIM  = $(TB_ROOT)/build/ver_sim

.PHONY: scan-sim scan-sim-fault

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
