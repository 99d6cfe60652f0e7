# Placed timing of one mode at the slow corner, with ideal clocks
#
# Writes the summary and the worst paths, one line each with start, end,
# logic levels, the largest fanout on the way and the cells' positions.

set build $::env(BUILD)
set mode $::env(MODE)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts [format "Placed %s: worst setup slack %.3f ns, total %.2f ns" $mode [worst_slack -max] [total_negative_slack -max]]

report_checks -path_delay max -group_path_count 10 -format end > $build/grt/paths_$mode.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $build/grt/paths_$mode.rpt

# Worst path to each of the 200 worst endpoints. Buffers and inverters do
# not count as logic levels.
set block [ord::get_db_block]
set out [open $build/grt/worst_$mode.txt w]
puts $out [format "%-8s %-58s %-58s %6s %6s  %s" slack start end levels fanout "start -> end (um)"]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set levels 0
  set fanout 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} $cell]} {
      incr levels
    }
    set fanout [expr {max($fanout, [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]])}]
  }
  set ends {}
  foreach point [list [lindex $points 0] [lindex $points end]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
      set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    }
    lappend ends "[expr {[$box xMin] / 1000}],[expr {[$box yMin] / 1000}]"
  }
  puts $out [format "%8.3f %-58s %-58s %6d %6d  %s" [get_property $path slack] \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]] \
    $levels $fanout [join $ends " -> "]]
}
close $out
