# Floor of the clk_evt insertion delay, from the routed trunk of a layout
#
# Every trunk stage (a trunk cell's input to the input of a trunk cell that
# it drives) gives its delay at the corner against the Manhattan length of
# its run. A fit of delay = a + b L + c L^2 over the stages gives the best
# repeated trunk wire: repeaters every sqrt(a/c), at b + 2 sqrt(a c) per mm.
# The floor is the controller, that wire over the Manhattan distance from
# the clk_evt pin to the farthest register, and one local level.

source [file join [file dirname [info script]] clock_tree_pins.tcl]

set corner $::env(CORNER)
read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
read_spef $::env(FINAL)/balaton_evr.$corner.spef
set ::clock_tree_built 1
source constraints/func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc arrival {inst pin edge} {
  return [get_property [get_pins "[tree_plain_name $inst]/$pin"] arrival_max_$edge]
}

proc inverting {inst} {
  return [regexp {inv} [[$inst getMaster] getName]]
}

# Trunk stages, walked from the controller's output with the edge that the
# rising edge at the port makes
set root [[$block findInst u_clkctl_evt.u_clock_or] findITerm X]
set controller [get_property [get_pins u_clkctl_evt.u_clock_or/X] arrival_max_rise]
set stages {}
set pending [list [list [$root getNet] rise "" 0 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net edge driver in_arrival driver_box
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match clk_evt_trunk_* [tree_plain_name $inst]]} {
      continue
    }
    set arrival [arrival $inst A $edge]
    if {$driver ne "" && [[$driver getMaster] getName] eq [[$inst getMaster] getName]} {
      lassign [centre $driver] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
      lappend stages [list [tree_plain_name $driver] [[$driver getMaster] getName] $length [expr {$arrival - $in_arrival}]]
    }
    set out_edge [expr {[inverting $inst] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $out_edge $inst $arrival 0]
      }
    }
  }
}

# Least squares for delay = a + b L + c L^2, stages of the most common cell
set counts [dict create]
foreach stage $stages {
  dict incr counts [lindex $stage 1]
}
set cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set rows {}
foreach stage $stages {
  if {[lindex $stage 1] eq $cell && [lindex $stage 2] > 0.05} {
    lappend rows [lrange $stage 2 3]
  }
}
if {[llength $rows] < 6} {
  error "clock floor: only [llength $rows] trunk stages of $cell to fit"
}
set s [lrepeat 5 0.0]
set t [lrepeat 3 0.0]
foreach row $rows {
  lassign $row length delay
  for {set power 0} {$power < 5} {incr power} {
    lset s $power [expr {[lindex $s $power] + pow($length, $power)}]
  }
  for {set power 0} {$power < 3} {incr power} {
    lset t $power [expr {[lindex $t $power] + $delay * pow($length, $power)}]
  }
}
proc det3 {m} {
  lassign $m r0 r1 r2
  lassign $r0 a b c
  lassign $r1 d e f
  lassign $r2 g h i
  return [expr {$a * ($e * $i - $f * $h) - $b * ($d * $i - $f * $g) + $c * ($d * $h - $e * $g)}]
}
lassign $s s0 s1 s2 s3 s4
set normal [list [list $s0 $s1 $s2] [list $s1 $s2 $s3] [list $s2 $s3 $s4]]
set whole [det3 $normal]
set fit {}
for {set column 0} {$column < 3} {incr column} {
  set m $normal
  for {set row 0} {$row < 3} {incr row} {
    lset m $row $column [lindex $t $row]
  }
  lappend fit [expr {[det3 $m] / $whole}]
}
lassign $fit a b c
if {$a <= 0 || $c <= 0} {
  error [format "clock floor: fit without an optimum (a %.4f, c %.4f)" $a $c]
}
set spacing [expr {sqrt($a / $c)}]
set per_mm [expr {$b + 2.0 * sqrt($a * $c)}]
set residual 0.0
foreach row $rows {
  lassign $row length delay
  set residual [expr {max($residual, abs($delay - ($a + $b * $length + $c * $length * $length)))}]
}

# Farthest register from the pin, and the last level of the latest path
set port [$block findBTerm clk_evt]
set box [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set farthest 0.0
set latest ""
foreach sink [domain_sinks $block u_clkctl_evt] {
  lassign [centre [$sink getInst]] x y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [tree_plain_name [$sink getInst]]
  }
  set pin [get_pins "[tree_plain_name [$sink getInst]]/[[$sink getMTerm] getName]"]
  set sink_arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $sink_arrival > $latest_arrival} {
    set latest $sink
    set latest_arrival $sink_arrival
  }
}
set leaf [[[$latest getNet] getFirstOutput] getInst]
set local [expr {$latest_arrival - [arrival $leaf A [expr {[inverting $leaf] ? "fall" : "rise"}]]}]

puts [format "Floor: %d stages of %s fitted, delay = %.4f + %.4f L + %.4f L^2 ns (L in mm), worst residual %.3f ns" \
  [llength $rows] [string map {sky130_fd_sc_hd__ ""} $cell] $a $b $c $residual]
puts [format "Floor: best repeated trunk %.3f ns per mm with repeaters every %.0f um" $per_mm [expr {$spacing * 1000}]]
puts [format "Floor: clk_evt pin at (%.0f, %.0f) um, farthest register %s at %.3f mm" $pin_x $pin_y $farthest_name $farthest]
puts [format "Floor: controller %.3f ns, trunk %.3f ns, one local level %.3f ns" \
  $controller [expr {$per_mm * $farthest}] $local]
puts [format "Floor: insertion %.3f ns at %s" [expr {$controller + $per_mm * $farthest + $local}] $corner]
