# Standard cells of a synthesized netlist, with and without buffers and ties
#
# Usage: tclsh scripts/count_cells.tcl NETLIST

set netlist [open [lindex $argv 0]]
set cells 0
set buffers 0
set ties 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s} $line -> cell]} {
    continue
  }
  incr cells
  if {[regexp {^(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf|dlybuf)\w*_\d+$} $cell]} {
    incr buffers
  } elseif {[string match conb_* $cell]} {
    incr ties
  }
}
close $netlist

puts "synth_cells [expr {$cells}]"
puts "logic_cells [expr {$cells - $buffers - $ties}]"
puts "buffers $buffers"
puts "ties $ties"
