# ============================================================================
# config.mk
# Top-level synthesis and implementation settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_VIEWS   ?= $(PROJECT_ROOT)/build/pdu_lane/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = guthrie_pdu
export DESIGN_NICKNAME = guthrie_pdu
TOP_VERILOG          ?= $(wildcard $(PROJECT_ROOT)/rtl/*.v)
export VERILOG_FILES   = $(TOP_VERILOG)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/guthrie_pdu.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the sign-off corner, with the lane left as a black box macro
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export SYNTH_BLACKBOXES = pdu_lane

# ABC's area script maps for delay on this kit, and its buffers are removed
# at the floorplan (signoff's closing notes, ihp-sg13g2 at size)
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0
export NUM_CORES              = 4

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

export FLOW_DIR     = $(PROJECT_ROOT)/flow
export LEVEL_DIR   ?= $(PROJECT_ROOT)/build/guthrie_pdu
export SIGNOFF_MODE ?= func

# Macros: the SRAMs from the kit and the placed lane's abstract
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(LANE_VIEWS)/pdu_lane.lef
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                         $(LANE_VIEWS)/../final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(LANE_VIEWS)/pdu_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(LANE_VIEWS)/pdu_lane_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                              $(LANE_VIEWS)/pdu_lane_typ.lib

# Floorplan: the core fixed at RTL freeze, 2,810.40 x 1,874.88 um (3:2) in
# whole sites and rows, holds every level's cells after the tree and repair
# and all macros at 56%. A 30.24 um margin holds the supply taps.
export CORE_SITES  = 5855
export CORE_ROWS   = 496
export CORE_MARGIN_SITES = 63
export CORE_MARGIN_ROWS  = 8

# Scan: fourteen chains on clk and one on pclk, declared as ports
export SCAN_CHAINS = clk {16 17 18 19 20 21 22 23 24 25 26 27 28 29} pclk {30}

# Global placement. Timing-driven placement pulls the sequencer's logic
# towards the session SRAMs' read registers: it took the top from -3.26 to
# -1.62 ns after detailed placement on the same netlist.
export PLACE_DENSITY       = 0.60
export PLACE_TIMING_DRIVEN = 1

# Clock tree below the region taps: leaf clusters within the kit's fanout
# limit of 8, and a buffer every 250 um on the longer branches
export CTS_ROOT_BUFFER      = sg13g2_buf_16
export CTS_BUFFERS          = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 250

# Trunk and region taps (flow/clock_trunk.tcl). A trunk stage of 500 um
# takes about 0.21 ns at slow with a slew near 50 ps. Stages of 250 um took
# 0.13 ns each, twice as many, and put the east region's median arrival
# 0.38 ns later at the tree (3.04 against 2.66 ns). A region that is early
# gets a buffer in front of its tap for each 0.1 ns, what one sg13g2_buf_16
# beside another takes at slow.
export CTS_TRUNK_STEP = 500
export CTS_TRUNK_PAD  = 0.1

# Macro clock pins are hung on the built tree by target arrival: the lanes
# by their own tree latency ahead of the registers round them (1.17 ns at
# the slow corner in the routed lane's sign-off), the SRAMs 0.3 ns ahead,
# since their read path binds and their inputs have slack to spare.
export CTS_MACRO_RADIUS = 200
export CTS_MACRO_LEAD   = pdu_lane 1.17 RM_IHPSG13_* 0.30

# The control SRAM's read registers and the early-slot select are hung
# 0.30 ns ahead of the registers round them, the read registers in groups
# of up to 8 per buffer. Their paths into the decision stage bound setup
# (-0.24 and -0.14 ns at release 1.3's tree), while their inputs had at
# least 2.0 ns to spare and their functional outputs 0.56 ns of hold at
# the fast corner. A group hung on a tree buffer 1,081 to 1,187 um away
# took a slow clock edge, which cost 0.14 to 0.17 ns of clock-to-output,
# so a group takes a tree output within CTS_REGISTER_REACH um.
export CTS_REGISTER_LEAD  = u_sequencer.u_control_sram.read_data* 0.30 \
                            u_sequencer.r_use_early* 0.30
export CTS_REGISTER_REACH = 450

# The clock gates are hung the same way, each with its own tree's latency
# as its lead
export CTS_GATE_SCRIPT  = $(FLOW_DIR)/gate_clocks.tcl

# Timing repair after the tree and at global route. Slews are held to
# Liberty's limit: the lane's 0.40 ns target put 9,865 buffers into the
# first top tree and crowded global route.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_REPAIR_TEST_MODE = 0
# Repair's single-load buffer chains are removed after the tree's setup
# repair, which then runs once more (flow/cts.tcl)
export CTS_REMOVE_CHAINS = 1

# Diodes beside every macro input that no tie drives and every gate that a
# lane drives (flow/macro_diodes.tcl), at global route and in each routed
# repair round
export MACRO_DIODES = 1

# Rounds of the routed repair (flow/eco.tcl). Release 1.3 took three to
# reach 0.03 ns of setup, and revision B aims at 0.13 ns.
export ECO_ROUNDS = 5

# Estimates at the extraction's capacitance per corner (flow/wire_rc.tcl)
export WIRE_CAP_SCALE = slow 1.12 fast 0.88

# Fill: plain fillers, since decap cells break M1.b on this kit
export FLOW_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
