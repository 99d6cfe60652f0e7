# Antenna check of a routed DEF as sign-off makes it, with each violating pin
# listed in VIOLATIONS

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
check_antennas -verbose -report_file $::env(REPORT)

# The report gives each net, then each pin with its layers, and marks a
# broken rule with (VIOLATED)
set report [open $::env(REPORT)]
set found [dict create]
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *(VIOLATED)* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna report: a violation outside a net and pin: $line"
    }
    dict set found "$net $pin" 1
  }
}
close $report
set out [open $::env(VIOLATIONS) w]
foreach entry [dict keys $found] {
  puts $out $entry
}
close $out
puts "Antennas: [dict size $found] pins on broken rules"
