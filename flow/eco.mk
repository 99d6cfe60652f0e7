# Release 1.3: STATUS[7], permit down in shot, as an ECO on release 1.1's
# routed layout
#
# The RTL, model and test change is a patch that is applied to a copy of the
# sources under build/. The copy is synthesized again for the proofs, and
# the ECO stage changes release 1.1's final database. Its results have the
# folder layout of the release build, so that the targets of the back end
# run on them with BUILD=$(ECO1_BUILD) and the final DEF taken as made. The
# ECO stage removes its GDS, views and checks, since those targets then no
# longer see the DEF change.

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_BUILD   := $(ECO1_DIR)/flow
ECO1_FINAL   := $(ECO1_BUILD)/final
ECO1_RESULTS := $(ECO1_BUILD)/orfs/results/sky130hd/balaton_evr/base
ECO1_PATCH   := eco/release_1_3.patch
ECO_ROUTE_TCL := tools/eco_route_nets.tcl
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tests/*.sv)) design.json
ECO1_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_FINAL)/balaton_evr.def

# The new register's logic comes from the south band's spares within
# ECO_SPARE_REACH um of the register file readback. The register is a new
# scan flop in free sites (ECO1_FLOP=new), since the south band's spare flops
# stand 2.35 mm away in the channel band (ECO1_FLOP=spare repeats that trial,
# run R30).
ECO1_FLOP   ?= new
ECO1_SETTINGS = ECO_FLOP=$(ECO1_FLOP) ECO_FLOP_REGION=south ECO_SPARE_REGION=south ECO_SPARE_REACH=400 \
               ECO_ADJUST_MET1=0.2 ECO_ADJUST_MET2=0.2 ECO_ADJUST_MET3=0.1

.PHONY: eco1-src eco1-synth eco1-gds eco1-views eco1-checks eco1-signoff eco1-equiv eco1-pictures gds-xor

$(ECO1_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HASHED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $*: inputs changed"; fi

# Patched copy of the sources, with a design description that names it
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_DIR)/src.hash: HASHED = $(ECO1_PATCH) $(ECO1_SOURCES)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tests $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	sed -e 's#"rtl/#"$(ECO1_SRC)/rtl/#' -e 's#"model/#"$(ECO1_SRC)/model/#' design.json > $@

# Synthesis of the patched RTL, as the release's
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

eco1-synth: $(ECO1_DIR)/synth/balaton_evr.v

$(ECO1_DIR)/synth.hash: HASHED = $(ECO1_DIR)/src.hash $(SDC_FILES) tools/synth.tcl tools/tools.mk \
                                $(STD_LIB_SLOW) $(SRAM_LIB) $(TECH_LEF)
$(ECO1_DIR)/synth.hash: $(ECO1_SRC)/design.json

$(ECO1_DIR)/synth/balaton_evr.v: $(ECO1_DIR)/synth.hash
	@mkdir -p $(@D)
	DESIGN_NAME=balaton_evr SYNTH_RESULTS=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_STD_LIB=$(STD_LIB_SLOW) SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*" \
	SYNTH_RTL_DIR=$(ECO1_SRC)/rtl/ SYNTH_RTL_FILES="$(abspath $(ECO1_RTL))" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_SDC_INCLUDE=/opt/signoff \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	tclsh scripts/count_cells.tcl $@

# The ECO stage: make eco runs it after release 1.1's ECO rounds and final
# stage. The netlist change on spares and new cells, then the route
# of the changed nets with every other wire held. The router must leave no
# violation. The release's libraries, floorplan and SRAM LEF copy are taken
# over, so that the back end's checks find them where they look.
eco: $(ECO1_FINAL)/balaton_evr.def

$(ECO1_DIR)/eco.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/eco.hash: HASHED = $(BUILD)/final.hash $(ECO1_DIR)/synth/balaton_evr.v $(ECO1_DIR)/eco.settings \
                              flow/eco_status.tcl flow/eco_route.tcl $(ECO_ROUTE_TCL) flow/eco_def.tcl flow/final.tcl \
                              scripts/extract_spef.tcl
$(ECO1_DIR)/eco.hash: $(FINAL)/balaton_evr.def $(ECO1_DIR)/synth/balaton_evr.v $(ECO1_DIR)/eco.settings

# The back end's own targets, run on the ECO with BUILD=$(ECO1_BUILD), take
# the ECO's DEF as made
ifneq ($(BUILD),$(ECO1_BUILD))
$(ECO1_FINAL)/balaton_evr.def: $(ECO1_DIR)/eco.hash $(BUILD)/lib/$(SRAM).lef
	@mkdir -p $(ECO1_FINAL) $(ECO1_RESULTS) $(ECO1_BUILD)/synth $(ECO1_BUILD)/eco \
	  $(subst /results/,/logs/,$(ECO1_RESULTS)) $(subst /results/,/reports/,$(ECO1_RESULTS))
	rm -rf $(ECO1_BUILD)/lib $(ECO1_FINAL)/balaton_evr.gds $(ECO1_FINAL)/layout.png $(ECO1_BUILD)/views $(ECO1_BUILD)/checks
	cp -r $(BUILD)/lib $(ECO1_BUILD)/lib
	cp $(BUILD)/floorplan.odb $(ECO1_BUILD)/floorplan.odb
	cp $(ECO1_DIR)/synth/balaton_evr.v $(ECO1_BUILD)/synth/balaton_evr.v
	ECO_IN=$(BUILD)/final.odb ECO_OUT=$(ECO1_BUILD)/eco/edit.odb ECO_NETS=$(ECO1_BUILD)/eco/nets.txt \
	  ECO_SYNTH_NETLIST=$(ECO1_DIR)/synth/balaton_evr.v $(ECO1_SETTINGS) \
	  $(call PNR_RUN,flow/eco_status.tcl) > $(ECO1_BUILD)/eco/edit.log 2>&1 || { tail -20 $(ECO1_BUILD)/eco/edit.log; exit 1; }
	grep "^ECO" $(ECO1_BUILD)/eco/edit.log
	ECO_IN=$(ECO1_BUILD)/eco/edit.odb ECO_OUT=$(ECO1_BUILD)/final.odb ECO_NETS=$(ECO1_BUILD)/eco/nets.txt $(ECO1_SETTINGS) \
	  ECO_ROUTE_TCL=$(abspath $(ECO_ROUTE_TCL)) \
	  $(call PNR_RUN,flow/eco_route.tcl) > $(ECO1_BUILD)/eco/route.log 2>&1 || { tail -20 $(ECO1_BUILD)/eco/route.log; exit 1; }
	grep "^ECO route" $(ECO1_BUILD)/eco/route.log
	grep "Number of violations" $(ECO1_BUILD)/eco/route.log | tail -1 | grep -q "= 0\.$$" \
	  || { echo "FAIL router violations in $(ECO1_BUILD)/eco/route.log"; exit 1; }
	STAGE_DB=$(ECO1_BUILD)/final.odb STAGE_DEF=$(ECO1_BUILD)/final.def $(call PNR_RUN,flow/eco_def.tcl) \
	  > $(ECO1_BUILD)/final.def.log 2>&1 || { tail -20 $(ECO1_BUILD)/final.def.log; exit 1; }
	STAGE_DB=$(ECO1_BUILD)/final.odb NETLIST=$(ECO1_FINAL)/balaton_evr.v $(call PNR_RUN,scripts/write_netlist.tcl) \
	  > $(ECO1_FINAL)/netlist.log 2>&1 || { tail -5 $(ECO1_FINAL)/netlist.log; exit 1; }
	cp $(ECO1_BUILD)/final.odb $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_BUILD)/final.def $(ECO1_RESULTS)/6_final.def
	cp $(ECO1_DIR)/synth/balaton_evr.v $(ECO1_FINAL)/balaton_evr.synth.v
	@pids=""; for corner in slow:max typical:nom fast:min; do \
	  IFS=: read -r name rules <<< "$$corner"; \
	  LEFS="$(TECH_LEF) $(ECO1_BUILD)/lib/$(notdir $(CELL_LEF)) $(ECO1_BUILD)/lib/$(SRAM).lef" DEF=$(ECO1_BUILD)/final.def \
	  RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rules.calibre SPEF=$(ECO1_FINAL)/balaton_evr.$$name.spef \
	  openroad -threads 1 -no_splash -exit scripts/extract_spef.tcl > $(ECO1_FINAL)/extract_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO1_FINAL)/extract_*.log; exit 1; fi
	FINAL=$(ECO1_FINAL) FINAL_DB=$(ECO1_BUILD)/final.odb RCX_DIR=$(RCX_DIR) $(LAYOUT_ENV) SRAM_LIB=$(ECO1_BUILD)/lib/$(notdir $(SRAM_LIB)) \
	  $(call PNR_RUN,flow/final.tcl) > $(ECO1_FINAL)/final.log 2>&1 || { tail -20 $(ECO1_FINAL)/final.log; exit 1; }
	cat $(ECO1_FINAL)/timing_summary.txt
	cp $(ECO1_BUILD)/final.def $@
endif

# GDS, views and our own checks of the ECO layout, by the back end's targets
eco1-gds: $(ECO1_FINAL)/balaton_evr.def
	$(ECO1_MAKE) gds

eco1-views: eco1-gds
	$(ECO1_MAKE) views

ECO1_REPORT := build/signoff/balaton_evr-eco1/report.json

eco1-checks: eco1-gds
	@status=0; \
	$(ECO1_MAKE) own-checks || status=1; \
	$(ECO1_MAKE) SIGNOFF_REPORT=$(ECO1_REPORT) check-views || status=1; \
	$(ECO1_MAKE) SIGNOFF_REPORT=$(ECO1_REPORT) check-cases || status=1; \
	$(ECO1_MAKE) density || status=1; \
	$(MAKE) --no-print-directory gds-xor || status=1; \
	exit $$status

# Masks changed by the ECO: a layer-by-layer XOR of the two GDS files. The
# ECO places new cells, so the layers below mcon may change, and the check
# lists them. It must fail on a copy of the release GDS with one cell moved.
XOR_WORK := $(ECO1_DIR)/xor

gds-xor: $(FINAL)/balaton_evr.gds $(ECO1_FINAL)/balaton_evr.gds
	@mkdir -p $(XOR_WORK)
	@status=0; \
	klayout -b -r scripts/gds_xor.py -rd old=$(FINAL)/balaton_evr.gds -rd new=$(ECO1_FINAL)/balaton_evr.gds \
	  -rd report=$(XOR_WORK)/masks.txt -rd base_may_change=1 > $(XOR_WORK)/xor.log 2>&1 || status=1; \
	$(call CHECK_RESULT,$(XOR_WORK)/xor.log) || status=1; \
	klayout -b -r tests/cases/gds_move_cell.py -rd input=$(FINAL)/balaton_evr.gds -rd output=$(XOR_WORK)/moved.gds \
	  > $(XOR_WORK)/moved.log 2>&1; \
	klayout -b -r scripts/gds_xor.py -rd old=$(FINAL)/balaton_evr.gds -rd new=$(XOR_WORK)/moved.gds \
	  -rd report=$(XOR_WORK)/moved.txt > $(XOR_WORK)/xor_moved.log 2>&1; \
	$(call EXPECT_MISS,gds_xor); \
	exit $$status

# Sign-off of the ECO with its own configuration
eco1-signoff: eco1-gds
	signoff run signoff/balaton_evr_eco1.toml $(SIGNOFF_ARGS) -D build=$(ECO1_BUILD)

# Proof that the ECO netlist equals the patched RTL, as make equiv proves the
# release's last netlist
eco1-equiv: $(ECO1_FINAL)/balaton_evr.def
	$(ECO1_MAKE) RTL_FILES="$(ECO1_RTL)" EQUIV_NETLIST=$(ECO1_FINAL)/balaton_evr.v equiv

# Pictures: the whole ECO layout, and a close-up of the changed nets, copied
# by hand to doc/ and runs/
eco1-pictures: $(ECO1_FINAL)/balaton_evr.def
	$(ECO1_MAKE) picture
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(ECO1_FINAL)/balaton_evr.def ECO_NETS=$(ECO1_BUILD)/eco/nets.txt \
	  PICTURE=$(ECO1_FINAL)/eco_nets.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit scripts/eco_picture.tcl > $(ECO1_FINAL)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL)/eco_picture.log; exit 1; }
