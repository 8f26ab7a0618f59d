FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = daphnite
export PLATFORM = ihp-sg13g2

# work area, results under build/flow
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
export WORK_HOME = $(FLOW_WORK)
export NUM_CORES = 8
export OR_SEED = 1

# sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang

# the flow's SDC is func.sdc with flow.sdc appended, merged by flow.mk
export SDC_FILE = $(FLOW_WORK)/sdc/daphnite.sdc

# libraries, both corners with the SRAM and I/O views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# read_slang takes every Liberty cell as a black box once this is set
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# input pads would otherwise serve ABC as buffers; the repairs strung chains of
# sg13g2_buf_1 on long reset and select nets, with 0.9 to 1.7 ns slews after
# routing, so the smallest buffer they may take is sg13g2_buf_2
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_buf_1

# the flow's wire and via estimates, with the sign-off extraction's via resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# floorplan, pad ring, scan mapping, macros and grid
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pads.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS = 1

# die side in um, fixed at RTL freeze: 52% starting utilization with the tie
# cells counted (1,724,735 um2 of cells and macros at the floorplan of the
# frozen RTL); empty, floorplan.tcl derives it from the netlist without ties
export DIE_SIDE_UM ?= 2580
export CORE_UTILIZATION_TARGET = 52

# placement; the pads fix every port, so the flow skips its placement without
# ports, and global_place_post.tcl stitches the chains once scan_stitch.tcl exists
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SCAN_STITCH_TCL = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
export PLACE_DENSITY = 0.55
# timing-driven, so that the crossbar nets from the scheduler to the output
# units are weighted before routing detours lengthen them
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# test nets repaired with test_mode free, then setup repair after detailed
# placement at both corners
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 0.2

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# grid and macro geometry shared by the floorplan, macro and grid scripts
export MACRO_HALO_UM = 10
export BANK_CHANNEL_UM = 120
export BANK_COLUMN_CLEARANCE_UM = 150
export CHANNEL_MAX_DENSITY = 40
export PDN_RING_WIDTH_UM = 20
export PDN_RING_SPACING_UM = 4
export PDN_RING_OFFSET_UM = 4.5
export PDN_RING_CLEARANCE_UM = 10
export PDN_SRAM_STRAP_UM = 4
export PDN_SRAM_PITCH_UM = 20

# clock tree, routing and finishing, kept apart so that their changes leave
# synthesis and placement alone
include $(FLOW_DIR)/backend.mk
