# A written mode SDC in a plain timing session of the view netlist and SPEF, against sign-off's slack

set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(SDC_TOLERANCE)
set library $::env(LIB_[string toupper $corner])
set sdc $::env(SDC)

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS sdc $text"
  } else {
    puts "FAIL sdc $text"
    incr failures
  }
}

# The file must stand alone
set sdc_file [open $sdc]
set text [read $sdc_file]
close $sdc_file
set sourced [regexp -all -line {^\s*source\s} $text]
set helpers [regexp -all {reference_pin|at_mean_arrival|mean_clock_arrival} $text]
result [expr {$sourced == 0 && $helpers == 0}] \
  "$mode $corner: [file tail $sdc] sources $sourced files and calls the arrival helper $helpers times"

# Plain session: libraries, netlist, parasitics
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_liberty $library
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design balaton_evr
read_spef $::env(SPEF)

utl::teeStringBegin
set read_error [catch {source $sdc} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $log]
if {$read_error} {
  lappend warnings "stopped: $message"
}
result [expr {[llength $warnings] == 0}] \
  "$mode $corner: [llength $warnings] warnings while reading [file tail $sdc][expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"

# Worst slack against sign-off's figures for this mode and corner, which
# name the corner after its cell library
set slack(setup) [worst_slack -max]
set slack(hold) [worst_slack -min]
set corner_name [regsub {^.*__(.*)\.lib$} [file tail $library] {\1}]
set report {}
if {[file readable $::env(SIGNOFF_REPORT)]} {
  set report_file [open $::env(SIGNOFF_REPORT)]
  set report [read $report_file]
  close $report_file
}
foreach kind {setup hold} {
  set key ${kind}_slack_${mode}_${corner_name}_ns
  if {![regexp "\"$key\": *\\{\[^\\}\]*\"value\": *(-?\[0-9.eE+-\]+)" $report -> signoff]} {
    result 0 [format "%s %s: worst %s %.4f ns, and %s has no figure %s" $mode $corner $kind $slack($kind) $::env(SIGNOFF_REPORT) $key]
    continue
  }
  set gap [expr {$slack($kind) - $signoff}]
  result [expr {abs($gap) <= $tolerance}] [format "%s %s: worst %s %.4f ns, sign-off %.4f ns, %+.4f ns apart (at most %.3f)" \
    $mode $corner $kind $slack($kind) $signoff $gap $tolerance]
}

exit [expr {$failures > 0}]
