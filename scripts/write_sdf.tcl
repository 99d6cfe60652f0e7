# Delays of the final layout at one corner, for the timed simulation

set corner $::env(CORNER)

read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
read_spef $::env(FINAL)/balaton_evr.$corner.spef

# Port drivers and loads as the constraints give them
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
