# Parasitics of the final layout at one corner, from its DEF
#
# OpenROAD's extractor is the one that sign-off uses. The router's own read
# long wires lighter, and its slack on the clk_evt reset trunk was 0.1 ns
# better than sign-off's (run R16).

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
