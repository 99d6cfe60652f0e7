# Timing of the final layout at each corner, on its extracted parasitics

set final $::env(FINAL)
set corners {slow typical fast}
set libraries [dict create \
  slow    [list $::env(LIB_SLOW) $::env(SRAM_LIB)] \
  typical [list $::env(LIB_TYPICAL) $::env(SRAM_LIB)] \
  fast    [list $::env(LIB_FAST) $::env(SRAM_LIB)]]

define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FINAL_DB)

# Parasitics of each corner, extracted from the DEF with sign-off's rules
foreach corner $corners {
  read_spef -corner $corner $final/balaton_evr.$corner.spef
}

# Timing with the flow's constraints, all modes at once
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set report $final/timing.rpt
set summary [open $final/timing_summary.txt w]
foreach corner $corners {
  set line [format "Final: %-7s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $report
report_checks -path_delay max -digits 3 -corner slow >> $report
report_checks -path_delay min -digits 3 -corner fast >> $report
