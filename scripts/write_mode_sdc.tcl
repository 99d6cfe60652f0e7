# Constraints of one mode at one corner, written flat for the final layout and its tree

set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]

read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $mode_sdc

set written $::env(SDC).tmp
write_sdc -no_timestamp $written

# Budgets as numbers
# The mode counts each port budget from the clock at the register nearest the
# mean arrival (-reference_pin), and sign-off takes that clock late for a -max
# delay and early for a -min one. The chip reads the file without that
# register, so each delay is moved by the same arrival: later for an input,
# earlier for an output.
proc clock_arrival {pin clock side} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin: $text"
  }
  return [set $side]
}

set input [open $written]
set lines [split [read $input] \n]
close $input

set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals [dict create]
set body {}
foreach line $lines {
  if {[regexp $pattern $line -> command kind value clock side options pin ports]} {
    set key [list $clock $side]
    if {![dict exists $arrivals $key]} {
      dict set arrivals $key [list $pin [clock_arrival $pin $clock [expr {$side eq "max" ? "late" : "early"}]]]
    }
    lassign [dict get $arrivals $key] reference arrival
    if {$pin ne $reference} {
      error "$clock has a second reference register $pin beside $reference"
    }
    set shift [expr {$kind eq "input" ? $arrival : -$arrival}]
    set line [format "%s %.4f -clock \[get_clocks \{%s\}\] -%s %s %s" $command [expr {$value + $shift}] $clock $side $options $ports]
  } elseif {[string match "*reference_pin*" $line]} {
    error "cannot rewrite: $line"
  }
  lappend body $line
}

set output [open $::env(SDC) w]
puts $output "# balaton_evr, $mode mode, $corner corner ([file tail $::env(LIB_[string toupper $corner])])"
puts $output "# Written by scripts/write_mode_sdc.tcl from constraints/[file tail $mode_sdc] and the final layout."
puts $output "#"
puts $output "# Port budgets count from the mean clock arrival at the block's registers."
puts $output "# That arrival differs by corner, so each corner has a file of its own, and"
puts $output "# the delays below are the budgets moved by it. An input delay is its budget"
puts $output "# plus the arrival and an output delay its budget less it, with the clocks"
puts $output "# propagated. As in sign-off, a -max delay takes the late arrival and a -min"
puts $output "# delay the early one, each at the register nearest the mean:"
dict for {key value} $arrivals {
  lassign $key clock side
  lassign $value pin arrival
  puts $output [format "#   %-8s %-5s %.4f ns at %s" $clock [expr {$side eq "max" ? "late" : "early"}] $arrival $pin]
}
puts $output [join $body \n]
close $output
file delete $written
puts [format "SDC: %s at %s, port delays moved by the clock arrival of %d clocks" $mode $corner [llength [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]]]
