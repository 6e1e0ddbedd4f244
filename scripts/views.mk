# ============================================================================
# views.mk    Hand-off views of the routed block
# ============================================================================

.PHONY: views

# ---------------------------------------------------------------- hand-off views
# GDS, abstract LEF, netlist with the scan chains, SPEF, SDC per mode and a
# timing model per corner and mode, each corner in a session of its own.
VIEW_DIR  ?= $(PROJECT_ROOT)/build/views/$(FLOW_VARIANT)
VIEW_DB   ?= $(FLOW_RESULTS)/6_final.odb
VIEW_SPEF ?= $(VIEW_DIR)/conga_ddm.spef

$(VIEW_SPEF): $(VIEW_DB)
	mkdir -p $(VIEW_DIR)
	CLOCK_DB=$(VIEW_DB) CLOCK_RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules CLOCK_SPEF=$@ \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/clock_extract.tcl > $(VIEW_DIR)/extract.log 2>&1

views: $(VIEW_SPEF) | $(SRAM_VIEW_DIR)/.done
	@for corner in ss ff; do for mode in func shift; do \
	    test $$corner = ss && libs="$(SLOW_LIBS)" || libs="$(FAST_LIBS)"; \
	    VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    VIEW_OUT=$(VIEW_DIR) VIEW_SDC=$(PROJECT_ROOT)/constraints/conga_ddm.sdc \
	        $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/write_views.tcl > $(VIEW_DIR)/views_$${corner}_$$mode.log 2>&1 \
	        || { echo "views: $$corner $$mode failed ($(VIEW_DIR)/views_$${corner}_$$mode.log)"; exit 1; }; \
	done; done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/conga_ddm.gds
	ls $(VIEW_DIR)
