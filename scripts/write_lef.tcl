# Abstract LEF of the final layout

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pins, supply straps and antenna data as the writer gives them
set abstract $::env(LEF).tmp
write_abstract_lef -bloat_occupied_layers $abstract

# PLL keep-out: the obstruction at the die's south-east corner
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout ne {} && $corner ne $keepout} {
      error "keep-out obstructions differ by layer: $keepout and $corner"
    }
    set keepout $corner
  }
}
if {$keepout eq {}} {
  error "no obstruction at the south-east corner of the die"
}
lassign $keepout keepout_x0 - - keepout_y1

# Obstructions
# The writer blocks every layer over the whole die, met5 and the PLL corner
# included. We block each layer below met5 over the die less the keep-out, so
# that the chip can place the PLL there, and leave met5 to the supply straps,
# which are pins, so that the chip can route between them.
set input [open $abstract]
set text [read $input]
close $input
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  error "no obstruction section in $abstract"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]]
set layers [lmap {- layer} $layers {set layer}]
if {"met5" ni $layers || "met4" ni $layers} {
  error "the writer blocked only [join $layers {, }]"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set north [list 0 $keepout_y1 [$die xMax] [$die yMax]]
set south_west [list 0 0 $keepout_x0 $keepout_y1]

set output [open $::env(LEF) w]
puts $output "# Written by scripts/write_lef.tcl from the final layout"
puts -nonewline $output [string range $text 0 $obs_start]
puts $output "  OBS"
foreach layer $layers {
  if {$layer eq "met5"} {
    continue
  }
  puts $output "    LAYER $layer ;"
  foreach box [list $north $south_west] {
    puts $output "      RECT [join [lmap value $box {microns $value}]] ;"
  }
}
puts $output "  END"
puts $output "END [$block getName]"
puts $output "END LIBRARY"
close $output
file delete $abstract

puts "LEF: [llength [$block getBTerms]] pins, obstructions on [join [lsearch -all -inline -not $layers met5] {, }]\
 less the keep-out of [microns [expr {[$die xMax] - $keepout_x0}]] x [microns $keepout_y1] um"
