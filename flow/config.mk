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
# copies it away from the files that it sources. The flow unsets SDC_FILE
# before its later hooks, which read it again under FLOW_SDC_FILE.
export SDC_FILE            = $(FLOW_BUILD)/flow.sdc
export FLOW_SDC_FILE       = $(FLOW_BUILD)/flow.sdc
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
export POST_TAPCELL_TCL      = $(FLOW_DIR)/clock_controllers.tcl
export FLOORPLAN_UTILIZATION = 55
export FLOORPLAN_ASPECT      = 1.25
export FLOORPLAN_MAX_AREA    = 6803000
export KEEPOUT_PART          = 6
export SRAM_HALO             = 10
export EDGE_CHANNEL_MIN      = 20

# Slice SRAMs in three columns of three, log SRAMs in the south band. The
# channels inside the slice array and around the log SRAMs hold wires and
# repair buffers only, and their widths follow from the wires that cross them
# (run record R04). The orderer strip and the channel band take the rest.
export SLICE_COLUMNS     = 3
export WEST_CHANNEL      = 60
export COLUMN_CHANNEL    = 200
export ROW_CHANNEL       = 60
export LOG_ROW_CHANNEL   = 80
export LOG_EDGE_CHANNEL  = 40
export LOG_CHANNEL       = 40
export SOUTH_LOGIC_WIDTH = 400
export ORDERER_STRIP     = 350
export NORTH_BAND        = 300

# Utilization may grow to this after placement and routing. The specification
# derives it from the densest layout that has routed clean.
export ROUTED_UTILIZATION_LIMIT = 73

# Routed signal wire and the densest 50 um bin after routing, which our own
# checks hold to release 1.1's figures
export ROUTED_WIRE_LIMIT = 7.95
export ROUTED_BIN_LIMIT  = 90

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers: signals on met1 to met4, met5 carries power only
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PLACE_DENSITY         = 0.62
# Densest 50 um bin after detailed placement, and after the clock trees. The
# later repair added up to 4.4 points to a bin this dense (run R39b), and the
# routed layout may have no bin over 90%.
export PLACE_BIN_LIMIT       = 0.85
export CTS_BIN_LIMIT         = 0.87
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/tie_padding.tcl
export TIE_PADDING_TCL       = $(FLOW_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_hook.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/constraints_again.tcl
export SCAN_CHAINS           = 16
export SCAN_EVT_CHAINS       = 14

# Spare cells, 1% of the standard-cell area in groups by region, and groups
# of scan flops within reach of every orderer and south-band register
export SPARE_CELLS_TCL       = $(FLOW_DIR)/spare_cells.tcl
export SPARE_AREA_PERCENT    = 1
export SPARE_REGION_FLOPS    = 4
export SPARE_SCAN_REGIONS    = orderer south
export SPARE_SCAN_FLOPS      = 2
export SPARE_REACH           = 100
export SPARE_ENTRY_CLEARANCE = 40
export SPARE_GROUP_LOGIC     = south 5000

# Reports
export SKIP_REPORT_METRICS = 1
