# ==============================================================================
# config.mk
# ORFS settings of cpr_slice in ASAP7
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = cpr_slice
export DESIGN_NICKNAME    = cpr_slice
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

export NUM_CORES = 8

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# The macros have a typical view only, so both corners read the same one.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock full-adder map and ABC's quick pass inside synth give slower
# multipliers at this clock, so both are left out.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 970

# Delay-driven mapping (flow/synth.tcl). The target is the period of 970 ps
# less the clock uncertainty (30), clock-to-output and setup at SS (about 80),
# the 5% late derate and an allowance for wires and buffers after placement.
export SYNTH_SCRIPT        = $(FLOW_DIR)/synth.tcl
export ABC_SCRIPT_FILE     ?= $(FLOW_DIR)/abc_map.script
export ABC_DELAY_TARGET_PS ?= 650

# The phase table's case statement is read as two 1024 x 8 ROMs, which are
# mapped to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT_TARGET      = 1.6

# The outline fixed at RTL freeze (specification, section 13.2), from run
# place4's synthesis; flow/outline.tcl then keeps it. Run full6, without it,
# sized the outline from its own synthesis (249.264 x 155.790 um).
export DIE_AREA  = 0 0 249.858 156.060
export CORE_AREA = 2.16 2.16 247.698 153.900

export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# Scan chains are stitched by location once the cells have their places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The stock step repairs before the constraints know the tree. The project's
# hook hangs the macro clock pins on the tree, sources the constraints again
# with the tree built, and repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CPR_FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Clusters of 30 sinks within 60 um gave the fewest scan hold misses with the
# bin buffers of flow/cts_pre.tcl (runs/cts_trials.rst).
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 60

# Sign-off reads hold at the fast corner one corner at a time, a few ps worse
# than the flow with both loaded. A margin of 10 ps left 19 endpoints at up to
# -5.1 ps at FF on routed wires (run full3); a margin of 18 ps took 11,236
# hold buffers in place of 2,859 (run full5, first tree). The margin stays
# at 10 ps, and hold is repaired once more on global-route parasitics
# (flow/grt_post.tcl).
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed routing of run full2 went from 14,275 violations after its first
# pass to 181 after the fifth and was still near 100 after the 51st, at
# about 6 minutes a pass. The passes are bounded, so that a run ends with a
# database, and what is left is listed as DRC misses.
export DETAILED_ROUTE_END_ITERATION = 15

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis; they get the extraction rules' values there.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
