# ============================================================================
# config.mk    OpenROAD-flow-scripts settings for conga_ddm
# ============================================================================
#
# Read by the ORFS Makefile through DESIGN_CONFIG. flow/flow.mk passes
# PROJECT_ROOT, RTL_FILES and SRAM_VIEW_DIR on the command line.

export DESIGN_NAME     = conga_ddm
export DESIGN_NICKNAME = conga_ddm
export PLATFORM        = sky130hd

PDK_SC_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PDK_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ---------------------------------------------------------------- sources
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/conga_ddm.sdc
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------- macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_8x1024_8 \
              sky130_sram_1kbyte_1rw1r_32x256_8 \
              sky130_sram_2kbyte_1rw1r_32x512_8

SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PDK_SRAM_DIR)/gds/$(macro).gds)

# ---------------------------------------------------------------- corners
# Synthesis maps against the slow corner, which sets the clock. The platform
# assigns LIB_FILES to the typical corner after this file is read, so the
# slow list is made to override it.
override export LIB_FILES = $(PDK_SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PDK_SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES  = $(PDK_SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ---------------------------------------------------------------- synthesis
# ABC_AREA selects the ORFS script that maps for delay. With no adder map and
# no ABC pass inside synth, that script alone maps the adders for the clock.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12219

# Units stay separate modules, so equal pipeline registers in different
# units are never merged and cells can be counted by unit. Small modules are
# flattened into their parent with "." in their names (u_rst_core.stage).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# ---------------------------------------------------------------- floorplan
export PLACE_SITE        = unithd
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/pre_floorplan.tcl
export FOOTPRINT_TCL     = $(PROJECT_ROOT)/flow/floorplan.tcl

# Die and core are computed in flow/outline.tcl from the cell area after
# scan replacement. These values only select the ORFS die-and-core method.
export DIE_AREA  = 0 0 100 100
export CORE_AREA = 10 10 90 90

export TARGET_UTILIZATION = 46

# Outline frozen with the RTL, the specification's limit of 4,021,500 um2.
# The channel enable change after the freeze added cells, and the die
# computed from them grew to 2,460.08 x 1,640.16 um on run q108c.
export FROZEN_DIE_UM ?= 2455.94 1637.44
export IO_MARGIN_UM       = 10
export CORE_MARGIN_UM     = 10
export MACRO_HALO_UM      = 10
export WEST_GAP_UM        = 20
export COLUMN_GAP_UM      = 60
export MIN_CHANNEL_UM     = 60

# Bit buffer in the middle of the west zone (centre), in its north-west
# corner (northwest) or on its west edge (west, a trial site), with routing
# gaps to the core edges there. With the west site the west pins go below
# the buffer or above it (BITBUF_WEST_PINS), and the buffer is unrotated or
# mirrored (BITBUF_WEST_ORIENT R0 or MX).
export BITBUF_SITE      ?= centre
export BITBUF_EDGE_UM    = 30
export BITBUF_WEST_PINS ?= below
export BITBUF_WEST_ORIENT ?= R0

# Tracking and correlator logic fenced into the west zone (flow/regions.tcl)
export WEST_FENCE ?= 0

# Largest cell density in channels N and S, in percent (100: no cap). The
# placer otherwise fills channel N with west-zone logic, and its demand
# reached 1.5 times the west zone's; 40% cut the placed overflow at the
# stock layer adjustment from 3,582 to 649 (runs/floorplan_trials.rst).
export CHANNEL_MAX_DENSITY ?= 40

# Largest cell density within BITBUF_CORNER_UM of the bit buffer's port-0
# pin corner, in percent (100: no cap)
export BITBUF_CORNER_MAX_DENSITY ?= 40
export BITBUF_CORNER_UM          ?= 80

# Largest cell density in the pocket between the core's west and south edges
# and the segment buffer, in percent (100: no cap), where the correlator
# rows packed to 59-95% of its 50 um squares after placement on run h3
# (flow/blockages.tcl). At 65 (run s65) they held 42-66%, the global route's
# wire fell by 5% and the repair pass moved no edited cell more than 124 um;
# at 80 (run s80) 52-79%, wire -2%, 416 um (runs/segbuf_pocket.rst).
export SEGBUF_WEST_MAX_DENSITY ?= 65

# ORFS runs the macro placer even when every macro is placed and locked. It
# then only reports the locked macros, provided it sees no blockage and no
# halo of its own, so flow/blockages.tcl runs at the tap step.
export MACRO_PLACE_HALO = 0 0

export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL     = $(PROJECT_ROOT)/flow/pdn.tcl

# Pitch of each supply's met4 straps, four times the platform's 27.14 um.
# Every strap takes four met2 and two met3 tracks with the via stacks to its
# rails. At 108.56 um the global router has 11% more met2, 12% more met4 and
# 5% more met3 than at 27.14 um (runs/power_grid_tracks.rst), and the drop
# with edge-fed straps stays under 1.2% (doc/design_review.rst section 6).
export PDN_STRAP_PITCH_UM ?= 108.56

# ---------------------------------------------------------------- routing layers
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export FASTROUTE_TCL         = $(PROJECT_ROOT)/flow/fastroute.tcl

# Layer resistance and capacitance of the project's post-route ECO and
# probes (LAYER_RC_TCL), fitted to the kit's maximum extraction of a routed
# run (generated, make layer-rc; runs/layer_rc.rst). The fit matches long
# nets (estimated over extracted wire capacitance 0.98 to 1.03 from 200 um
# up) but overestimates short ones (1.67 under 50 um), and the repairs that
# it drove before the detailed route made too many edits for the full
# placement to take (runs fz, h1: overflow 10,598 and 16,747). The stock
# stages, the tree's clock ECO and the repair pass at global route keep the
# platform's values.
export LAYER_RC_TCL ?= $(PROJECT_ROOT)/flow/layer_rc.tcl

# ---------------------------------------------------------------- placement
# With the channels capped the placer raises the target to a uniform 0.67
# (GPL-0302), so this value counts only without the cap. Without it, 0.52
# spread the west zone into the channels and raised the overflow.
export PLACE_DENSITY          ?= 0.62
# Routability mode inflates the cells of hot tiles, which cut the overflow
# at 0.2 after the tree from 770 to 256 (runs g2, r1)
export GPL_ROUTABILITY_DRIVEN ?= 1
export GPL_TIMING_DRIVEN      = 0
export HOLD_SLACK_MARGIN      = 0.02
export SETUP_SLACK_MARGIN     = 0.0
export TNS_END_PERCENT        = 100

# Tie cells for macro pins on a margin face can land on the macro itself,
# and the nearest legal row is then up to 450 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}

export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/pre_global_place.tcl
# Gain trees kept before global placement only for nets with at least this
# many loads, 0 keeps all (flow/pre_global_place.tcl); the resize step's
# placement estimate on the fitted wire values (flow/pre_resize.tcl). With
# both, run u1's last global route needed 7.5% less wire than s66's and
# overflowed by 424 against 511 (runs/gain_trees.rst).
export GAIN_TREE_MIN_LEAVES ?= 1000
export RESIZE_FITTED_RC     ?= 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(PROJECT_ROOT)/flow/pre_resize.tcl
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/supply_connect.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_detail_place.tcl

# ---------------------------------------------------------------- clock tree
# The tree is built by the stock call with these arguments between the
# project's hooks: flow/pre_cts.tcl holds the SRAM clock pins out, and
# flow/post_cts.tcl hangs them on the tree by the skew schedule, reads the
# SDC again for the port budgets and repairs at both corners.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
    -buf_list "sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16" \
    -root_buf sky130_fd_sc_hd__clkbuf_16
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/pre_cts.tcl
# Own clk_core trunk with cloned clock gates (flow/clock_trunk.tcl), which
# halved the skew of the stock tree (runs/clock_trunk.rst)
export CLOCK_TRUNK           ?= 1
export CLOCK_TRUNK_TCL       ?= $(PROJECT_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(PROJECT_ROOT)/constraints/conga_ddm.sdc
export SKEW_PLAN              = $(PROJECT_ROOT)/flow/skew_schedule.csv

# ---------------------------------------------------------------- routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# Timing is repaired after the tree at both corners. The stock repair with
# global-route parasitics placed wire buffers over the DDM banks, where the
# legalizer could not place them (DPL-0036 on run base).
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION ?= 64
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The route step writes its database only at its end. Its own antenna repair
# put 1,377 diodes into a clean route of run r2s, whose next pass restarted
# from 98,597 violations, so diodes go in the ECO's antenna rounds.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export USE_FILL = 1

export SKIP_REPORT_METRICS = 0
