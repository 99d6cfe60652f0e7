# Flattened RTL with each register's enable found, for the load-rate count.
# Run as: yosys -c scripts/register_banks.tcl, with RTL_FILES and BANKS_DIR set
yosys -import

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set out $::env(BANKS_DIR)

# Kit cells that the RTL instantiates, as black boxes
read_verilog -lib $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
read_slang --top balaton_evr --no-implicit-memories --ignore-assertions --allow-use-before-declare \
  -DFUNCTIONAL --blackboxed-module sky130_sram_2kbyte_1rw1r_32x512_8 \
  $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v {*}$::env(RTL_FILES)
hierarchy -top balaton_evr

# Enables
opt_expr
opt_clean
bwmuxmap
demuxmap
opt -fast
opt_dff -nosdff
opt -fast
opt_dff -nosdff
opt_clean
tee -o $out/flops.txt stat

write_json $out/design.json
write_verilog -norename -noattr $out/netlist.v
