# ============================================================================
# config.mk
# Port lane synthesis and implementation settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = pdu_lane
export DESIGN_NICKNAME = pdu_lane
export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/pdu_lane.v \
                         $(wildcard $(PROJECT_ROOT)/rtl/lane_*.v) \
                         $(PROJECT_ROOT)/rtl/clock_gate.v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/pdu_lane.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the sign-off corner
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ABC's area script maps for delay on this kit, and its buffers are removed
# at the floorplan (signoff's closing notes, ihp-sg13g2 at size)
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS   = 1
export SYNTH_HIERARCHICAL   = 0
export NUM_CORES            = 4

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

export FLOW_DIR  = $(PROJECT_ROOT)/flow
export LEVEL_DIR ?= $(PROJECT_ROOT)/build/pdu_lane
export SIGNOFF_MODE ?= func

# Floorplan: 1,040 sites by 111 rows (499.20 x 419.58 um)
export LANE_SITES = 1040
export LANE_ROWS  = 111

# Scan: four chains on clk, declared as ports
export SCAN_CHAINS = clk {0 1 2 3}

# Grid: upright Metal5 straps under the top's TopMetal1 straps, which run
# every 60 um with VDD and VSS in turn. The lane's west edge lies 50.40 um
# from the die's, so the first VDD strap is 9.60 um into the lane.
export LANE_STRAP_WIDTH  = 4.0
export LANE_STRAP_PITCH  = 60.0
export LANE_STRAP_OFFSET = 9.6

# Global placement
export PLACE_DENSITY = 0.60

# Clock tree: leaf clusters within the kit's fanout limit of 8
export CTS_ROOT_BUFFER      = sg13g2_buf_8
export CTS_BUFFERS          = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# Timing repair after the tree and at global route
export SETUP_SLACK_MARGIN    = 0.05
export HOLD_SLACK_MARGIN     = 0.05
export REPAIR_MAX_TRANSITION = 0.40

# Fill: plain fillers, since decap cells break M1.b on this kit
export FLOW_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Diode rounds after detailed route (flow/detail_route.tcl)
export DETAIL_ROUTE_ANTENNA_ROUNDS = 3
