# SRAM macros

# The SRAM Liberty is typical only, so its delays get 10% either way at every corner.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell can
# drive, and has no table data beyond it. Every net, those pins included, is held
# to the 0.5 ns that the same view gives the SRAM's other inputs.
set_max_transition 0.5 [current_design]
