# Testbench runs in the simulator that tools/tools.mk names as SIM_CMD
#   make -f tests/bench.mk bench          every top-level run, the buffer fill runs and STATUS[7]
#   make -f tests/bench.mk clock_ctrl     the clock controller unit testbench
#   make -f tests/bench.mk ebuf_depth     event-to-window latency against the buffer fill
#   make -f tests/bench.mk status_permit  STATUS[7], permit down in shot
#   make -f tests/bench.mk access_race    DISARM against a start event, evt_rst_n across a ring read
#   make -f tests/bench.mk reset_skew     evt_rst_n at an SRAM write edge, with the skew of a reset tree
#   make -f tests/bench.mk ebuf_skew      rx_rst_n at an elastic buffer write edge, with skew
#   make -f tests/bench.mk mode_change    test_mode stepped across the fast clock edges of both controllers

ifndef SIM_CMD
include tools/tools.mk
-include tools/sim.mk
endif
ifeq ($(strip $(SIM_CMD)),)
$(error SIM_CMD is not set: tools/ names the simulator's command)
endif

BENCH_DIR := build/tb
KIT_REF   := $(PDK_ROOT)/sky130A/libs.ref

# Functional cell views and the SRAM model of the kit
KIT_MODELS := -DFUNCTIONAL -DUNIT_DELAY= \
  $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

BENCH_RTL   := $(sort $(wildcard rtl/*.sv))
BENCH_FILES := model/evr_model_pkg.sv tb/evr_scoreboard.sv tb/evr_stream_driver.sv \
               tb/evr_ring_master.sv tb/evr_pin_monitor.sv tb/balaton_evr_tb.sv

# Runs of the top-level testbench; a run without arguments of its own is +test=NAME.
# The sign-off configuration lists the same plusargs.
BENCH_RUNS := workload resets reset_min_3 reset_min_8 stream ring overlap carry permit \
              relock order cut_burst modes
RUN_ARGS_reset_min_3 := +test=reset_min +seed=3
RUN_ARGS_reset_min_8 := +test=reset_min +seed=8
run_args = $(or $(RUN_ARGS_$(1)),+test=$(1))

PERIOD_NS   := 9.09
CTRL_SEEDS  := 1 2 3 4
DEPTH_SEEDS := 1 2

# Testbench of its own, run with the top-level runs
DEPTH_FILES := model/evr_model_pkg.sv tb/evr_stream_driver.sv tb/evr_ring_master.sv \
               tb/evr_pin_monitor.sv tests/ebuf_depth_tb.sv

# STATUS[7] testbench, run with the top-level runs
STATUS_SEEDS := 1 2
STATUS_FILES := model/evr_model_pkg.sv tb/evr_stream_driver.sv tb/evr_ring_master.sv \
                tb/evr_pin_monitor.sv tests/status_permit_tb.sv

# Access races and resets, run with the top-level runs
ACCESS_SEEDS := 1 2
ACCESS_FILES := model/evr_model_pkg.sv tb/evr_stream_driver.sv tb/evr_ring_master.sv \
                tb/evr_pin_monitor.sv tests/access_race_tb.sv
SKEW_FILES   := model/evr_model_pkg.sv tb/evr_stream_driver.sv tb/evr_ring_master.sv \
                tb/evr_pin_monitor.sv tests/reset_skew_tb.sv

# Mode changes on one clock controller per fast domain. The testbench brings its own
# clock gate and OR, so no kit model is read.
MODE_FILES := rtl/evr_sync.sv rtl/evr_clock_gate.sv rtl/evr_clock_ctrl.sv tests/mode_change_tb.sv

BENCH_LOGS := $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(run).log)
CTRL_LOGS  := $(foreach seed,$(CTRL_SEEDS),$(BENCH_DIR)/clock_ctrl_$(seed).log)
DEPTH_LOGS := $(foreach seed,$(DEPTH_SEEDS),$(BENCH_DIR)/ebuf_depth_$(seed).log)
STATUS_LOGS := $(foreach seed,$(STATUS_SEEDS),$(BENCH_DIR)/status_permit_$(seed).log)
ACCESS_LOGS := $(foreach seed,$(ACCESS_SEEDS),$(BENCH_DIR)/access_race_$(seed).log)
SKEW_LOGS   := $(foreach seed,$(ACCESS_SEEDS),$(BENCH_DIR)/reset_skew_$(seed).log)
EBUF_SKEW_LOGS := $(foreach seed,$(ACCESS_SEEDS),$(BENCH_DIR)/ebuf_skew_$(seed).log)
MODE_LOGS   := $(foreach seed,$(CTRL_SEEDS),$(BENCH_DIR)/mode_change_$(seed).log)

# A run passes when it printed BENCH PASS; the logs are read after all have run
check_logs = failed="$$(grep -L -x 'BENCH PASS' $(1))"; \
  if [ -n "$$failed" ]; then echo "failed:" $$failed; exit 1; fi; \
  echo "$(words $(1)) runs passed"

.PHONY: bench clock_ctrl ebuf_depth status_permit access_race reset_skew ebuf_skew mode_change FORCE
bench: $(BENCH_LOGS) $(DEPTH_LOGS) $(STATUS_LOGS) $(ACCESS_LOGS) $(SKEW_LOGS) $(EBUF_SKEW_LOGS) $(MODE_LOGS)
	@$(call check_logs,$^)

ebuf_depth: $(DEPTH_LOGS)
	@$(call check_logs,$^)

clock_ctrl: $(CTRL_LOGS)
	@$(call check_logs,$^)

status_permit: $(STATUS_LOGS)
	@$(call check_logs,$^)

access_race: $(ACCESS_LOGS)
	@$(call check_logs,$^)

reset_skew: $(SKEW_LOGS)
	@$(call check_logs,$^)

ebuf_skew: $(EBUF_SKEW_LOGS)
	@$(call check_logs,$^)

mode_change: $(MODE_LOGS)
	@$(call check_logs,$^)

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES) tests/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

$(BENCH_LOGS): $(BENCH_DIR)/%.log: $(BENCH_DIR)/files.f FORCE
	-$(SIM_CMD) -f $< --top balaton_evr_tb $(call run_args,$*) +period_ns=$(PERIOD_NS) > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|$*: |'

$(CTRL_LOGS): $(BENCH_DIR)/clock_ctrl_%.log: $(BENCH_RTL) tb/clock_ctrl_tb.sv FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(KIT_MODELS) $(BENCH_RTL) tb/clock_ctrl_tb.sv --top clock_ctrl_tb +seed=$* > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|clock_ctrl seed $*: |'

$(DEPTH_LOGS): $(BENCH_DIR)/ebuf_depth_%.log: $(BENCH_RTL) $(DEPTH_FILES) FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(KIT_MODELS) $(BENCH_RTL) $(DEPTH_FILES) --top ebuf_depth_tb +seed=$* +period_ns=$(PERIOD_NS) > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|ebuf_depth seed $*: |'

$(STATUS_LOGS): $(BENCH_DIR)/status_permit_%.log: $(BENCH_RTL) $(STATUS_FILES) FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(KIT_MODELS) $(BENCH_RTL) $(STATUS_FILES) --top status_permit_tb +seed=$* +period_ns=$(PERIOD_NS) > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|status_permit seed $*: |'

$(ACCESS_LOGS): $(BENCH_DIR)/access_race_%.log: $(BENCH_RTL) $(ACCESS_FILES) FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(KIT_MODELS) $(BENCH_RTL) $(ACCESS_FILES) --top access_race_tb +seed=$* +period_ns=$(PERIOD_NS) > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|access_race seed $*: |'

$(SKEW_LOGS): $(BENCH_DIR)/reset_skew_%.log: $(BENCH_RTL) $(SKEW_FILES) FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(KIT_MODELS) $(BENCH_RTL) $(SKEW_FILES) --top reset_skew_tb +seed=$* +period_ns=$(PERIOD_NS) > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|reset_skew seed $*: |'

# The elastic buffer with the decoder in front, without the rest of the block
$(EBUF_SKEW_LOGS): $(BENCH_DIR)/ebuf_skew_%.log: $(BENCH_RTL) tests/ebuf_skew_tb.sv FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(KIT_MODELS) $(BENCH_RTL) tests/ebuf_skew_tb.sv --top ebuf_skew_tb +seed=$* +period_ns=$(PERIOD_NS) > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|ebuf_skew seed $*: |'

$(MODE_LOGS): $(BENCH_DIR)/mode_change_%.log: $(MODE_FILES) FORCE
	@mkdir -p $(BENCH_DIR)
	-$(SIM_CMD) $(MODE_FILES) --top mode_change_tb +seed=$* > $@ 2>&1
	@grep -x "BENCH PASS\|BENCH FAIL" $@ | sed 's|^|mode_change seed $*: |'
