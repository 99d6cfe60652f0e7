# Abstract LEF of the final layout
read_db $::env(FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
