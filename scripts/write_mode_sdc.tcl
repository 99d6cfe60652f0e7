# Constraints of one mode, written flat for the final layout and its tree
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC)
