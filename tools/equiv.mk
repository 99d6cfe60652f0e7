# Equivalence of the last netlist of the flow, after the ECO rounds, with the RTL
#
# gatesyn writes the RTL as the reference, with the SRAM model read only for
# its cell and scan_out taken off, since the RTL ties it low. A copy of the
# netlist loses scan_out too, and scan_en is held at 0, so that every scan
# flop acts as the RTL's register. The RTL's constant x (the SRAM wrapper's
# idle data) may take any value. Several clocks need control_rule off, so
# glitches and crossings are left to sign-off. eqcheck refuses a path through
# a symbolic link and inputs in its own folder, so it runs in the real
# folder with the inputs one folder below. Only exit 0 passes.

EQUIV_NETLIST ?= $(BUILD)/eco.v
SRAM_MODEL    := $(SRAM_DIR)/verilog/$(SRAM).v

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(BUILD)/equiv
	@dir=$$(realpath $(BUILD)/equiv); rm -rf $$dir/in; mkdir -p $$dir/in; \
	$(SYNTH_EXE) ref --top balaton_evr --lib $(STD_LIB_SLOW) --lib $(SRAM_COPY) --blackbox $(SRAM) \
	  --remove-port scan_out --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	  $(SRAM_MODEL) $(abspath $(RTL_FILES)) > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; exit 1; }; \
	perl -0pe 's{(module balaton_evr \(.*?\);)}{ my $$h = $$1; $$h =~ s/\s*\bscan_out,//; $$h =~ s/,\s*scan_out\)/)/; $$h }se; \
	  s{^\s*output \[15:0\] scan_out;}{ wire [15:0] scan_out;}m' $(EQUIV_NETLIST) > $$dir/in/net.v; \
	sed -e 's|@STD_LIB@|$(STD_LIB_SLOW)|' -e "s|@SRAM_LIB@|$$(realpath $(SRAM_COPY))|" tools/equiv_job.yaml > $$dir/job.yaml; \
	cd $$dir && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict\|Found difference for" run.log; exit $$status
