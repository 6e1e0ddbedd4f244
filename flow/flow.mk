# ============================================================================
# flow.mk    Physical flow targets through placement
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- run settings
# FLOW_VARIANT keeps side-by-side runs apart under FLOW_WORK. RTL_LIST is
# design.json (its "files") or a plain list of source files, one a line.
FLOW_WORK    ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 4
RTL_LIST     ?= $(PROJECT_ROOT)/design.json

FLOW_RESULTS  = $(FLOW_WORK)/results/sky130hd/conga_ddm/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/sky130hd/conga_ddm/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/sky130hd/conga_ddm/$(FLOW_VARIANT)
SRAM_VIEW_DIR = $(FLOW_WORK)/views

SRAM_MACROS = sky130_sram_1kbyte_1rw1r_8x1024_8 \
              sky130_sram_1kbyte_1rw1r_32x256_8 \
              sky130_sram_2kbyte_1rw1r_32x512_8

rtl_files = $(if $(filter %.json,$(RTL_LIST)),\
    $(shell jq -r '.files[]' $(RTL_LIST)),\
    $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    PROJECT_ROOT=$(PROJECT_ROOT) \
    SRAM_VIEW_DIR=$(SRAM_VIEW_DIR) \
    RTL_FILES="$(addprefix $(PROJECT_ROOT)/,$(rtl_files))"

.PHONY: sram-views synth floorplan gpl place place-repair cts final grt-own grt-probe routed-figures cts-clock-own route-own clock-eco-own eco-own final-own gds-own layer-rc flow-redo flow-clean check-floorplan check-floorplan-fault check-constraints check-constraints-fault report-placed density-map placement-image ci-flow power-sources

# ---------------------------------------------------------------- SRAM views
$(SRAM_VIEW_DIR)/.done: $(FLOW_DIR)/sram_views.tcl
	tclsh $(FLOW_DIR)/sram_views.tcl $(SRAM_VIEW_DIR) $(SRAM_MACROS)
	touch $@

sram-views: $(SRAM_VIEW_DIR)/.done

# ---------------------------------------------------------------- stages
synth: sram-views
	$(ORFS) synth

floorplan: sram-views
	$(ORFS) floorplan

gpl: sram-views
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: sram-views
	$(ORFS) place

# Setup repair on the placed design, before the clock tree (ORFS 3_6)
place-repair: sram-views
	$(ORFS) $(FLOW_RESULTS)/3_6_place_repair_timing.odb

# Later stages: the clock tree (4_cts), then global route by the project's
# own step, detailed route, fill and GDS (6_final)
cts: sram-views
	$(ORFS) cts
	$(MAKE) --no-print-directory cts-clock-own

final: cts
	$(MAKE) --no-print-directory final-own

GRT_ANTENNA_REPAIR ?= 0

# Clock nets on met2 to met4 took run c1's tree from 1,636 to 770 overflow
# at 0.2 with 50 rounds (met4 alone 466 to 100), against 1,523 with clocks
# kept on met3 and met4 (runs g1, g2). Ten congestion rounds: on r6's last
# pass, rounds 10 to 50 took the overflow only from 2,287 to 2,266 but sent
# nets round the congestion (wire 7.09 -> 7.42 m, longest guide 3.7 -> 8.8
# mm) and took the estimated setup from -0.123 to -1.192 ns and hold from
# +0.171 to -0.619 ns at ss (runs/route_detours.rst)
GRT_CONGESTION_ITERATIONS ?= 10
GRT_MIN_CLK_LAYER         ?= met2
# Share of nets, by slack, that the router keeps out of its rip-up rounds
# (flow/global_route.tcl; runs/layer_rc.rst section 5)
GRT_CRITICAL_NETS         ?= 10

# Global route of the tree database by flow/global_route.tcl. With
# GRT_REPAIR, a first pass repairs slew, capacitance, setup and hold on its
# wires. With GRT_CLOCK as well, the clock ECO (flow/clock_eco.tcl) trims
# the SRAM clock offsets and clones slow leaf drivers of the repaired tree on
# the wires of a global route of its own; off by default, since on run r8
# the last pass routed u_coh0's clock 1.1 ns later than the trim's route
# (runs/clock_trunk.rst section 6). With GRT_DIODES, a pass places diodes at
# the pins that break an antenna rule on its wires. The last pass routes the
# edited database.
GRT_REPAIR  ?= 1
GRT_CLOCK   ?= 0
GRT_DIODES  ?= 1
GRT_JUMPERS ?= 1
# The diode pass puts a diode at every pin at this share of an antenna
# limit or more on its wires (1: only at the violating pins), since the last
# pass's wires differ: on s66, 331 of the last pass's 378 violating pins had
# not broken a rule on the diode pass, and 1,814 pins were at 0.6 or more of
# a limit on the last pass (runs/grt_antenna.rst section 6).
GRT_DIODE_MIN_RATIO ?= 0.6

# Slew and capacitance repair on the repair pass's wires aim this many
# percent under the limits. With the edited cells legalized alone, 10%
# edited 1,343 cells against 682 and took the routed slew pins at ss from
# 2,788 to 1,131 and the overflow of the last pass from 373 to 328 (runs
# u4, u5, runs/gain_trees.rst section 9).
GRT_SLEW_MARGIN ?= 10
GRT_CAP_MARGIN  ?= 10

# Setup margin in ns of the repair pass's timing repair (the other stages
# keep SETUP_SLACK_MARGIN). On u1 the repair pass closed setup at +0.006 ns
# on its estimate (the platform's layer values) and sign-off read -0.790 ns
# on the routed wires: the worst path has 28 stages, and on the routed
# database even the fitted placement estimate put it at +0.029 ns, each
# stage a little fast. From u3's tree database, 0.5 took the routed setup
# at ss from -1.232 ns (342 endpoints) to -0.918 ns (124) (run u4,
# runs/gain_trees.rst sections 7 and 9).
GRT_SETUP_MARGIN ?= 0.5

# Side in um of the squares round each cell that the repair pass added or
# resized, whose cells its legalization may move too (flow/route_edit.tcl);
# 0 moves the edited cells alone
GRT_LEGALIZE_REACH_UM ?= 20

GRT_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/global_route.tcl \
    MIN_CLK_ROUTING_LAYER=$(GRT_MIN_CLK_LAYER) GRT_ANTENNA_REPAIR=$(GRT_ANTENNA_REPAIR) GRT_JUMPERS=$(GRT_JUMPERS) \
    GRT_CONGESTION_ITERATIONS=$(GRT_CONGESTION_ITERATIONS) GRT_CRITICAL_NETS=$(GRT_CRITICAL_NETS)

GRT_REPAIRED = $(if $(filter 1,$(GRT_REPAIR)),4_cts_repaired.odb,4_cts.odb)
GRT_ROUTED   = $(if $(filter 1,$(GRT_DIODES)),4_cts_diodes.odb,$(GRT_REPAIRED))

grt-own:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/4_cts_repaired.odb $(FLOW_RESULTS)/4_cts_diodes.odb \
	    $(FLOW_REPORTS)/grt_repair.rpt $(FLOW_REPORTS)/clock_eco_grt.rpt
ifeq ($(GRT_REPAIR),1)
	$(GRT_RUN) RUN_LOG_NAME_STEM=5_1_grt_repair GRT_PASS=repair GRT_INPUT=4_cts.odb \
	    SLEW_MARGIN=$(GRT_SLEW_MARGIN) CAP_MARGIN=$(GRT_CAP_MARGIN) SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN) \
	    GRT_LEGALIZE_REACH_UM=$(GRT_LEGALIZE_REACH_UM)
	test -f $(FLOW_RESULTS)/4_cts_repaired.odb
endif
ifeq ($(GRT_REPAIR)$(GRT_CLOCK),11)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_eco.tcl RUN_LOG_NAME_STEM=5_1_grt_clock \
	    CLOCK_ECO_STAGE=grt GRT_CONGESTION_ITERATIONS=$(GRT_CONGESTION_ITERATIONS) $(GRT_STAGE_ENV)
	test -f $(FLOW_REPORTS)/clock_eco_grt.rpt
endif
ifeq ($(GRT_DIODES),1)
	$(GRT_RUN) RUN_LOG_NAME_STEM=5_1_grt_diodes GRT_PASS=diodes GRT_INPUT=$(GRT_REPAIRED) GRT_DIODE_MIN_RATIO=$(GRT_DIODE_MIN_RATIO)
	test -f $(FLOW_RESULTS)/4_cts_diodes.odb
endif
	$(GRT_RUN) RUN_LOG_NAME_STEM=5_1_grt GRT_PASS=route GRT_INPUT=$(GRT_ROUTED)
	test -f $(FLOW_RESULTS)/5_1_grt.odb

# Global route of a database of this run with other router settings, written
# only to PROBE_OUT (scripts/global_route_probe.tcl); the run's own results
# stay as they are. Example, the last pass's input with 10 rounds:
#   make -f flow/flow.mk grt-probe FLOW_VARIANT=r6 NUM_CORES=1 \
#       PROBE_INPUT=4_cts_diodes.odb PROBE_ITERATIONS=10 PROBE_OUT=/tmp/p10
PROBE_INPUT      ?= 4_cts_diodes.odb
PROBE_ITERATIONS ?= $(GRT_CONGESTION_ITERATIONS)
PROBE_CRITICAL   ?= 0
PROBE_PIN_ACCESS ?= $(if $(filter 5_1_grt.odb,$(PROBE_INPUT)),0,1)
PROBE_PDN        ?= 0
PROBE_OUT        ?= $(FLOW_REPORTS)/probe

grt-probe:
	mkdir -p $(FLOW_LOGS) $(PROBE_OUT)
	rm -f $(PROBE_OUT)/route.guide $(PROBE_OUT)/figures.rpt
	PROBE_INPUT=$(PROBE_INPUT) PROBE_OUT=$(PROBE_OUT) PROBE_ITERATIONS=$(PROBE_ITERATIONS) \
	    PROBE_CRITICAL=$(PROBE_CRITICAL) PROBE_PIN_ACCESS=$(PROBE_PIN_ACCESS) PROBE_PDN=$(PROBE_PDN) \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/global_route_probe.tcl \
	    RUN_LOG_NAME_STEM=5_1_grt_probe_$(notdir $(PROBE_OUT)) MIN_CLK_ROUTING_LAYER=$(GRT_MIN_CLK_LAYER)
	test -f $(PROBE_OUT)/figures.rpt

# Clock ECO on the tree (flow/clock_eco.tcl, placement estimate). The
# detailed router routes a changed database again from its guides, so every
# edit goes in ahead of it, and the global route repairs the rest.
GRT_STAGE_ENV = MIN_CLK_ROUTING_LAYER=$(GRT_MIN_CLK_LAYER) SKEW_TRIM_TCL=$(FLOW_DIR)/skew_trim.tcl

cts-clock-own:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/clock_eco.rpt
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_eco.tcl RUN_LOG_NAME_STEM=4_2_clock_eco \
	    CLOCK_ECO_STAGE=cts $(GRT_STAGE_ENV)
	test -f $(FLOW_REPORTS)/clock_eco.rpt

route-own: grt-own
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Post-route repair of slew, capacitance, setup and hold on 5_route.odb by
# flow/eco.tcl, on the kit's extraction of the routed wires; it keeps the
# routed original as 5_route_pre_eco.odb and writes eco.rpt. The changed
# nets get a new global route, and the detailed router then routes the
# whole design again from the guides (about as long as the first detailed
# route). ECO_DRT_END_ITER caps its iterations (empty: no cap).
# ECO_ANTENNA_ROUNDS rounds of diodes and detailed route follow; each round
# is a full detailed route again, so none by default.
ECO_DRT_END_ITER   ?=
ECO_ANTENNA_ROUNDS ?= 0
# Diodes at the routed original's antenna-violating pins before the ECO's
# detailed route, and the reach of its legalization (flow/eco.tcl)
ECO_DIODES            ?= 1
ECO_LEGALIZE_REACH_UM ?= 20
# incremental: new guides for the changed nets only; full: a global route of
# every net (flow/eco.tcl). ECO_PROBE_GRT=1 stops after it.
ECO_GLOBAL_ROUTE      ?= incremental
ECO_PROBE_GRT         ?= 0
# full: every signal wire is routed again from the guides; incremental: the
# unchanged nets keep their wires and only the changed nets are routed
ECO_DETAILED_ROUTE    ?= full

eco-own:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/eco.rpt $(FLOW_REPORTS)/eco_probe.rpt
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco$(if $(filter 1,$(ECO_PROBE_GRT)),_probe_$(ECO_GLOBAL_ROUTE)) \
	    ECO_DRT_END_ITER=$(ECO_DRT_END_ITER) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	    ECO_DIODES=$(ECO_DIODES) ECO_LEGALIZE_REACH_UM=$(ECO_LEGALIZE_REACH_UM) \
	    ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) ECO_PROBE_GRT=$(ECO_PROBE_GRT) ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) \
	    GRT_CONGESTION_ITERATIONS=$(GRT_CONGESTION_ITERATIONS) GRT_CRITICAL_NETS=$(GRT_CRITICAL_NETS)
	test -f $(FLOW_REPORTS)/$(if $(filter 1,$(ECO_PROBE_GRT)),eco_probe.rpt,eco.rpt)

# Figures of 5_route.odb alone (flow/eco.tcl with ECO_REPORT_ONLY=1): setup,
# hold, slew and capacitance at both corners on extracted wires, and the
# antenna count, in routed_figures.rpt; the database is not changed.
routed-figures:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/routed_figures.rpt
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_routed_figures ECO_REPORT_ONLY=1
	test -f $(FLOW_REPORTS)/routed_figures.rpt

# Clock ECO on the detailed route, on the kit's maximum extraction with the
# ohms per cut, as make check-clocks times ss
clock-eco-own:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/clock_eco.rpt
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	    CLOCK_ECO_STAGE=route $(GRT_STAGE_ENV)
	test -f $(FLOW_REPORTS)/clock_eco.rpt

# FLOW_ECO=1 runs the post-route ECO (eco-own) between the detailed route
# and the finish stage. Off by default: on run s65 the ECO's detailed route
# fell only to 13,927 violations after nine iterations (91 minutes), where
# the first route had 739 after nine and none after 22, and it was stopped
# (runs/segbuf_pocket.rst section 5). With ECO_GLOBAL_ROUTE=full (run s65e)
# it converged in 28 iterations, but on the new wires setup came out 0.27 ns
# worse than the first route's and 2,787 slew pins were left (section 8).
# With only the repair's cells moving (run s66j) it was down to 978
# violations after 13 iterations, each of the later ones held up for 12 to
# 28 minutes at a load of one thread, and was stopped (section 9).
FLOW_ECO ?= 0

final-own: route-own
ifeq ($(FLOW_ECO),1)
	$(MAKE) --no-print-directory eco-own
endif
	$(ORFS) SKIP_REPORT_METRICS=1 do-finish
	$(MAKE) --no-print-directory gds-own

# The GDS step reads the platform's KLayout table with the fill layers
# mapped to the kit's (flow/fill_layers.py). The platform sets the table
# after config.mk, so it is passed on the command line.
FILL_LYT = $(FLOW_WORK)/objects/sky130hd/conga_ddm/$(FLOW_VARIANT)/sky130hd_fill.lyt

gds-own:
	mkdir -p $(dir $(FILL_LYT)) $(FLOW_LOGS)
	$(PYTHON_EXE) $(FLOW_DIR)/fill_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(FILL_LYT)
	$(ORFS) KLAYOUT_TECH_FILE=$(FILL_LYT) do-gds

# Feed points for sign-off's drop analysis, the ends of every met5 strap
# (scripts/power_sources.tcl). Regenerate after a change of the grid.
power-sources:
	SOURCES_DB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_OUT=$(PROJECT_ROOT)/signoff/power_sources.toml \
	    openroad -exit -no_init -no_splash $(PROJECT_ROOT)/scripts/power_sources.tcl

# Layer resistance and capacitance for the post-route ECO and the probes
# (LAYER_RC_TCL), fitted to the kit's maximum extraction of a routed run
# (flow/layer_rc.tcl, generated; scripts/layer_rc.tcl writes the per-net
# table, scripts/layer_rc_fit.py fits it). Regenerate after a change of the
# grid or the layer use.
LAYER_RC_INPUT ?= 6_final.odb
LAYER_RC_CSV   ?= $(FLOW_REPORTS)/layer_rc.csv

layer-rc:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(LAYER_RC_CSV)
	LAYER_RC_INPUT=$(LAYER_RC_INPUT) LAYER_RC_CSV=$(LAYER_RC_CSV) \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/layer_rc.tcl RUN_LOG_NAME_STEM=6_layer_rc
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layer_rc_fit.py --run $(FLOW_VARIANT) \
	    $(LAYER_RC_CSV) $(FLOW_DIR)/layer_rc.tcl

# Restart one stage from the database before it, for example
# make flow-redo STAGE=2_1_floorplan
flow-redo: sram-views
	$(ORFS) do-$(STAGE)

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) \
	    $(FLOW_WORK)/objects/sky130hd/conga_ddm/$(FLOW_VARIANT)

# ---------------------------------------------------------------- checks
# CHECK_STAGE gpl checks the global placement, where cells are not yet on
# rows. The fault cases must each make the check fail on the rules listed
# in their expect file.
CHECK_STAGE ?= placed
CHECK_PLACED ?= $(FLOW_RESULTS)/$(if $(filter gpl,$(CHECK_STAGE)),3_3_place_gp.odb,$(if $(filter repaired,$(CHECK_STAGE)),3_6_place_repair_timing.odb,3_place.odb))
CHECK_ENV = CHECK_PLACED=$(CHECK_PLACED) \
    CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_1_floorplan.odb \
    CHECK_STAGE=$(CHECK_STAGE)
OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
FAULT_CASES = $(PROJECT_ROOT)/tests/cases/floorplan_rotated $(PROJECT_ROOT)/tests/cases/floorplan_met5 $(PROJECT_ROOT)/tests/cases/floorplan_chain_cut \
    $(PROJECT_ROOT)/tests/cases/scan_unstitched
CHECK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(wildcard $(SRAM_VIEW_DIR)/*.lib)

check-floorplan:
	$(CHECK_ENV) CHECK_CONFIG=$(FLOW_DIR)/config.mk \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

check-floorplan-fault:
	@for case in $(FAULT_CASES); do \
	    patch=$$(ls $$case/patch.tcl 2>/dev/null); \
	    settings=$$(ls $$case/settings.mk 2>/dev/null); \
	    log=$(FLOW_LOGS)/check_$$(basename $$case).log; \
	    mkdir -p $(FLOW_LOGS); \
	    if $(CHECK_ENV) CHECK_CONFIG="$(FLOW_DIR)/config.mk $$settings" CHECK_PATCH="$$patch" \
	        $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "FAULT CASE $$(basename $$case): the check passed, so it misses the fault"; exit 1; \
	    fi; \
	    while read -r rule; do \
	        grep -q "^FAIL $$rule" $$log || { echo "FAULT CASE $$(basename $$case): no failure of '$$rule' ($$log)"; exit 1; }; \
	    done < $$case/expect; \
	    grep -q "^FLOORPLAN CHECK FAIL" $$log || { echo "FAULT CASE $$(basename $$case): no verdict ($$log)"; exit 1; }; \
	    echo "FAULT CASE $$(basename $$case): failed as expected on $$(paste -sd, $$case/expect)"; \
	done

check-constraints:
	@for mode in func shift; do \
	    CHECK_DB=$(CHECK_PLACED) CHECK_SDC=$(PROJECT_ROOT)/constraints/conga_ddm.sdc \
	    CHECK_MODE=$$mode CHECK_LIBS="$(CHECK_LIBS)" CHECK_STAGE=$(CHECK_STAGE) \
	        $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_constraints.tcl || exit 1; \
	done

check-constraints-fault:
	@case=$(PROJECT_ROOT)/tests/cases/sdc_unmatched; log=$(FLOW_LOGS)/check_sdc_unmatched.log; \
	mkdir -p $(FLOW_LOGS); \
	if CHECK_DB=$(CHECK_PLACED) CHECK_SDC="$(PROJECT_ROOT)/constraints/conga_ddm.sdc $$case/extra.sdc" \
	    CHECK_MODE=func CHECK_LIBS="$(CHECK_LIBS)" \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_constraints.tcl > $$log 2>&1; then \
	    echo "FAULT CASE sdc_unmatched: the check passed, so it misses the fault"; exit 1; \
	fi; \
	grep -q "^FAIL sdc" $$log || { echo "FAULT CASE sdc_unmatched: no failure of 'sdc' ($$log)"; exit 1; }; \
	echo "FAULT CASE sdc_unmatched: failed as expected on sdc"
	@case=$(PROJECT_ROOT)/tests/cases/scan_unstitched; log=$(FLOW_LOGS)/check_scan_unstitched_sdc.log; \
	if CHECK_DB=$(CHECK_PLACED) CHECK_SDC=$(PROJECT_ROOT)/constraints/conga_ddm.sdc CHECK_PATCH=$$case/patch.tcl \
	    CHECK_MODE=shift CHECK_LIBS="$(CHECK_LIBS)" CHECK_STAGE=$(CHECK_STAGE) \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_constraints.tcl > $$log 2>&1; then \
	    echo "FAULT CASE scan_unstitched: the check passed, so it misses the fault"; exit 1; \
	fi; \
	grep -q "^FAIL open scan inputs" $$log || { echo "FAULT CASE scan_unstitched: no failure of 'open scan inputs' ($$log)"; exit 1; }; \
	echo "FAULT CASE scan_unstitched: failed as expected on open scan inputs"

# ---------------------------------------------------------------- reports
# Placed timing at each corner alone, ideal clocks and estimated wires.
SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(wildcard $(SRAM_VIEW_DIR)/*.lib)
FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(wildcard $(SRAM_VIEW_DIR)/*.lib)
REPORT_MODE ?= func

report-placed:
	mkdir -p $(FLOW_REPORTS)
	PROJECT_ROOT=$(PROJECT_ROOT) REPORT_DB=$(CHECK_PLACED) REPORT_MODE=$(REPORT_MODE) REPORT_LIBS="$(SLOW_LIBS)" \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/report_placed_timing.tcl > $(FLOW_REPORTS)/placed_$(REPORT_MODE)_ss.txt 2>&1
	PROJECT_ROOT=$(PROJECT_ROOT) REPORT_DB=$(CHECK_PLACED) REPORT_MODE=$(REPORT_MODE) REPORT_LIBS="$(FAST_LIBS)" \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/report_placed_timing.tcl > $(FLOW_REPORTS)/placed_$(REPORT_MODE)_ff.txt 2>&1
	grep -h "^summary\|^worst\|^tns\|^sram" $(FLOW_REPORTS)/placed_$(REPORT_MODE)_ss.txt $(FLOW_REPORTS)/placed_$(REPORT_MODE)_ff.txt

# Standard-cell density in squares of DENSITY_SQUARE_UM of one stage's
# database (scripts/density_map.tcl), written to the run's reports
DENSITY_STAGE     ?= 3_place
DENSITY_SQUARE_UM ?= 50
density-map:
	mkdir -p $(FLOW_REPORTS)
	DENSITY_DB=$(FLOW_RESULTS)/$(DENSITY_STAGE).odb DENSITY_OUT=$(FLOW_REPORTS)/density_$(DENSITY_STAGE).txt \
	    DENSITY_SQUARE_UM=$(DENSITY_SQUARE_UM) $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/density_map.tcl
	test -s $(FLOW_REPORTS)/density_$(DENSITY_STAGE).txt

placement-image:
	mkdir -p $(FLOW_REPORTS)
	IMAGE_DB=$(CHECK_PLACED) IMAGE_BOXES=$(FLOW_REPORTS)/placement_boxes.txt \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/placement_boxes.tcl > /dev/null
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_image.py $(FLOW_REPORTS)/placement_boxes.txt $(FLOW_REPORTS)/placement.png

ci-flow:
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) RTL_LIST=$(RTL_LIST) $(FLOW_DIR)/ci_flow.sh

# ---------------------------------------------------------------- trial route
# Clock tree and global route of the placed design, for the macro-pin and
# congestion check of the trial. The project's own clock-tree hook comes
# with the first full pass.
grt: sram-views
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

# Stock clock tree of the trial, without the post-tree repair, whose port
# budgets need the SDC sourced again after the tree
cts-trial: sram-views
	$(ORFS) SKIP_CTS_REPAIR_TIMING=1 $(FLOW_RESULTS)/4_cts.odb

# ---------------------------------------------------------------- macro pins at global route
# Global route of the tree database with overflow allowed, then the check
# that every macro pin is reached by a guide and no overflow is left. The
# fault case drops the guides of the net on u_coh0's addr0[0].
TRIAL_DIR    ?= $(PROJECT_ROOT)/build/grt_trial/$(FLOW_VARIANT)
TRIAL_ADJUST ?= 0.2 0.2 0.2 0.2
TRIAL_ENV     = CHECK_DB=$(TRIAL_DIR)/5_1_grt.odb CHECK_LOG=$(TRIAL_DIR)/log.txt

trial-grt:
	mkdir -p $(TRIAL_DIR)
	TRIAL_DB=$(FLOW_RESULTS)/4_cts.odb TRIAL_OUT=$(TRIAL_DIR) TRIAL_ADJUST="$(TRIAL_ADJUST)" \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/trial_global_route.tcl > $(TRIAL_DIR)/log.txt 2>&1

check-macro-routes:
	$(TRIAL_ENV) CHECK_GUIDE=$(TRIAL_DIR)/route.guide \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_macro_routes.tcl

check-macro-routes-fault:
	@net=$$(CHECK_DB=$(TRIAL_DIR)/5_1_grt.odb CHECK_PIN=u_coh0/u_macro/addr0[0] \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/tests/cases/macro_route_missing/pin_net.tcl | sed -n 's/^net //p'); \
	test -n "$$net" || { echo "FAULT CASE macro_route_missing: no net found"; exit 1; }; \
	awk -v drop="$$net" '$$0 == drop {skip = 1} !skip {print} skip && $$0 == ")" {skip = 0}' \
	    $(TRIAL_DIR)/route.guide > $(TRIAL_DIR)/route_fault.guide; \
	log=$(TRIAL_DIR)/fault.log; \
	if $(TRIAL_ENV) CHECK_GUIDE=$(TRIAL_DIR)/route_fault.guide \
	    $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_macro_routes.tcl > $$log 2>&1; then \
	    echo "FAULT CASE macro_route_missing: the check passed ($$log)"; exit 1; fi; \
	grep -q "^FAIL macro_pin *u_coh0/u_macro/addr0\[0\]" $$log || \
	    { echo "FAULT CASE macro_route_missing: no failure on u_coh0/u_macro/addr0[0] ($$log)"; exit 1; }; \
	echo "FAULT CASE macro_route_missing: failed as expected on u_coh0/u_macro/addr0[0]"
