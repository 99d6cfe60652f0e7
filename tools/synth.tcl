# Synthesis of balaton_evr for the slow corner, flat, registers kept by name

set top       $::env(DESIGN_NAME)
set results   $::env(SYNTH_RESULTS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries: the first sets the time unit, the SRAM view comes last
read_liberty $::env(SYNTH_STD_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers must pair by name with the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The SRAM's own model is read as a library file only, so that the wrapper
# can turn off its simulation messages; the macro itself stays a black box.
set sram_model $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
read_rtl -library_file $sram_model -top $top -include $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_RTL_FILES)

# Slices, trigger channels and the orderer keep their borders. The layout
# places them far apart, and logic shared across their ports would multiply
# the wires between them. Their cells are named after the instance.
set_keep_hierarchy evr_queue_slice evr_trigger_channel evr_event_orderer
link_design $top

# The port budgets source sign-off's SDC procedures for the mean clock arrival
read_sdc -read_dir $::env(SYNTH_SDC_INCLUDE) $::env(SYNTH_SDC)

# Clock gates and the controllers' clock OR stay as instantiated
set clock_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [concat $clock_cells [get_cells -hierarchical *u_clock_or]]

synthesize
report_results

write_netlist -flat -paths $results/$top.v
report_cell_usage > $results/cell_usage.rpt
