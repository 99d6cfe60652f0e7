# Back end of balaton_evr, from the placed layout to GDS, views and our own checks

include tools/sim.mk
include tools/equiv.mk

BACKEND_SDC := constraints/balaton_evr.sdc
MODES       := func shift capture
FINAL       := $(BUILD)/final
VIEWS       := $(BUILD)/views
CHECKS      := $(BUILD)/checks

LIB_TYPICAL := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST    := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_COPY   := $(BUILD)/lib/$(notdir $(SRAM_LIB))
RCX_DIR     := $(PDK_ROOT)/sky130A/libs.tech/openlane
LAYOUT_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) BACKEND_SDC=$(abspath $(BACKEND_SDC)) \
               LIB_SLOW=$(STD_LIB_SLOW) LIB_TYPICAL=$(LIB_TYPICAL) LIB_FAST=$(LIB_FAST) \
               SRAM_LIB=$(SRAM_COPY)

# Clock trees
# The first delay cell ahead of a tap gives about 0.34 ns at the slow corner,
# since it drives the tap's large inverter. The local trees' leaves aim at
# 0.20 ns of slew at the registers at ss: 0.25 ns gave up to 0.154 ns at tt,
# over the 150 ps that sign-off's clock check allows (run R35d), and 0.20 ns
# gave 0.130 ns (R35h). A tap of more than 1,200 sinks is split, since taps
# of 600 to 1,300 sinks had local trees of 0.38 to 0.52 ns and taps of 1,800
# and more 0.71 to 0.87 ns (R41).
CTS_SETTINGS = \
  PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/post_cts.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  BACKEND_SDC=$(abspath $(BACKEND_SDC)) \
  CTS_TRUNK_CELL=sky130_fd_sc_hd__clkinv_16 \
  CTS_TRUNK_BUFFER=sky130_fd_sc_hd__clkbuf_16 \
  CTS_TRUNK_SPACING=1200 \
  CTS_TRUNK_LEVELS=6 \
  CTS_TRUNK_SHIFT=600 \
  CTS_CONTROLLER_BUFFER=sky130_fd_sc_hd__clkbuf_8 \
  CTS_TAP_DELAY_CELL=sky130_fd_sc_hd__clkbuf_4 \
  CTS_TAP_DELAY=0.34 \
  CTS_TAP_TOLERANCE=0.05 \
  CTS_TAP_SINKS=1200 \
  CTS_LEAF_SLEW=0.20 \
  CTS_SCAN_DELAY_CELL=sky130_fd_sc_hd__clkdlybuf4s50_1 \
  CTS_SCAN_DELAY=0.8 \
  CTS_SCAN_TOLERANCE=0.2 \
  HOLD_SLACK_MARGIN=0.1 \
  SETUP_SLACK_MARGIN=0

# Global and detailed routing, antenna repair, filler cells
# Setup is repaired to 0.3 ns on the global routes, because the extracted
# layout has lost about that much on the same paths. The ECO rounds add
# about a point to the densest bins, which the routed layout keeps under
# 90%.
MACRO_INPUT_GATE_AREA := 0.06
ROUTE_SLEW_MARGIN     ?= 20
ROUTE_LIMIT_ROUNDS    ?= 2
ROUTE_ADJUSTMENT      := met1 0.45 met2 0.35 met3 0.1 met4 0.1
ROUTE_SETTINGS = \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_limits.tcl \
  ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) \
  ROUTE_LIMIT_ROUNDS=$(ROUTE_LIMIT_ROUNDS) \
  ROUTE_BIN_LIMIT=0.88 \
  ROUTE_LAYER_ADJUSTMENT="$(ROUTE_ADJUSTMENT)" \
  MACRO_INPUT_GATE_AREA=$(MACRO_INPUT_GATE_AREA) \
  HOLD_SLACK_MARGIN=0.1 \
  SETUP_SLACK_MARGIN=0.3 \
  MAX_REPAIR_ANTENNAS_ITER_GRT=5 \
  MAX_REPAIR_ANTENNAS_ITER_DRT=5

# Antenna rule at the SRAM pins by sign-off's own check, on the routed layout
# and again after the ECO rounds
ANTENNA_ENV = $(LAYOUT_ENV) TIE_PADDING_TCL=flow/tie_padding.tcl FILL_CELLS="$(FILL_CELLS)" \
  ANTENNA_LEFS="$(TECH_LEF) $(CELL_LEF_COPY) $(BUILD)/lib/$(SRAM).lef" \
  ROUTE_LAYER_ADJUSTMENT="$(ROUTE_ADJUSTMENT)" \
  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3

# clk_evt taps balanced again on the routed layout, in functional mode at the
# slow corner. A tap is left alone within this much of the latest tap that
# carries no delay cell unless the paths that it launches keep less than
# 0.1 ns of setup slack, keeps its registers within a skew of 0.5 ns of that
# tap, 0.1 ns inside the limit for sign-off's own extraction, and keeps 0.1 ns
# of setup slack into them.
REBALANCE_SETTINGS = \
  REBALANCE_TOLERANCE=0.02 \
  REBALANCE_SKEW=0.5 \
  REBALANCE_SETUP_MARGIN=0.1 \
  REBALANCE_SDC=$(abspath constraints/func.sdc) \
  ROUTE_LAYER_ADJUSTMENT="$(ROUTE_ADJUSTMENT)"

# ECO on the routed database, in rounds against parasitics extracted with
# sign-off's rules: setup at the slow corner and hold at the fast one in the
# layout constraints, then hold in the capture mode's own constraints, whose
# port budgets count from the mean scan_clk arrival of that mode alone.
# The router's extractor reads long wires lighter than sign-off's: a setup
# path that the round left at +0.12 ns missed by 1 ps at sign-off (run R17),
# so the setup round aims at 0.25 ns. The capture round aims at 0.10 ns:
# at 0.05 ns it left ring_in_data at +0.060 ns, under the +0.078 ns of R15
# (run R18). The hold round of the layout constraints keeps 0.05 ns, since
# at 0.10 ns it downsized the scan_in[0] port buffer on its long wire and
# broke the slew limit at the slow corner, which it does not see (run R19).
# The hold rounds still put hold buffers at the end of long wires from weak
# drivers, up to 1.01 ns of slew at ss (runs R39b and R39c), so a last round
# at the slow corner mends slew and load alone. A second setup round starts
# again from the first one's extraction: one round left slice 5's read
# register to last_offset path at -0.028 ns, the next took it to +0.065 ns
# (run R42g).
FILL_CELLS := $(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))
ECO_ROUNDS := setup:slow:$(BACKEND_SDC):setup:0.25 resetup:slow:$(BACKEND_SDC):setup:0.25 \
              hold:fast:$(BACKEND_SDC):hold:0.05 capture:fast:constraints/capture.sdc:hold:0.10 \
              limits:slow:$(BACKEND_SDC):limits:0
ECO_SETTINGS = \
  TIE_PADDING_TCL=flow/tie_padding.tcl \
  ECO_MAX_SLEW=0.435 \
  ROUTE_LAYER_ADJUSTMENT="$(ROUTE_ADJUSTMENT)" \
  ECO_ROUNDS="$(ECO_ROUNDS)"

# The final database. The flow's own extraction is left out, since
# flow/final.tcl extracts each corner with sign-off's rules. Metal fill is
# off: the GDS merge leaves the fill shapes out, so the GDS no longer matched
# the database, and sign-off does not judge density.
FINAL_SETTINGS = \
  USE_FILL=0 \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/fill_keepout.tcl \
  RCX_RULES=

.PHONY: cts route rebalance eco final gds picture tree-picture density growth views own-checks check-cases signoff

# Stage inputs
# The settings of a stage are written to a file that changes only with them,
# and the stage's hash covers it.
$(BUILD)/%.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $($(call upper,$*)_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
upper = $(shell echo $(1) | tr a-z A-Z)

$(BUILD)/cts.hash:   HASHED = $(BUILD)/place.hash $(BUILD)/cts.settings flow/cts.tcl flow/post_cts.tcl flow/density_cap.tcl flow/tie_padding.tcl $(SDC_FILES)
$(BUILD)/route.hash: HASHED = $(BUILD)/cts.hash $(BUILD)/route.settings flow/route.tcl flow/route_limits.tcl flow/density_cap.tcl flow/tie_padding.tcl
$(BUILD)/rebalance.hash: HASHED = $(BUILD)/route.hash $(BUILD)/rebalance.settings flow/clock_rebalance.tcl scripts/clock_tree_pins.tcl flow/macro_antennas.tcl flow/antenna_check.tcl flow/tie_padding.tcl $(SDC_FILES)
$(BUILD)/eco.hash:   HASHED = $(BUILD)/rebalance.hash $(BUILD)/eco.settings flow/eco.tcl flow/tie_padding.tcl flow/tie_check.tcl flow/macro_antennas.tcl flow/antenna_check.tcl $(ECO_REPAIR_TCL) $(SDC_FILES)
$(BUILD)/final.hash: HASHED = $(BUILD)/eco.hash $(BUILD)/final.settings flow/fill_keepout.tcl flow/final.tcl scripts/extract_spef.tcl scripts/gds_pins.py

$(BUILD)/cts.hash:   $(BUILD)/place.def $(BUILD)/cts.settings
$(BUILD)/route.hash: $(BUILD)/cts.def $(BUILD)/route.settings
$(BUILD)/rebalance.hash: $(BUILD)/route.def $(BUILD)/rebalance.settings
$(BUILD)/eco.hash:   $(BUILD)/rebalance.odb $(BUILD)/eco.settings
$(BUILD)/final.hash: $(BUILD)/eco.def $(BUILD)/final.settings

# Clock trees and repair after them
cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(BUILD)/cts.hash
	@mkdir -p $(RESULTS)
	cp $(BUILD)/place.odb $(RESULTS)/3_place.odb
	echo "source $(abspath $(BACKEND_SDC))" > $(RESULTS)/3_place.sdc
	$(ORFS) $(CTS_SETTINGS) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	grep "^Clock tree:\|^Balance:\|^\[INFO RSZ-00[34]\|RSZ-0059\|RSZ-0046" $(BUILD)/cts.log
	$(call save_stage,4_cts,cts)

# Global route with repair, detailed route with antenna repair, fillers.
# Sign-off reads the SRAM's antenna gate area from a run-time copy of its LEF
# with the value that flow/route.tcl gives the layout.
route: $(BUILD)/route.def $(BUILD)/lib/$(SRAM).lef

$(BUILD)/lib/$(SRAM).lef: $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA $(MACRO_INPUT_GATE_AREA) ;" }' $< > $@

$(BUILD)/route.def: $(BUILD)/route.hash
	$(ORFS) $(ROUTE_SETTINGS) do-route > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	grep "^Route:\|GRT-0096\|Total .*Overflow\|DRT-0199\|Number of violations\|violations" $(BUILD)/route.log | tail -12
	$(call save_stage,5_route,route)
	STAGE_DB=$(BUILD)/route.odb NETLIST=$(BUILD)/route.v $(call PNR_RUN,scripts/write_netlist.tcl) \
	  > $(BUILD)/route.v.log 2>&1 || { tail -5 $(BUILD)/route.v.log; exit 1; }

# clk_evt taps balanced again on the routed layout
rebalance: $(BUILD)/rebalance.odb

$(BUILD)/rebalance.odb: $(BUILD)/rebalance.hash $(BUILD)/lib/$(SRAM).lef
	@mkdir -p $(BUILD)/rebalance
	ANTENNA_IN=$(BUILD)/route.odb ANTENNA_OUT=$(BUILD)/rebalance/antennas.odb ANTENNA_WORK=$(BUILD)/rebalance/antennas \
	  $(ANTENNA_ENV) $(call PNR_RUN,flow/macro_antennas.tcl) > $(BUILD)/rebalance/antennas.log 2>&1 \
	  || { tail -30 $(BUILD)/rebalance/antennas.log; exit 1; }
	grep "^Antennas" $(BUILD)/rebalance/antennas.log
	REBALANCE_IN=$(BUILD)/rebalance/antennas.odb REBALANCE_OUT=$(BUILD)/rebalance.odb.tmp REBALANCE_WORK=$(BUILD)/rebalance \
	  $(REBALANCE_SETTINGS) $(LAYOUT_ENV) RCX_DIR=$(RCX_DIR) FILL_CELLS="$(FILL_CELLS)" \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(call PNR_RUN,flow/clock_rebalance.tcl) > $(BUILD)/rebalance.log 2>&1 || { tail -30 $(BUILD)/rebalance.log; exit 1; }
	grep "^Rebalance" $(BUILD)/rebalance.log
	mv $(BUILD)/rebalance.odb.tmp $@

# ECO rounds, each from the database of the one before
eco: $(BUILD)/eco.def

$(BUILD)/eco.def: $(BUILD)/eco.hash
	@mkdir -p $(BUILD)/eco
	@db=$(BUILD)/rebalance.odb; \
	for round in $(ECO_ROUNDS); do \
	  IFS=: read -r name corner sdc kind margin <<< "$$round"; \
	  echo "ECO round $$name"; \
	  ECO_IN=$$db ECO_OUT=$(BUILD)/eco/$$name.odb ECO_WORK=$(BUILD)/eco/$$name ECO_SDC=$(abspath $$sdc) \
	  ECO_CORNER=$$corner ECO_KIND=$$kind ECO_SETUP_MARGIN=$$margin ECO_HOLD_MARGIN=$$margin \
	  ECO_REPAIR_TCL=$(abspath $(ECO_REPAIR_TCL)) $(ECO_SETTINGS) \
	  $(LAYOUT_ENV) RCX_DIR=$(RCX_DIR) FILL_CELLS="$(FILL_CELLS)" \
	  DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*" \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(call PNR_RUN,flow/eco.tcl) > $(BUILD)/eco/$$name.log 2>&1 || { tail -30 $(BUILD)/eco/$$name.log; exit 1; }; \
	  grep "^ECO" $(BUILD)/eco/$$name.log; \
	  db=$(BUILD)/eco/$$name.odb; \
	done; \
	ANTENNA_IN=$$db ANTENNA_OUT=$(BUILD)/eco.odb ANTENNA_WORK=$(BUILD)/eco/antennas \
	  $(ANTENNA_ENV) $(call PNR_RUN,flow/macro_antennas.tcl) > $(BUILD)/eco/antennas.log 2>&1 \
	  || { tail -30 $(BUILD)/eco/antennas.log; exit 1; }; \
	grep "^Antennas" $(BUILD)/eco/antennas.log
	STAGE_DB=$(BUILD)/eco.odb STAGE_DEF=$(BUILD)/eco.def.tmp $(call PNR_RUN,flow/save_def.tcl) > $(BUILD)/eco.def.log 2>&1 \
	  || { tail -20 $(BUILD)/eco.def.log; exit 1; }
	STAGE_DB=$(BUILD)/eco.odb NETLIST=$(BUILD)/eco.v $(call PNR_RUN,scripts/write_netlist.tcl) \
	  > $(BUILD)/eco.v.log 2>&1 || { tail -5 $(BUILD)/eco.v.log; exit 1; }
	mv $(BUILD)/eco.def.tmp $(BUILD)/eco.def

# Fill, final database and DEF, netlist, parasitics and timing per corner
final: $(FINAL)/balaton_evr.def

$(FINAL)/balaton_evr.def: $(BUILD)/final.hash $(BUILD)/lib/$(SRAM).lef
	@mkdir -p $(FINAL)
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	$(ORFS) $(FINAL_SETTINGS) do-finish > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	$(call save_stage,6_final,final)
	cp $(RESULTS)/6_final.v $(FINAL)/balaton_evr.v
	cp $(BUILD)/synth/balaton_evr.v $(FINAL)/balaton_evr.synth.v
	@pids=""; for corner in slow:max typical:nom fast:min; do \
	  IFS=: read -r name rules <<< "$$corner"; \
	  LEFS="$(TECH_LEF) $(CELL_LEF_COPY) $(BUILD)/lib/$(SRAM).lef" DEF=$(RESULTS)/6_final.def \
	  RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rules.calibre SPEF=$(FINAL)/balaton_evr.$$name.spef \
	  openroad -threads 1 -no_splash -exit scripts/extract_spef.tcl > $(FINAL)/extract_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(FINAL)/extract_*.log; exit 1; fi
	FINAL=$(FINAL) FINAL_DB=$(BUILD)/final.odb RCX_DIR=$(RCX_DIR) $(LAYOUT_ENV) \
	  $(call PNR_RUN,flow/final.tcl) > $(FINAL)/final.log 2>&1 || { tail -20 $(FINAL)/final.log; exit 1; }
	cat $(FINAL)/timing_summary.txt
	cp $(RESULTS)/6_final.def $@

# GDS: the router's layout merged with the cells' and the SRAM's own GDS.
# The merge draws pins on datatype 16 only, so they are copied to the
# drawing layer too.
gds: $(FINAL)/balaton_evr.gds

$(FINAL)/balaton_evr.gds: $(FINAL)/balaton_evr.def
	$(ORFS) do-gds > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	klayout -b -r scripts/gds_pins.py -rd input=$(RESULTS)/6_final.gds -rd output=$(FINAL)/pins.gds \
	  > $(FINAL)/gds_pins.log 2>&1 || { cat $(FINAL)/gds_pins.log; exit 1; }
	grep "^GDS:" $(FINAL)/gds_pins.log
	mv $(FINAL)/pins.gds $@

# Picture of the routed layout, copied by hand to doc/layout.png
picture: $(FINAL)/layout.png

$(FINAL)/layout.png: $(FINAL)/balaton_evr.def
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1 \
	  || { tail -20 $(FINAL)/picture.log; exit 1; }

# The clk_evt trunk, its tap nets and the nets of the 20 worst setup paths
# at ss over the final layout
tree-picture: $(FINAL)/clk_evt_tree.png

$(FINAL)/clk_evt_tree.png: $(FINAL)/balaton_evr.def
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_ENV) SPEF=$(FINAL)/balaton_evr.slow.spef PATHS=20 \
	  openroad -threads $(THREADS) -no_splash -exit scripts/clock_tree_picture.tcl > $(FINAL)/tree_picture.log 2>&1 \
	  || { tail -20 $(FINAL)/tree_picture.log; exit 1; }
	grep "^Picture:" $(FINAL)/tree_picture.log

# Cell growth since synthesis and a density map of the final layout. The
# picture is copied by hand to doc/density.png.
DENSITY := $(CHECKS)/density
PYTHON  ?= $(or $(PYTHON_EXE),python3)

density: $(FINAL)/balaton_evr.def
	@mkdir -p $(DENSITY)
	FINAL_DB=$(BUILD)/final.odb SYNTH_NETLIST=$(BUILD)/synth/balaton_evr.v \
	  $(call PNR_RUN,scripts/cell_growth.tcl) > $(DENSITY)/cell_growth.log 2>&1 \
	  || { tail -5 $(DENSITY)/cell_growth.log; exit 1; }
	sed -n '/^Kind/,/^Cell growth:/p' $(DENSITY)/cell_growth.log
	FINAL_DB=$(BUILD)/final.odb DENSITY_DIR=$(DENSITY) \
	  $(call PNR_RUN,scripts/density_map.tcl) > $(DENSITY)/density_map.log 2>&1 \
	  || { tail -5 $(DENSITY)/density_map.log; exit 1; }
	sed -n '/^Density:/,$$p' $(DENSITY)/density_map.log
	$(PYTHON) scripts/density_picture.py $(DENSITY)/density.csv $(DENSITY)/outlines.csv $(DENSITY)/density.png

# Growth by the class of path or net it sits on, with the wire of each class,
# the spread of the units and the worst setup paths of each mode. Each mode
# is timed in a session of its own.
GROWTH     := $(CHECKS)/growth
GROWTH_ENV  = LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FINAL)/balaton_evr.def \
              SYNTH_NETLIST=$(BUILD)/synth/balaton_evr.v LIB_SLOW=$(STD_LIB_SLOW) SRAM_LIB=$(SRAM_COPY) \
              SPEF=$(FINAL)/balaton_evr.slow.spef GROWTH_DIR=$(GROWTH)

growth: $(FINAL)/balaton_evr.def
	@mkdir -p $(GROWTH)
	$(GROWTH_ENV) openroad -threads $(THREADS) -no_splash -exit scripts/growth_by_class.tcl \
	  > $(GROWTH)/classes.log 2>&1 || { tail -5 $(GROWTH)/classes.log; exit 1; }
	sed -n '/^Class/,/^Growth by class:/p' $(GROWTH)/classes.log
	@for mode in $(MODES); do \
	  MODE=$$mode $(GROWTH_ENV) openroad -threads $(THREADS) -no_splash -exit scripts/growth_by_class.tcl \
	    > $(GROWTH)/paths.$$mode.log 2>&1 || { tail -5 $(GROWTH)/paths.$$mode.log; exit 1; }; \
	  sed -n '/^Mode/,$$p' $(GROWTH)/paths.$$mode.log; \
	done

# Hand-off views
# Every Liberty is written in a session of its own, one for each mode and
# corner, since a session with several corners gives the fast view the slow
# clock-to-output times. The shift view leaves scan_en free, as the layout
# constraints do, so that the chip can time it against scan_clk. An SDC is
# written for each mode and corner, because its port budgets count from the
# mean clock arrival, which moves with the corner. Logs and the at-speed run
# stay in VIEW_WORK.
VIEW_CORNERS  := slow typical fast
LIBERTY_MODES := func shift
LIBERTY_FREE_shift := scan_en
VIEW_WORK     := $(CHECKS)/views
view_mode      = $(word 1,$(subst ., ,$(1)))
view_corner    = $(word 2,$(subst ., ,$(1)))

VIEW_FILES = $(addprefix $(VIEWS)/balaton_evr.,gds lef v scan.txt atspeed.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/balaton_evr.$(corner).spef) \
  $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/balaton_evr.$(mode).$(corner).lib)) \
  $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/balaton_evr.$(mode).$(corner).sdc))

views: $(VIEW_FILES)
	ls -l $(VIEWS)

$(VIEWS)/balaton_evr.gds: $(FINAL)/balaton_evr.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/balaton_evr.%.spef: $(FINAL)/balaton_evr.def
	@mkdir -p $(VIEWS)
	cp $(FINAL)/balaton_evr.$*.spef $@

$(VIEWS)/balaton_evr.lef: $(FINAL)/balaton_evr.def scripts/write_lef.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	FINAL_DB=$(BUILD)/final.odb LEF=$@ $(call PNR_RUN,scripts/write_lef.tcl) > $(VIEW_WORK)/lef.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/lef.log; exit 1; }
	grep "^LEF:" $(VIEW_WORK)/lef.log

# The netlist keeps the antenna diodes, since the SPEF names their pins
$(VIEWS)/balaton_evr.v: $(FINAL)/balaton_evr.def scripts/write_netlist.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	STAGE_DB=$(BUILD)/final.odb NETLIST=$@ $(call PNR_RUN,scripts/write_netlist.tcl) > $(VIEW_WORK)/netlist.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/netlist.log; exit 1; }

$(VIEWS)/balaton_evr.%.lib: $(FINAL)/balaton_evr.def scripts/write_liberty.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	FINAL_DB=$(BUILD)/final.odb CORNER=$(call view_corner,$*) SPEF=$(FINAL)/balaton_evr.$(call view_corner,$*).spef \
	  MODE_SDC=constraints/$(call view_mode,$*).sdc FREE_PORTS="$(LIBERTY_FREE_$(call view_mode,$*))" LIBERTY=$@ \
	  $(LAYOUT_ENV) $(call PNR_RUN,scripts/write_liberty.tcl) > $(VIEW_WORK)/liberty.$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/liberty.$*.log; exit 1; }

$(VIEWS)/balaton_evr.%.sdc: $(FINAL)/balaton_evr.def scripts/write_mode_sdc.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	FINAL_DB=$(BUILD)/final.odb CORNER=$(call view_corner,$*) SPEF=$(FINAL)/balaton_evr.$(call view_corner,$*).spef \
	  MODE_SDC=constraints/$(call view_mode,$*).sdc SDC=$@ \
	  $(LAYOUT_ENV) $(call PNR_RUN,scripts/write_mode_sdc.tcl) > $(VIEW_WORK)/sdc.$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/sdc.$*.log; exit 1; }
	grep "^SDC:" $(VIEW_WORK)/sdc.$*.log

# Scan chains: ports, clock domain, length and order
$(VIEWS)/balaton_evr.scan.txt: $(FINAL)/balaton_evr.def scripts/scan_chains.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	FINAL_DB=$(BUILD)/final.odb CHAINS=$(VIEW_WORK)/scan_chains.txt ORDER=$@ \
	  $(call PNR_RUN,scripts/scan_chains.tcl) > $(VIEW_WORK)/scan_chains.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/scan_chains.log; exit 1; }

# Controller pattern results: the at-speed run of both fast domains on the
# view netlist with the slow corner's delays
$(VIEW_WORK)/balaton_evr.slow.sdf: $(FINAL)/balaton_evr.def scripts/write_sdf.tcl
	@mkdir -p $(VIEW_WORK)
	CORNER=slow SDF=$@ $(CHECK_ENV) $(call PNR_RUN,scripts/write_sdf.tcl) > $(VIEW_WORK)/write_sdf.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/write_sdf.log; exit 1; }

$(VIEWS)/balaton_evr.atspeed.txt: $(VIEWS)/balaton_evr.v $(VIEWS)/balaton_evr.scan.txt $(VIEW_WORK)/balaton_evr.slow.sdf \
                                  scripts/atspeed.sh tests/scan/atspeed_tb.sv
	NETLIST=$(VIEWS)/balaton_evr.v CHAINS=$(VIEW_WORK)/scan_chains.txt SDF=$(VIEW_WORK)/balaton_evr.slow.sdf \
	  WORK=$(VIEW_WORK)/atspeed RESULTS=$@.tmp SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_TIMED="$(SIM_TIMED)" \
	  scripts/atspeed.sh > $(VIEW_WORK)/atspeed.log 2>&1 || { cat $(VIEW_WORK)/atspeed.log; exit 1; }
	cat $(VIEW_WORK)/atspeed.log
	mv $@.tmp $@

# Our own checks of the views
# The Liberty views must give the port slacks of the flat netlist with its
# SPEF within LIBERTY_TOLERANCE, in the same mode and corner and with the
# written SDC. Each written SDC must read without a warning and give the worst
# setup and hold slack of the sign-off report within SDC_TOLERANCE. Sign-off
# extracts the parasitics again with its own extractor, which moved the worst
# slack by up to 0.1 ns against the flow's SPEF, while a fault in the SDC
# moves it by a clock arrival or more. The sign-off report is the one that
# make signoff writes, unless named.
LIBERTY_TOLERANCE := 0.03
SDC_TOLERANCE     := 0.15
SIGNOFF_REPORT    ?= build/signoff/balaton_evr/report.json
VIEW_CHECK_ENV     = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(BUILD)/lib/$(SRAM).lef $(LAYOUT_ENV)

.PHONY: check-views check-view-cases
check-views: $(VIEW_FILES)
	@mkdir -p $(VIEW_WORK)
	@status=0; \
	FINAL_DB=$(BUILD)/final.odb LEF=$(VIEWS)/balaton_evr.lef \
	  $(call PNR_RUN,scripts/check_lef.tcl) > $(VIEW_WORK)/check_lef.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(VIEW_WORK)/check_lef.log) || status=1; \
	$(foreach mode,$(LIBERTY_MODES),for corner in $(VIEW_CORNERS); do \
	  for side in flat model; do \
	    log=$(VIEW_WORK)/check_liberty.$(mode).$$corner.$$side.log; \
	    SIDE=$$side MODE=$(mode) CORNER=$$corner FREE_PORTS="$(LIBERTY_FREE_$(mode))" NETLIST=$(VIEWS)/balaton_evr.v \
	      SPEF=$(VIEWS)/balaton_evr.$$corner.spef SDC=$(VIEWS)/balaton_evr.$(mode).$$corner.sdc \
	      LEF=$(VIEWS)/balaton_evr.lef LIBERTY=$(VIEWS)/balaton_evr.$(mode).$$corner.lib \
	      SLACKS=$(VIEW_WORK)/flat.$(mode).$$corner.slacks WORK=$(VIEW_WORK) LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) \
	      $(VIEW_CHECK_ENV) $(call PNR_RUN,scripts/check_liberty.tcl) > $$log 2>&1 || status=1; \
	    $(call CHECK_RESULT,$$log) || status=1; \
	  done; \
	done;) \
	for mode in $(MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_WORK)/check_sdc.$$mode.$$corner.log; \
	    MODE=$$mode CORNER=$$corner SDC=$(VIEWS)/balaton_evr.$$mode.$$corner.sdc NETLIST=$(VIEWS)/balaton_evr.v \
	      SPEF=$(VIEWS)/balaton_evr.$$corner.spef SIGNOFF_REPORT=$(SIGNOFF_REPORT) SDC_TOLERANCE=$(SDC_TOLERANCE) \
	      $(VIEW_CHECK_ENV) $(call PNR_RUN,scripts/check_sdc.tcl) > $$log 2>&1 || status=1; \
	    $(call CHECK_RESULT,$$log) || status=1; \
	  done; \
	done; \
	exit $$status

# Each check of the views must fail on its bad input from tests/cases. The
# target has no prerequisites, so that check-cases can call it once the views
# exist without a rebuild of anything.
VIEW_FAULTS     := $(VIEW_WORK)/faults
VIEW_CASE_FILES := $(addprefix $(VIEWS)/balaton_evr.,lef v slow.spef func.slow.lib func.slow.sdc)

check-view-cases:
	@mkdir -p $(VIEW_FAULTS)
	@status=0; \
	tests/cases/lef_fault.sh $(VIEWS)/balaton_evr.lef $(VIEW_FAULTS)/balaton_evr.lef; \
	FINAL_DB=$(BUILD)/final.odb LEF=$(VIEW_FAULTS)/balaton_evr.lef \
	  $(call PNR_RUN,scripts/check_lef.tcl) > $(VIEW_FAULTS)/check_lef.log 2>&1; \
	$(call EXPECT_MISS,check_lef); \
	for check in "pin shapes" "met3 obstruction" "met5 obstruction"; do \
	  grep -q "^FAIL lef $$check" $(VIEW_FAULTS)/check_lef.log || { echo "check_lef missed its planted fault: $$check"; status=1; }; \
	done; \
	tests/cases/liberty_fault.sh $(VIEWS)/balaton_evr.func.slow.lib $(VIEW_FAULTS)/balaton_evr.func.slow.lib; \
	for side in flat model; do \
	  SIDE=$$side MODE=func CORNER=slow NETLIST=$(VIEWS)/balaton_evr.v SPEF=$(VIEWS)/balaton_evr.slow.spef \
	    SDC=$(VIEWS)/balaton_evr.func.slow.sdc LEF=$(VIEWS)/balaton_evr.lef LIBERTY=$(VIEW_FAULTS)/balaton_evr.func.slow.lib \
	    SLACKS=$(VIEW_FAULTS)/flat.func.slow.slacks WORK=$(VIEW_FAULTS) LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) \
	    $(VIEW_CHECK_ENV) $(call PNR_RUN,scripts/check_liberty.tcl) > $(VIEW_FAULTS)/check_liberty.$$side.log 2>&1; \
	done; \
	$(call EXPECT_MISS,check_liberty); \
	grep -q "^FAIL liberty func slow output delay: .* at trig_pulse\[0\]" $(VIEW_FAULTS)/check_liberty.model.log \
	  || { echo "check_liberty missed the slow arc of trig_pulse[0]"; status=1; }; \
	tests/cases/sdc_fault.sh $(VIEWS)/balaton_evr.func.slow.sdc $(VIEW_FAULTS)/balaton_evr.func.slow.sdc; \
	MODE=func CORNER=slow SDC=$(VIEW_FAULTS)/balaton_evr.func.slow.sdc NETLIST=$(VIEWS)/balaton_evr.v \
	  SPEF=$(VIEWS)/balaton_evr.slow.spef SIGNOFF_REPORT=$(SIGNOFF_REPORT) SDC_TOLERANCE=$(SDC_TOLERANCE) \
	  $(VIEW_CHECK_ENV) $(call PNR_RUN,scripts/check_sdc.tcl) > $(VIEW_FAULTS)/check_sdc.log 2>&1; \
	$(call EXPECT_MISS,check_sdc); \
	for check in "sources" "warnings" "worst hold"; do \
	  grep -q "^FAIL sdc func slow: .*$$check" $(VIEW_FAULTS)/check_sdc.log || { echo "check_sdc missed its planted fault: $$check"; status=1; }; \
	done; \
	grep -h "^PASS\|^NOTE\|^FAIL" $(VIEW_FAULTS)/*.log; \
	exit $$status

# Our own checks on the final layout
# Each prints its figures and fails on a miss or when it cannot run. All of
# them run before the target fails.
CHECK_CORNERS := slow typical fast
CHECK_ENV      = FINAL_DB=$(BUILD)/final.odb FINAL=$(FINAL) SETTINGS=flow/config.mk $(LAYOUT_ENV)
CHECK_RESULT   = grep "^PASS\|^MISS\|^NOTE\|^FAIL" $(1) || { tail -3 $(1); false; }

own-checks: $(FINAL)/balaton_evr.def
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(MODES); do \
	    for check in clock_report clock_slew; do \
	      log=$(CHECKS)/$$check.$$corner.$$mode.log; \
	      CORNER=$$corner MODE=$$mode $(CHECK_ENV) $(call PNR_RUN,scripts/$$check.tcl) > $$log 2>&1 || status=1; \
	      $(call CHECK_RESULT,$$log) || status=1; \
	    done; \
	  done; \
	done; \
	$(CHECK_ENV) $(call PNR_RUN,scripts/hold_buffers.tcl) > $(CHECKS)/hold_buffers.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/hold_buffers.log) || status=1; \
	FINAL_DB=$(BUILD)/final.odb $(call PNR_RUN,scripts/tie_neighbours.tcl) > $(CHECKS)/tie_neighbours.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/tie_neighbours.log) || status=1; \
	$(CHECK_ENV) $(call PNR_RUN,scripts/spare_reach.tcl) > $(CHECKS)/spare_reach.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/spare_reach.log) || status=1; \
	$(CHECK_ENV) $(call PNR_RUN,scripts/routed_wire.tcl) > $(CHECKS)/routed_wire.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/routed_wire.log) || status=1; \
	FINAL_DB=$(BUILD)/final.odb SETTINGS=flow/config.mk DENSITY_DIR=$(CHECKS)/density \
	  $(call PNR_RUN,scripts/density_map.tcl) > $(CHECKS)/densest_bin.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/densest_bin.log) || status=1; \
	for stage in floorplan routed; do \
	  log=$(CHECKS)/utilization.$$stage.log; \
	  STAGE=$$stage FLOORPLAN_DB=$(BUILD)/floorplan.odb SYNTH_NETLIST=$(BUILD)/synth/balaton_evr.v $(CHECK_ENV) \
	    $(call PNR_RUN,scripts/utilization.tcl) > $$log 2>&1 || status=1; \
	  $(call CHECK_RESULT,$$log) || status=1; \
	done; \
	FINAL_DB=$(BUILD)/final.odb CHAINS=$(CHECKS)/scan_chains.txt \
	  $(call PNR_RUN,scripts/scan_chains.tcl) > $(CHECKS)/scan_chains.log 2>&1 || status=1; \
	NETLIST=$(FINAL)/balaton_evr.v CHAINS=$(CHECKS)/scan_chains.txt WORK=$(CHECKS)/scan \
	  SIM_FOUR_STATE="$(SIM_FOUR_STATE)" scripts/scan_flush.sh > $(CHECKS)/scan_flush.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/scan_flush.log) || status=1; \
	CORNER=slow SDF=$(CHECKS)/balaton_evr.slow.sdf $(CHECK_ENV) \
	  $(call PNR_RUN,scripts/write_sdf.tcl) > $(CHECKS)/write_sdf.log 2>&1 || status=1; \
	NETLIST=$(FINAL)/balaton_evr.v CHAINS=$(CHECKS)/scan_chains.txt SDF=$(CHECKS)/balaton_evr.slow.sdf \
	  WORK=$(CHECKS)/atspeed SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_TIMED="$(SIM_TIMED)" \
	  scripts/atspeed.sh > $(CHECKS)/atspeed.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/atspeed.log) || status=1; \
	NETLIST=$(FINAL)/balaton_evr.v WORK=$(CHECKS)/xcheck SIM_FOUR_STATE="$(SIM_FOUR_STATE)" \
	  scripts/xcheck.sh > $(CHECKS)/xcheck.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(CHECKS)/xcheck.log) || status=1; \
	exit $$status

# Each own check must fail on its bad input from tests/cases
FAULTS = $(CHECKS)/faults
EXPECT_MISS = if [ $$? -eq 0 ]; then echo "$(1) passed its bad input"; status=1; else echo "$(1) failed on its bad input, as it must"; fi

check-cases: $(FINAL)/balaton_evr.def $(VIEW_CASE_FILES)
	@mkdir -p $(FAULTS)
	@status=0; \
	tests/cases/clock_spef_fault.sh $(FINAL)/balaton_evr.slow.spef $(FAULTS)/balaton_evr.slow.spef; \
	CORNER=slow MODE=func $(CHECK_ENV) FINAL=$(FAULTS) $(call PNR_RUN,scripts/clock_report.tcl) > $(FAULTS)/clock_report.log 2>&1; \
	$(call EXPECT_MISS,clock_report); \
	CORNER=slow MODE=func MODE_SDC=tests/cases/clock_slew_limit.sdc $(CHECK_ENV) \
	  $(call PNR_RUN,scripts/clock_slew.tcl) > $(FAULTS)/clock_slew.log 2>&1; \
	$(call EXPECT_MISS,clock_slew); \
	FINAL_DB=$(BUILD)/final.odb FAULTY_DB=$(FAULTS)/hold.odb $(call PNR_RUN,tests/cases/hold_buffer_fault.tcl) > $(FAULTS)/hold_fault.log 2>&1; \
	$(CHECK_ENV) FINAL_DB=$(FAULTS)/hold.odb $(call PNR_RUN,scripts/hold_buffers.tcl) > $(FAULTS)/hold_buffers.log 2>&1; \
	$(call EXPECT_MISS,hold_buffers); \
	FINAL_DB=$(BUILD)/final.odb FAULTY_DB=$(FAULTS)/tie.odb $(call PNR_RUN,tests/cases/tie_neighbour_fault.tcl) > $(FAULTS)/tie_fault.log 2>&1; \
	FINAL_DB=$(FAULTS)/tie.odb $(call PNR_RUN,scripts/tie_neighbours.tcl) > $(FAULTS)/tie_neighbours.log 2>&1; \
	$(call EXPECT_MISS,tie_neighbours); \
	FINAL_DB=$(BUILD)/final.odb FAULTY_DB=$(FAULTS)/spare.odb $(call PNR_RUN,tests/cases/spare_fault.tcl) > $(FAULTS)/spare_fault.log 2>&1; \
	$(CHECK_ENV) FINAL_DB=$(FAULTS)/spare.odb $(call PNR_RUN,scripts/spare_reach.tcl) > $(FAULTS)/spare_reach.log 2>&1; \
	$(call EXPECT_MISS,spare_reach); \
	for check in "spare reach south" "spare pins"; do \
	  grep -q "^FAIL $$check" $(FAULTS)/spare_reach.log || { echo "spare_reach missed its planted fault: $$check"; status=1; }; \
	done; \
	FINAL_DB=$(BUILD)/final.odb FAULTY_DB=$(FAULTS)/cells.odb $(call PNR_RUN,tests/cases/cell_area_fault.tcl) > $(FAULTS)/cell_fault.log 2>&1; \
	STAGE=routed $(CHECK_ENV) FINAL_DB=$(FAULTS)/cells.odb $(call PNR_RUN,scripts/utilization.tcl) > $(FAULTS)/utilization.log 2>&1; \
	$(call EXPECT_MISS,utilization); \
	$(CHECK_ENV) SETTINGS=tests/cases/tight_limits.mk $(call PNR_RUN,scripts/routed_wire.tcl) > $(FAULTS)/routed_wire.log 2>&1; \
	$(call EXPECT_MISS,routed_wire); \
	FINAL_DB=$(BUILD)/final.odb SETTINGS=tests/cases/tight_limits.mk DENSITY_DIR=$(FAULTS)/density \
	  $(call PNR_RUN,scripts/density_map.tcl) > $(FAULTS)/densest_bin.log 2>&1; \
	$(call EXPECT_MISS,densest_bin); \
	tests/cases/scan_length_fault.sh $(CHECKS)/scan_chains.txt $(FAULTS)/scan_chains.txt; \
	NETLIST=$(FINAL)/balaton_evr.v CHAINS=$(FAULTS)/scan_chains.txt WORK=$(FAULTS)/scan \
	  SIM_FOUR_STATE="$(SIM_FOUR_STATE)" scripts/scan_flush.sh > $(FAULTS)/scan_flush.log 2>&1; \
	$(call EXPECT_MISS,scan_flush); \
	NETLIST=$(FINAL)/balaton_evr.v WORK=$(FAULTS)/xcheck SIM_FOUR_STATE="$(SIM_FOUR_STATE)" \
	  scripts/xcheck.sh $$(cat tests/cases/xcheck_no_reset.plusargs) > $(FAULTS)/xcheck.log 2>&1; \
	$(call EXPECT_MISS,xcheck); \
	tests/cases/atspeed_fault.sh $(CHECKS)/balaton_evr.slow.sdf $(FAULTS)/balaton_evr.slow.sdf; \
	NETLIST=$(FINAL)/balaton_evr.v CHAINS=$(CHECKS)/scan_chains.txt SDF=$(FAULTS)/balaton_evr.slow.sdf \
	  WORK=$(FAULTS)/atspeed SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_TIMED="$(SIM_TIMED)" \
	  scripts/atspeed.sh > $(FAULTS)/atspeed.log 2>&1; \
	$(call EXPECT_MISS,atspeed); \
	grep -h "^PASS\|^MISS\|^NOTE\|^FAIL" $(FAULTS)/*.log; \
	$(MAKE) --no-print-directory check-view-cases || status=1; \
	exit $$status

# Masks changed by an ECO: a layer-by-layer XOR of two GDS files, given as
# XOR_OLD and XOR_NEW. A change on spares alone keeps the layers below mcon,
# and XOR_BASE=1 lets them change where an ECO places new cells. The check
# must fail on a copy of the old GDS with one cell moved.
XOR_OLD  ?=
XOR_NEW  ?=
XOR_BASE ?= 0
XOR_WORK := $(CHECKS)/xor

.PHONY: gds-xor
gds-xor:
	@test -s "$(XOR_OLD)" -a -s "$(XOR_NEW)" || { echo "FAIL gds_xor: give two GDS files as XOR_OLD and XOR_NEW"; exit 1; }
	@mkdir -p $(XOR_WORK)
	@status=0; \
	klayout -b -r scripts/gds_xor.py -rd old=$(XOR_OLD) -rd new=$(XOR_NEW) \
	  -rd report=$(XOR_WORK)/masks.txt -rd base_may_change=$(XOR_BASE) > $(XOR_WORK)/xor.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(XOR_WORK)/xor.log) || status=1; \
	klayout -b -r tests/cases/gds_move_cell.py -rd input=$(XOR_OLD) -rd output=$(XOR_WORK)/moved.gds \
	  > $(XOR_WORK)/moved.log 2>&1; \
	klayout -b -r scripts/gds_xor.py -rd old=$(XOR_OLD) -rd new=$(XOR_WORK)/moved.gds \
	  -rd report=$(XOR_WORK)/moved.txt > $(XOR_WORK)/xor_moved.log 2>&1; \
	$(call EXPECT_MISS,gds_xor); \
	exit $$status

# Sign-off: the whole build from the checkout, the sign-off command, and our
# checks of the layout and of the views, the latter against this run's report
SIGNOFF_ARGS ?=
signoff: gds
	@status=0; \
	signoff run signoff/balaton_evr.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-cases || status=1; \
	$(MAKE) --no-print-directory density || status=1; \
	exit $$status
