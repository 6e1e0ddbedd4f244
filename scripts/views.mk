# ============================================================================
# views.mk    Hand-off views of the routed block and their read-back
# ============================================================================

.PHONY: views views-check views-check-fault

# ---------------------------------------------------------------- inputs
# Any routed run: FLOW_VARIANT picks the database, the GDS beside it and the
# folders. The skew table is the committed one unless another is named.
VIEW_DB         ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS_SOURCE ?= $(VIEW_DB:.odb=.gds)
VIEW_SDC_SOURCE ?= $(PROJECT_ROOT)/constraints/conga_ddm.sdc
VIEW_SKEW_TABLE ?= $(PROJECT_ROOT)/runs/skew_schedule.rst
VIEW_DIR        ?= $(PROJECT_ROOT)/build/views/$(FLOW_VARIANT)
VIEW_WORK       ?= $(PROJECT_ROOT)/build/views_work/$(FLOW_VARIANT)

# One thread a session, so that make -j 2 stays within two threads
VIEW_OPENROAD = openroad -no_init -no_splash -exit -threads 1
VIEW_STA      = sta -no_init -no_splash -exit
VIEW_SCRIPTS  = $(PROJECT_ROOT)/scripts
VIEW_CASES    = $(PROJECT_ROOT)/tests/cases

# ---------------------------------------------------------------- corners and modes
VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift

VIEW_KIT_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
VIEW_SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)
VIEW_LIBS_ss   = $(VIEW_KIT_LIB)__ss_100C_1v60.lib $(VIEW_SRAM_LIBS)
VIEW_LIBS_tt   = $(VIEW_KIT_LIB)__tt_025C_1v80.lib $(VIEW_SRAM_LIBS)
VIEW_LIBS_ff   = $(VIEW_KIT_LIB)__ff_n40C_1v95.lib $(VIEW_SRAM_LIBS)

# Slow corner with maximum RC, fast with minimum, typical with nominal
VIEW_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_RULES_ss = $(VIEW_RULES).max.calibre
VIEW_RULES_tt = $(VIEW_RULES).nom.calibre
VIEW_RULES_ff = $(VIEW_RULES).min.calibre

# A view may time a boundary path this much faster and this much slower
# than the layout. It reads outputs slow because it takes the wire to the
# pin as a lumped load.
VIEW_TOLERANCE_NS ?= 0.02 0.10

VIEW_FILES = $(addprefix $(VIEW_DIR)/, \
    conga_ddm.gds conga_ddm.lef conga_ddm.v \
    $(foreach corner,$(VIEW_CORNERS),conga_ddm_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),conga_ddm_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),conga_ddm_$(corner)_$(mode).lib)) \
    skew_schedule.rst)

# A failed session prints its last lines and stops make
view_run = $(1) > $(2) 2>&1 || { tail -5 $(2); echo "FAIL views: $(3) ($(2))"; exit 1; }

# ---------------------------------------------------------------- hand-off views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEW_DIR)/conga_ddm.gds: $(VIEW_GDS_SOURCE)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/skew_schedule.rst: $(VIEW_SKEW_TABLE)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/conga_ddm.lef $(VIEW_DIR)/conga_ddm.v $(VIEW_WORK)/fill.txt &: $(VIEW_DB) $(VIEW_SCRIPTS)/views_abstract.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@$(call view_run,VIEW_DB=$(VIEW_DB) VIEW_LEF=$(VIEW_DIR)/conga_ddm.lef VIEW_NETLIST=$(VIEW_DIR)/conga_ddm.v \
	    VIEW_FILL=$(VIEW_WORK)/fill.txt $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/views_abstract.tcl,$(VIEW_WORK)/abstract.log,abstract)
	@grep "^abstract:" $(VIEW_WORK)/abstract.log

# ---------------------------------------------------------------- parasitics per corner
define view_spef
$(VIEW_DIR)/conga_ddm_$(1).spef: $(VIEW_DB) $(VIEW_SCRIPTS)/views_extract.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@$$(call view_run,VIEW_DB=$(VIEW_DB) VIEW_RULES=$(VIEW_RULES_$(1)) VIEW_SPEF=$$@ \
	    $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/views_extract.tcl,$(VIEW_WORK)/extract_$(1).log,extraction $(1))
	@grep "^extraction:" $(VIEW_WORK)/extract_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(corner))))

# ---------------------------------------------------------------- timing views
# One session for each corner and mode, with that corner alone loaded: with
# several corners in one session the fast view gets the slow delays. The
# slow session of each mode also writes that mode's SDC.
define view_lib
$(VIEW_DIR)/conga_ddm_$(1)_$(2).lib $(VIEW_WORK)/conga_ddm_$(1)_$(2).paths $(if $(filter ss,$(1)),$(VIEW_DIR)/conga_ddm_$(2).sdc) &: \
        $(VIEW_DB) $(VIEW_DIR)/conga_ddm_$(1).spef $(VIEW_SDC_SOURCE) $(VIEW_SCRIPTS)/write_views.tcl | $(SRAM_VIEW_DIR)/.done
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@$$(call view_run,VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_DIR)/conga_ddm_$(1).spef VIEW_LIBS="$(VIEW_LIBS_$(1))" \
	    VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(VIEW_SDC_SOURCE) \
	    VIEW_LIB=$(VIEW_DIR)/conga_ddm_$(1)_$(2).lib VIEW_PATHS=$(VIEW_WORK)/conga_ddm_$(1)_$(2).paths \
	    VIEW_SDC_OUT=$(if $(filter ss,$(1)),$(VIEW_DIR)/conga_ddm_$(2).sdc) \
	    $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/write_views.tcl,$(VIEW_WORK)/views_$(1)_$(2).log,timing view $(1) $(2))
	@grep "^views:" $(VIEW_WORK)/views_$(1)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_lib,$(corner),$(mode)))))

# ---------------------------------------------------------------- read-back checks
# Each view is read once by a tool, and each check prints one PASS or FAIL
# line. All checks run, and any failure, or a check that stops without its
# line, fails the target.
VIEW_RESULTS = $(VIEW_WORK)/check_results.txt

# view_check LABEL LOG COMMAND: the command's PASS and FAIL lines are kept
define view_check
	{ $(3); } > $(2) 2>&1; status=$$?; \
	lines=$$(grep -E "^(PASS|FAIL) " $(2)); \
	if [ -z "$$lines" ]; then lines="FAIL $(1): no result line, exit status $$status ($(2))"; \
	elif [ $$status -ne 0 ] && ! grep -q "^FAIL " <<< "$$lines"; then lines="$$lines"$$'\n'"FAIL $(1): exit status $$status ($(2))"; fi; \
	echo "$$lines" | tee -a $(VIEW_RESULTS)
endef

views-check: $(VIEW_FILES) $(VIEW_WORK)/fill.txt
	@rm -f $(VIEW_RESULTS); mkdir -p $(VIEW_WORK)/check
	@$(call view_check,layout,$(VIEW_WORK)/check/layout.log,\
	    $(PYTHON_EXE) $(VIEW_SCRIPTS)/views_layout.py $(VIEW_DIR)/conga_ddm.lef $(VIEW_DIR)/conga_ddm.gds $(VIEW_WORK)/fill.txt)
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    $(call view_check,liberty $$corner $$mode,$(VIEW_WORK)/check/liberty_$${corner}_$$mode.log,\
	        VIEW_LIB=$(VIEW_DIR)/conga_ddm_$${corner}_$$mode.lib VIEW_PATHS=$(VIEW_WORK)/conga_ddm_$${corner}_$$mode.paths \
	        VIEW_TOLERANCE="$(VIEW_TOLERANCE_NS)" VIEW_WORK=$(VIEW_WORK)/check \
	        $(VIEW_STA) $(VIEW_SCRIPTS)/views_liberty.tcl); \
	done; done
	@for mode in $(VIEW_MODES); do \
	    $(call view_check,sdc $$mode,$(VIEW_WORK)/check/sdc_$$mode.log,\
	        VIEW_NETLIST=$(VIEW_DIR)/conga_ddm.v VIEW_SDC=$(VIEW_DIR)/conga_ddm_$$mode.sdc VIEW_LIBS="$(VIEW_LIBS_ss)" \
	        VIEW_MODE=$$mode $(VIEW_STA) $(VIEW_SCRIPTS)/views_sdc.tcl); \
	done
	@$(call view_check,skew table,$(VIEW_WORK)/check/skew_table.log,\
	    $(VIEW_SCRIPTS)/views_skew_table.sh $(VIEW_DIR)/skew_schedule.rst $(VIEW_DB) $(PROJECT_ROOT))
	@$(call view_check,scan,$(VIEW_WORK)/check/scan.log,\
	    $(VIEW_SCRIPTS)/views_scan.sh $(VIEW_DIR)/conga_ddm.v $(VIEW_WORK)/scan)
	@failed=$$(grep -c "^FAIL " $(VIEW_RESULTS)); total=$$(grep -c "^\(PASS\|FAIL\) " $(VIEW_RESULTS)); \
	if [ $$failed -ne 0 ]; then echo "VIEWS CHECK FAIL  $$failed of $$total lines failed ($(VIEW_RESULTS))"; exit 1; fi; \
	echo "VIEWS CHECK PASS  $$total lines ($(VIEW_RESULTS))"

# ---------------------------------------------------------------- fault cases
# Each case changes one input of one check, which must then fail on it.
VIEW_FAULT = $(VIEW_WORK)/fault

views-check-fault: $(VIEW_FILES) $(VIEW_WORK)/fill.txt
	@rm -rf $(VIEW_FAULT); mkdir -p $(VIEW_FAULT)
	@case=$(VIEW_CASES)/views_lef_pin_moved; log=$(VIEW_FAULT)/lef_pin_moved.log; \
	read -r pin dx < $$case/move; \
	python3 $$case/move_pin.py $$pin $$dx $(VIEW_DIR)/conga_ddm.lef $(VIEW_FAULT)/moved.lef || exit 1; \
	if $(PYTHON_EXE) $(VIEW_SCRIPTS)/views_layout.py $(VIEW_FAULT)/moved.lef $(VIEW_DIR)/conga_ddm.gds $(VIEW_WORK)/fill.txt > $$log 2>&1; then \
	    echo "FAULT CASE views_lef_pin_moved: the check passed ($$log)"; exit 1; fi; \
	grep -q "^FAIL layout pins: 1 disagree, $$pin " $$log \
	    || { echo "FAULT CASE views_lef_pin_moved: no failure of pin $$pin alone ($$log)"; exit 1; }; \
	echo "FAULT CASE views_lef_pin_moved: failed as expected on $$pin"
	@case=$(VIEW_CASES)/views_liberty_corner; log=$(VIEW_FAULT)/liberty_corner.log; \
	read -r corner mode view < $$case/swap; \
	if VIEW_LIB=$(VIEW_DIR)/conga_ddm_$${view}_$$mode.lib VIEW_PATHS=$(VIEW_WORK)/conga_ddm_$${corner}_$$mode.paths \
	    VIEW_TOLERANCE="$(VIEW_TOLERANCE_NS)" VIEW_WORK=$(VIEW_FAULT) \
	    $(VIEW_STA) $(VIEW_SCRIPTS)/views_liberty.tcl > $$log 2>&1; then \
	    echo "FAULT CASE views_liberty_corner: the check passed ($$log)"; exit 1; fi; \
	grep -q "^FAIL liberty $$corner $$mode conga_ddm_$${view}_$$mode.lib" $$log \
	    || { echo "FAULT CASE views_liberty_corner: no failure of the $$view view at $$corner ($$log)"; exit 1; }; \
	echo "FAULT CASE views_liberty_corner: failed as expected, the $$view $$mode view against the layout at $$corner"
	@case=$(VIEW_CASES)/views_sdc_unmatched; log=$(VIEW_FAULT)/sdc_unmatched.log; \
	if VIEW_NETLIST=$(VIEW_DIR)/conga_ddm.v VIEW_SDC="$(VIEW_DIR)/conga_ddm_func.sdc $$case/extra.sdc" \
	    VIEW_LIBS="$(VIEW_LIBS_ss)" VIEW_MODE=func $(VIEW_STA) $(VIEW_SCRIPTS)/views_sdc.tcl > $$log 2>&1; then \
	    echo "FAULT CASE views_sdc_unmatched: the check passed ($$log)"; exit 1; fi; \
	grep -q "^FAIL sdc func .* warnings while reading, first STA-[0-9]* .* not found" $$log \
	    || { echo "FAULT CASE views_sdc_unmatched: no unmatched object reported ($$log)"; exit 1; }; \
	echo "FAULT CASE views_sdc_unmatched: failed as expected on an unmatched object"
	@case=$(VIEW_CASES)/views_skew_table_stale; log=$(VIEW_FAULT)/skew_table_stale.log; \
	if $(VIEW_SCRIPTS)/views_skew_table.sh $$case/skew_schedule.rst $(VIEW_DB) $(PROJECT_ROOT) > $$log 2>&1; then \
	    echo "FAULT CASE views_skew_table_stale: the check passed ($$log)"; exit 1; fi; \
	grep -q "^FAIL skew table" $$log || { echo "FAULT CASE views_skew_table_stale: no verdict ($$log)"; exit 1; }; \
	echo "FAULT CASE views_skew_table_stale: failed as expected on a table of another database"
	@case=$(VIEW_CASES)/views_scan_cut; log=$(VIEW_FAULT)/scan_cut.log; \
	read -r chain < $$case/chain; \
	python3 $(VIEW_CASES)/scan_broken/break_chain.py --chain $$chain $(VIEW_DIR)/conga_ddm.v $(VIEW_FAULT)/cut.v || exit 1; \
	if VIEW_SCAN_TABLE_FROM=$(VIEW_DIR)/conga_ddm.v $(VIEW_SCRIPTS)/views_scan.sh $(VIEW_FAULT)/cut.v $(VIEW_FAULT)/scan > $$log 2>&1; then \
	    echo "FAULT CASE views_scan_cut: the check passed ($$log)"; exit 1; fi; \
	grep -q "^SCAN SHIFT FAIL  1 of 10 chains" $$log && grep -Eq "^chain $$chain .* mismatches +[1-9]" $$log \
	    || { echo "FAULT CASE views_scan_cut: no shift failure on chain $$chain alone ($$log)"; exit 1; }; \
	echo "FAULT CASE views_scan_cut: failed as expected on chain $$chain"
