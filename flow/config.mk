# Layout flow settings of balaton_evr, by stage

export DESIGN_NAME     = balaton_evr
export DESIGN_NICKNAME = balaton_evr
export PLATFORM        = sky130hd

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow

SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM       := sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM's view is typical only. Our run-time copy drops its 0.04 ns slew
# limit on address and mask pins, which no cell meets and which stops repair
# at the slow corner. The SDC keeps its own limit there.
SRAM_LIB := $(FLOW_BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib

# Synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/balaton_evr.v
# The SDC is read through a one-line file in the build folder, since the flow
# copies it away from the files that it sources
export SDC_FILE            = $(FLOW_BUILD)/flow.sdc
export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS     = $(SRAM_LIB)

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# Floorplan
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export PRE_TAPCELL_TCL       = $(FLOW_DIR)/floorplan_rows.tcl
export FLOORPLAN_UTILIZATION = 55
export FLOORPLAN_ASPECT      = 1.25
export FLOORPLAN_MAX_AREA    = 7000000
export KEEPOUT_PART          = 6
export SRAM_HALO             = 10
export SRAM_CHANNEL          = 50
export WEST_CHANNEL          = 20
export EAST_CHANNEL          = 25
export NORTH_BAND            = 200
export LOG_KEEPOUT_GAP       = 20
export EDGE_CHANNEL_MIN      = 20

# Taps, repair and the scan_en tree may add this many points of utilization
export PLACED_UTILIZATION_MARGIN = 10

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers: signals on met1 to met4, met5 carries power only
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/pdn_check.tcl
export SCAN_CHAINS           = 16
export SCAN_EVT_CHAINS       = 14

# Reports
export SKIP_REPORT_METRICS = 1
