# balaton_evr: synthesis, layout flow and checks
#
# The tools are named in tools/tools.mk. Every stage writes to build/flow/
# and keeps its database there, with a DEF beside it.

include tools/tools.mk

SHELL   := /bin/bash
THREADS ?= 8
BUILD   := build/flow

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC  ?= constraints/balaton_evr.sdc
SDC_FILES := $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl)

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SC_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
STD_LIB_SLOW := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB     := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM).lef
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/sky130hd/balaton_evr/base
CELL_LEF_COPY := $(BUILD)/lib/$(notdir $(CELL_LEF))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
  FLOW_BUILD=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS) SC_LEF=$(CURDIR)/$(CELL_LEF_COPY)

.PHONY: all synth floorplan place grt cts_trunk check check_faults early ci-flow load-rates test clean FORCE
all: grt cts_trunk check

# Stage inputs
# A stage reruns when the content of its inputs changes, never for a file
# date alone: each has a hash file that is rewritten only when the hash moves,
# and the stage's outputs depend on that file alone. The floorplan hashes the
# netlist itself, and later stages the hash of the stage before.
$(BUILD)/synth.hash:     HASHED = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
                                  scripts/count_cells.tcl $(STD_LIB_SLOW) $(SRAM_LIB) $(TECH_LEF)
$(BUILD)/floorplan.hash: HASHED = $(BUILD)/synth/balaton_evr.v $(SDC_FILES) flow/config.mk tools/tools.mk \
                                  flow/floorplan.tcl flow/scan_twin.tcl flow/scan_swap.tcl flow/floorplan_rows.tcl flow/clock_controllers.tcl flow/pdn.tcl \
                                  flow/save_def.tcl flow/cell_lef.awk $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF)
$(BUILD)/place.hash:     HASHED = $(BUILD)/floorplan.hash flow/read_registers.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_regions.tcl flow/tie_padding.tcl flow/pdn_check.tcl flow/detail_place_hook.tcl flow/density_cap.tcl \
                                  flow/constraints_again.tcl
$(BUILD)/grt.hash:       HASHED = $(BUILD)/place.hash flow/trial_route.tcl flow/placed_timing.tcl scripts/layout_images.tcl
$(BUILD)/cts_trunk.hash: HASHED = $(BUILD)/place.hash flow/cts_trunk.tcl Makefile

# Order only: each hash is taken after the stage before has run
$(BUILD)/floorplan.hash: $(BUILD)/synth/balaton_evr.v
$(BUILD)/place.hash:     $(BUILD)/floorplan.def
$(BUILD)/grt.hash:       $(BUILD)/place.def
$(BUILD)/cts_trunk.hash: $(BUILD)/place.def

# The build folder's own name is left out of the list, so that a copy of a
# build folder reruns only what changed.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(HASHED) | sed 's|  $(BUILD)/|  BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Synthesis
synth: $(BUILD)/synth/balaton_evr.v

$(BUILD)/synth/balaton_evr.v: $(BUILD)/synth.hash
	@mkdir -p $(@D)
	DESIGN_NAME=balaton_evr SYNTH_RESULTS=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_STD_LIB=$(STD_LIB_SLOW) SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*" \
	SYNTH_RTL_DIR=$(dir $(firstword $(RTL_FILES))) SYNTH_RTL_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_SDC_INCLUDE=/opt/signoff \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	tclsh scripts/count_cells.tcl $@ > $(BUILD)/synth_cells.txt
	@cat $(BUILD)/synth_cells.txt

# Floorplan, scan swap, taps and power grid
floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(BUILD)/floorplan.hash
	@mkdir -p $(BUILD)/lib
	sed '/max_transition *: *0.04 *;/d' $(SRAM_LIB) > $(BUILD)/lib/$(notdir $(SRAM_LIB))
	awk -f flow/cell_lef.awk $(CELL_LEF) > $(CELL_LEF_COPY)
	echo "source $(abspath $(FLOW_SDC))" > $(BUILD)/flow.sdc
	rm -rf $(ORFS_WORK)
	$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	grep "^Floorplan:\|^Scan:" $(BUILD)/floorplan.log
	$(call save_stage,2_floorplan,floorplan)

# Placement with the scan chains, and timing repair with ideal clocks
place: $(BUILD)/place.def

$(BUILD)/place.def: $(BUILD)/place.hash
	$(ORFS) do-place do-3_6_place_repair_timing > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	grep "^Scan:\|GPL-1019\|PSM-0040\|RSZ-0040" $(BUILD)/place.log
	$(call save_stage,3_6_place_repair_timing,place)

# Trial global route with its congestion report and pictures
grt: $(BUILD)/grt.def

$(BUILD)/grt.def: $(BUILD)/grt.hash
	@mkdir -p $(BUILD)/grt
	FLOW_SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	SLOW_LIB=$(STD_LIB_SLOW) SRAM_LIB=$(BUILD)/lib/$(notdir $(SRAM_LIB)) \
	$(call PNR_RUN,flow/trial_route.tcl) > $(BUILD)/grt/trial_route.log 2>&1 \
	  || { tail -20 $(BUILD)/grt/trial_route.log; exit 1; }
	grep -A9 "Final congestion report" $(BUILD)/grt/trial_route.log
	grep "^Placement:\|^Global route:" $(BUILD)/grt/trial_route.log
	for mode in func capture; do \
	  MODE=$$mode MODE_SDC=constraints/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	  SLOW_LIB=$(STD_LIB_SLOW) SRAM_LIB=$(BUILD)/lib/$(notdir $(SRAM_LIB)) \
	  $(call PNR_RUN,flow/placed_timing.tcl) > $(BUILD)/grt/placed_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/grt/placed_$$mode.log; exit 1; }; \
	  grep "^Placed" $(BUILD)/grt/placed_$$mode.log; \
	done
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(BUILD)/place.def \
	CONGESTION=$(BUILD)/grt/congestion.rpt IMAGES=$(BUILD)/grt \
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit scripts/layout_images.tcl \
	  > $(BUILD)/grt/images.log 2>&1 || { tail -20 $(BUILD)/grt/images.log; exit 1; }

# clk_evt trunk alone, to measure its insertion delay at the slow corner
TRUNK_SETTINGS = TRUNK_CELL=sky130_fd_sc_hd__clkinv_16 TRUNK_WIDTH=4 TRUNK_SPACING=1500 \
  BRANCH_WIDTH=2 TAP_CELL=sky130_fd_sc_hd__clkbuf_16 TAP_TILE=500 \
  LOCAL_TREE_CELLS="sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4" \
  SINK_CLUSTER_SIZE=48 SINK_CLUSTER_DIAMETER=120

cts_trunk: $(BUILD)/cts_trunk.def

$(BUILD)/cts_trunk.def: $(BUILD)/cts_trunk.hash
	@mkdir -p $(BUILD)/cts_trunk
	FLOW_SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	SLOW_LIB=$(STD_LIB_SLOW) SRAM_LIB=$(BUILD)/lib/$(notdir $(SRAM_LIB)) $(TRUNK_SETTINGS) \
	$(call PNR_RUN,flow/cts_trunk.tcl) > $(BUILD)/cts_trunk/cts_trunk.log 2>&1 \
	  || { tail -20 $(BUILD)/cts_trunk/cts_trunk.log; exit 1; }
	grep "^Trunk" $(BUILD)/cts_trunk/cts_trunk.log

# Copy a stage's database out of the flow's folder and write its DEF
define save_stage
	cp $(RESULTS)/$(1).odb $(BUILD)/$(2).odb
	STAGE_DB=$(BUILD)/$(2).odb STAGE_DEF=$(BUILD)/$(2).def.tmp \
	  $(call PNR_RUN,flow/save_def.tcl) > $(BUILD)/$(2).def.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2).def.log; exit 1; }
	mv $(BUILD)/$(2).def.tmp $(BUILD)/$(2).def
endef

# Floorplan and scan targets on the placed layout
check: $(BUILD)/place.def
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(BUILD)/place.def SETTINGS=flow/config.mk \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# The same check must refuse a copy of the layout with planted faults
check_faults: $(BUILD)/place.def
	@mkdir -p $(BUILD)/faults
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(BUILD)/place.def FAULTY_DEF=$(BUILD)/faults/place.def \
	  openroad -no_splash -exit tests/cases/floorplan_faults.tcl > $(BUILD)/faults/faults.log 2>&1
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(BUILD)/faults/place.def SETTINGS=flow/config.mk \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/faults/check.log 2>&1; \
	status=$$?; grep "^PASS\|^FAIL" $(BUILD)/faults/check.log; \
	if [ $$status -eq 0 ]; then echo "the floorplan check passed a layout with planted faults"; exit 1; fi; \
	for check in "keep-out free of cells" "trigger pins" "SRAMs oriented" "scan chains"; do \
	  grep -q "^FAIL .*$$check" $(BUILD)/faults/check.log || { echo "planted fault not found: $$check"; exit 1; }; \
	done

# Constraints and taps of the placed layout, before any routing
early: $(BUILD)/place.def
	signoff run signoff/balaton_evr.toml --early $(BUILD)/place.def --out build/signoff/early

# The flow at full size through the trial route, with the early sign-off and
# the floorplan check, for every landing
ci-flow: grt check check_faults early

# The flow on through routing and the ECO rounds for every landing. The
# router must leave no violation in the route stage, in each ECO round and
# in each antenna or tap balance step that routed, sign-off's layout checks
# and slack must pass or stand in signoff/pending, and the last netlist must
# be proved equal to the RTL.
CI_CHECKS  := placement,macros,grid,routing,slack
ROUTED_LOGS = $(BUILD)/route.log $(foreach round,$(ECO_ROUNDS),$(BUILD)/eco/$(firstword $(subst :, ,$(round))).log)
MAYBE_LOGS  = $(BUILD)/rebalance/antennas.log $(BUILD)/rebalance.log $(BUILD)/eco/antennas.log
ci-route: $(BUILD)/final/balaton_evr.def equiv
	@for log in $(ROUTED_LOGS) $(MAYBE_LOGS); do \
	  if ! grep -q "Number of violations" $$log; then \
	    case " $(MAYBE_LOGS) " in *" $$log "*) continue ;; esac; \
	    echo "FAIL no detailed route in $$log"; exit 1; \
	  fi; \
	  grep "Number of violations" $$log | tail -1 | grep -q "= 0\.$$" \
	    || { echo "FAIL router violations in $$log"; exit 1; }; \
	done
	signoff run signoff/balaton_evr.toml -D build=$(BUILD) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci
	@echo "PASS no router violation, layout checks and slack as listed, final netlist equal to the RTL"

$(BUILD)/route.v: $(BUILD)/route.def ;
$(BUILD)/eco.v: $(BUILD)/eco.def ;

# Load rate of every register bank of eight or more flops in the testbench's
# sustained workload: the flattened RTL with a counter on each bank's enable.
# R26_POWER may name sign-off's power of each instance, for the units' power.
BANKS_DIR   := build/banks
R26_POWER   ?=
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BANKS_SIM   := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_DIR)/verilog/$(SRAM).v \
               $(abspath $(BANKS_DIR))/netlist_counted.v \
               $(abspath model/evr_model_pkg.sv tb/evr_scoreboard.sv tb/evr_stream_driver.sv \
                 tb/evr_ring_master.sv tb/evr_pin_monitor.sv tb/balaton_evr_tb.sv)
load-rates:
	@mkdir -p $(BANKS_DIR)
	RTL_FILES="$(RTL_FILES)" BANKS_DIR=$(BANKS_DIR) yosys -q -l $(BANKS_DIR)/yosys.log -c scripts/register_banks.tcl > /dev/null
	python3 scripts/load_monitor.py $(BANKS_DIR)/design.json $(BANKS_DIR)/netlist.v \
	  $(BANKS_DIR)/netlist_counted.v $(BANKS_DIR)/banks.tsv
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(BANKS_SIM) > $(BANKS_DIR)/files.f
	rm -f $(BANKS_DIR)/bank_loads.txt
	cd $(BANKS_DIR) && $(SIM_CMD) -f files.f --top balaton_evr_tb +test=workload +period_ns=9.09 > workload.log 2>&1
	grep -qx "BENCH PASS" $(BANKS_DIR)/workload.log || { tail -5 $(BANKS_DIR)/workload.log; exit 1; }
	python3 scripts/load_table.py $(BANKS_DIR)/banks.tsv $(BANKS_DIR)/bank_loads.txt $(R26_POWER) > $(BANKS_DIR)/load_rates.rst
	@tail -3 $(BANKS_DIR)/load_rates.rst

# The test command: the bench on the RTL, its coverage and the mutants, the
# two reset testbenches, which reach inside the design, and the mode change
# testbench, which brings its own clock gate model
test:
	signoff run signoff/balaton_evr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test
	$(MAKE) --no-print-directory -f tests/bench.mk reset_skew ebuf_skew mode_change

clean:
	rm -rf $(BUILD)

# Clock trees, routing, final layout, views and our own checks
include flow/backend.mk
