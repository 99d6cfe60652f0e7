# Port slacks of a Liberty view against the flat netlist with SPEF, one mode at one corner
#
# Run twice with the written SDC of the mode and corner: SIDE=flat writes the
# flat netlist's slacks to SLACKS, and SIDE=model times the view in a
# one-instance netlist and compares.

set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set block_name balaton_evr

# Design
read_lef $::env(TECH_LEF)
if {$side eq "flat"} {
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(LIB_[string toupper $corner])
  read_liberty $::env(SRAM_LIB)
  read_verilog $::env(NETLIST)
  link_design $block_name
  read_spef $::env(SPEF)
} else {
  read_lef -library $::env(LEF)
  read_liberty $::env(LIB_[string toupper $corner])
  read_liberty $::env(LIBERTY)

  # One instance of the view, its pins on ports of the same names and widths
  set netlist [open $::env(NETLIST)]
  set header {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line]} {
      lappend header [string trim $line]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set names [lmap line $header {regsub {^.*\s(\w+)\s*;$} $line {\1}}]
  set wrapper $::env(WORK)/${block_name}_model.v
  set output [open $wrapper w]
  puts $output "module ${block_name}_model ([join $names {, }]);"
  foreach line $header {
    puts $output "  $line"
  }
  puts $output "  $block_name u_block ([join [lmap name $names {set name ".$name\($name\)"}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design ${block_name}_model
}

# Constraints
# The model has no inner pins or cells, so the exceptions that name them fail
# there, one command at a time, as intended.
if {$side eq "flat"} {
  source $::env(SDC)
} else {
  set input [open $::env(SDC)]
  set command {}
  foreach line [split [read $input] \n] {
    append command $line \n
    if {[info complete $command]} {
      catch {uplevel #0 $command}
      set command {}
    }
  }
  close $input
}
foreach port [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : {}}] {
  unset_case_analysis [get_ports $port]
}

# Worst setup (max) and hold (min) slack of each data port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set slacks [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst {}
    foreach path [find_timing_paths $through $port -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq {} || $slack < $worst)} {
        set worst $slack
        set clock [get_property $path [expr {$through eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
      }
    }
    # A port with no clock of its own is an asynchronous input under a
    # set_max_delay from the pin, which the view's setup arc cannot hold
    if {$worst ne {}} {
      dict set slacks [list $name $delay] [list $worst [expr {$clock eq "" ? "bound" : "clocked"}]]
    }
  }
}

if {$side eq "flat"} {
  set output [open $::env(SLACKS) w]
  dict for {key value} $slacks {
    puts $output "[join $key] [join $value]"
  }
  close $output
  puts "NOTE liberty $mode $corner: the flat netlist times [dict size $slacks] port checks"
  exit 0
}

# Comparison, by kind of check
set tolerance $::env(LIBERTY_TOLERANCE)
set flat [dict create]
set input [open $::env(SLACKS)]
while {[gets $input line] >= 0} {
  lassign $line name delay slack kind
  dict set flat [list $name $delay] [list $slack $kind]
}
close $input

set failures 0
set bound {}
foreach {kind label} {"input max" setup "input min" hold "output max" "output delay" "output min" "output hold"} {
  set count 0
  set missing {}
  set worst_gap 0.0
  set worst_port -
  set over 0
  dict for {key value} $flat {
    lassign $key name delay
    lassign $value flat_slack clocked
    if {"[get_property [get_ports $name] direction] $delay" ne $kind} {
      continue
    }
    if {$clocked eq "bound"} {
      lappend bound $name
      continue
    }
    incr count
    if {![dict exists $slacks $key]} {
      lappend missing $name
      continue
    }
    set gap [expr {[lindex [dict get $slacks $key] 0] - $flat_slack}]
    if {abs($gap) > abs($worst_gap)} {
      set worst_gap $gap
      set worst_port $name
    }
    if {abs($gap) > $tolerance} {
      incr over
    }
  }
  set extra 0
  dict for {key value} $slacks {
    lassign $key name delay
    if {"[get_property [get_ports $name] direction] $delay" eq $kind && [lindex $value 1] eq "clocked" && ![dict exists $flat $key]} {
      incr extra
    }
  }
  if {$count == 0 && $extra == 0} {
    continue
  }
  set ok [expr {$over == 0 && [llength $missing] == 0 && $extra == 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s liberty %s %s %s: %d ports, worst gap %+.4f ns at %s (at most %.3f), %d over, %d without an arc in the view%s, %d timed only in the view" \
    [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $label $count $worst_gap $worst_port $tolerance $over [llength $missing] \
    [expr {[llength $missing] ? " (first [lindex $missing 0])" : ""}] $extra]
}
if {[llength $bound] > 0} {
  set bound [lsort -unique $bound]
  puts "NOTE liberty $mode $corner: [llength $bound] asynchronous inputs under a set_max_delay from the pin are not compared ([join [lrange $bound 0 2] {, }][expr {[llength $bound] > 3 ? ", ..." : ""}])"
}
if {[dict size $flat] == 0} {
  puts "FAIL liberty $mode $corner: the flat netlist timed no port"
  incr failures
}
exit [expr {$failures > 0}]
