# Growth of the final layout by the class of path or net it sits on

foreach name {LEFS DEF SYNTH_NETLIST LIB_SLOW SRAM_LIB SPEF GROWTH_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(LEFS) $::env(DEF) $::env(SYNTH_NETLIST) $::env(LIB_SLOW) $::env(SRAM_LIB) $::env(SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing input: $file"
  }
}
set modes {func shift capture}
set sdc_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
foreach mode $modes {
  if {![file readable $sdc_dir/$mode.sdc]} {
    error "missing input: $sdc_dir/$mode.sdc"
  }
}
set out_dir $::env(GROWTH_DIR)
file mkdir $out_dir

# Layout and libraries
foreach lef $::env(LEFS) {
  read_lef $lef
}
set libraries [list $::env(LIB_SLOW) $::env(SRAM_LIB)]
foreach library $libraries {
  read_liberty $library
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Worst setup paths of one mode
# Each mode runs in a session of its own, because a second mode's SDC cannot
# replace the input delays of the first.
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
  if {$mode ni $modes} {
    error "unknown mode $mode"
  }
  set synth_names [dict create]
  set netlist [open $::env(SYNTH_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
      dict set synth_names $name 1
    }
  }
  close $netlist
  if {[dict size $synth_names] == 0} {
    error "no cells in $::env(SYNTH_NETLIST)"
  }

  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $sdc_dir/$mode.sdc

  set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 4]
  if {[llength $ends] == 0} {
    error "no setup path in $mode mode"
  }

  proc pin_point {name} {
    global block
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[regexp {^(.*)/([^/]+)$} $escaped -> inst_name pin]} {
      set iterm [[$block findInst $inst_name] findITerm [string map {\\ ""} $pin]]
      set box [$iterm getBBox]
    } else {
      set box [[$block findBTerm $name] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set rows {}
  set path_nets {}
  foreach path_end $ends {
    set cells {}
    set nets {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell] [get_property $cell ref_name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
    set buffers 0
    set added_buffers 0
    foreach {cell master} $cells {
      if {[regexp {__(clk)?(buf|bufbuf|inv|bufinv|dlybuf4s\d+|dlygate4sd\d+)_\d+$} $master]} {
        incr buffers
        if {![dict exists $synth_names $cell]} {
          incr added_buffers
        }
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lassign [pin_point $start] x0 y0
    lassign [pin_point $end] x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    lappend rows [list $start $end [get_property $path_end slack] $nets $buffers $added_buffers \
      [expr {[llength $cells] / 2}] $span]
    lappend path_nets {*}$nets
  }

  suppress_message GRT 239
  suppress_message GRT 240
  set wire_file $out_dir/paths_$mode.csv
  report_wire_length -net [get_nets [lsort -unique $path_nets]] -detailed_route -file $wire_file
  set input [open $wire_file]
  gets $input
  while {[gets $input line] >= 0} {
    if {![regexp {^\S+ (\S+) ([0-9.eE+-]+) \d+$} $line -> net length]} {
      error "unparsed wire length line: $line"
    }
    set net_length([string map {\\ ""} $net]) $length
  }
  close $input

  puts "Wire is the routed length of every net on the path, and span the Manhattan"
  puts "distance from startpoint to endpoint."
  puts [format "%-8s %-58s %-58s %8s %8s %8s %6s %7s %6s" Mode Startpoint Endpoint "slack" "wire um" "span um" \
    "cells" "buffers" "added"]
  foreach row $rows {
    lassign $row start end slack nets buffers added_buffers cell_count span
    set wire 0.0
    foreach net $nets {
      if {![info exists net_length($net)]} {
        error "no routed length for net $net on a $mode path"
      }
      set wire [expr {$wire + $net_length($net)}]
    }
    puts [format "%-8s %-58s %-58s %8.3f %8.0f %8.0f %6d %7d %6d" $mode $start $end $slack $wire $span $cell_count \
      $buffers $added_buffers]
  }
  exit 0
}

# Kinds
# cell_growth.tcl reads the router's database, which plain openroad cannot
# open. The DEF is loaded already, so its read_db is skipped, and its kinds
# and growth table come out exactly as in the density report.
set ::env(FINAL_DB) $::env(DEF)
rename read_db read_db_file
proc read_db {args} {}
source [file join [file dirname [info script]] cell_growth.tcl]
rename read_db ""
rename read_db_file read_db

# Synthesized connectivity, for the cells that repair removed
set output_pins {X Y Q Q_N GCLK HI LO COUT SUM dout0 dout1}
set netlist [open $::env(SYNTH_NETLIST)]
set inst ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> cell name] && ![string match module* $line]} {
    set inst $name
    continue
  }
  if {$inst eq ""} {
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    set inst ""
    continue
  }
  if {![regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin text]} {
    error "unparsed netlist line: $line"
  }
  foreach token [split [string map {"\{" " " "\}" " " "," " "} $text]] {
    set net [string map {\\ ""} $token]
    if {$net eq "" || [regexp {^\d+'[bh]} $net]} {
      continue
    }
    if {$pin in $output_pins} {
      lappend synth_outputs($inst) $net
      set synth_driver($net) [list $inst $pin]
    } else {
      lappend synth_inputs($inst) $net
      lappend synth_loads($net) [list $inst $pin]
    }
  }
}
close $netlist

# Groups
# An end of a path is named by the unit that holds it. The pins of the slice
# SRAMs name their port, so that read data, the ring's port and the prefetch
# address stay apart.
proc endpoint {name pin} {
  if {$pin in {CLK CLK_N clk0 clk1}} {
    return clock
  }
  if {$pin in {RESET_B SET_B}} {
    return reset
  }
  if {$pin eq "SCE"} {
    return scan_en
  }
  if {$pin eq "SCD"} {
    return scan_chain
  }
  if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.u_sram\.u_macro$} $name -> slice]} {
    regexp {^([a-z]+)(\d)} $pin -> base port
    return [expr {$base eq "dout" ? "sram$slice dout$port" : "sram$slice port$port"}]
  }
  if {[regexp {^u_log_(lo|hi)\.u_macro$} $name]} {
    return [expr {[string match dout* $pin] ? "log dout" : "log"}]
  }
  if {[regexp {^gen_slice\[(\d+)\]\.} $name -> slice]} {
    return slice$slice
  }
  if {[regexp {^gen_chan\[(\d+)\]\.} $name -> channel]} {
    return chan[expr {$channel / 8}]
  }
  if {[regexp {^u_log_(lo|hi)\.} $name]} {
    return log
  }
  if {[regexp {^u_([a-z]+(_[a-z]+)?)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^acc_} $name]} {
    return access
  }
  if {[regexp {^window_start_delay} $name]} {
    return window_start
  }
  return top
}

proc port_endpoint {name} {
  regsub {\[\d+\]$} $name "" base
  switch -glob -- $base {
    scan_en { return scan_en }
    scan_in - scan_out { return scan_chain }
    clk_* - scan_clk { return clock }
    *_rst_n { return reset_pin }
    default { return "pin $base" }
  }
}

# Tracing through added cells
# Every cell that is not in the synthesized netlist is transparent, so a
# chain of repair buffers or remapped gates reaches the synthesized driver
# behind it and the synthesized loads ahead of it. The glue that synthesis
# left at the top level (the readback multiplexers among it) is traced
# through as well, so that its paths take the units at their ends.
proc added {inst} {
  global synth_cell
  return [expr {![info exists synth_cell([plain_name $inst])] && [[$inst getMaster] getType] ne "BLOCK"}]
}

proc transparent {inst} {
  return [expr {[added $inst] || [regexp {^_\d+_$} [plain_name $inst]]}]
}

proc net_loads {net} {
  global loads_of
  set key [$net getId]
  if {[info exists loads_of($key)]} {
    return $loads_of($key)
  }
  set loads_of($key) {}
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[transparent $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend result [endpoint [plain_name $inst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result [port_endpoint [$bterm getName]]
    }
  }
  set loads_of($key) [lsort -unique $result]
  return $loads_of($key)
}

proc net_drivers {net} {
  global drivers_of
  set key [$net getId]
  if {[info exists drivers_of($key)]} {
    return $drivers_of($key)
  }
  set drivers_of($key) {}
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[transparent $inst]} {
      lappend result {*}[cell_drivers $inst]
    } else {
      lappend result [endpoint [plain_name $inst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend result [port_endpoint [$bterm getName]]
    }
  }
  set drivers_of($key) [lsort -unique $result]
  return $drivers_of($key)
}

proc cell_drivers {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result {*}[net_drivers [$iterm getNet]]
    }
  }
  return [lsort -unique $result]
}

proc cell_loads {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result {*}[net_loads [$iterm getNet]]
    }
  }
  return [lsort -unique $result]
}

# Classes
# A cell or net goes to the first class of this list whose rule its drivers
# and loads meet, so a buffer that serves several classes is counted once.
# The scan chain input of a flop (SCD) is left out of the data classes.
set classes {
  clock            "clock trees"
  spare            "spare cells"
  scan_en          "scan_en"
  evt_reset        "clk_evt resets"
  other_reset      "clk_rx and clk_ring resets"
  scan_chain       "scan chains"
  sram_read        "slice SRAM read data (port 1) into the slice"
  orderer_log      "orderer to the log SRAMs"
  readback         "register-file readback"
  slice_channels   "slice to its trigger channels"
  slice_orderer    "slice to the orderer"
  slice_internal   "inside one slice"
  orderer_internal "inside the orderer"
  channel_internal "inside the trigger channels of one slice"
  regfile_internal "inside the register file"
  writes           "register-file writes to the slices and channels"
  unloaded         "tie cells and their diodes left with no load"
  rest             "rest"
}

proc any_match {pattern labels} {
  return [expr {[lsearch -regexp $labels $pattern] >= 0}]
}
proc all_match {pattern labels} {
  return [expr {[llength $labels] > 0 && [lsearch -regexp -not $labels $pattern] < 0}]
}

proc path_class {kind drivers loads} {
  if {$kind eq "clock"} {
    return clock
  }
  if {$kind eq "spare"} {
    return spare
  }
  if {$kind in {scan scan_rsz} || "scan_en" in $drivers || "scan_en" in $loads} {
    return scan_en
  }
  if {$kind in {reset reset_rsz} || [all_match {^reset$} $loads]} {
    return [expr {[any_match {^rstsync_(rx|ring)$} $drivers] ? "other_reset" : "evt_reset"}]
  }
  if {[all_match {^clock$} $loads]} {
    return clock
  }
  if {[all_match {^scan_chain$} $loads]} {
    return scan_chain
  }
  set loads [lsearch -all -inline -not -exact $loads scan_chain]
  if {[llength $drivers] == 0 && [llength $loads] == 0} {
    # A tie cell whose pins another took over may keep only its diode
    return [expr {$kind in {ties antenna} ? "unloaded" : ""}]
  }
  if {[any_match {^sram\d+ dout1$} $drivers]} {
    return sram_read
  }
  if {"orderer" in $drivers && [any_match {^log$} $loads]} {
    return orderer_log
  }
  if {[any_match {^(log|sram\d+) dout0?$} $drivers] || ("regfile" in $loads && [any_match {^(slice\d+|chan\d+|orderer)$} $drivers])} {
    return readback
  }
  foreach driver $drivers {
    if {[regexp {^slice(\d+)$} $driver -> slice] && "chan$slice" in $loads} {
      return slice_channels
    }
  }
  if {[any_match {^slice\d+$} $drivers] && "orderer" in $loads} {
    return slice_orderer
  }
  set ends [lsort -unique [concat $drivers $loads]]
  if {[regexp {^slice(\d+)$} [lindex $ends 0] -> slice] && [all_match "^(slice$slice|sram$slice port1)\$" $ends]} {
    return slice_internal
  }
  if {[all_match {^orderer$} $ends]} {
    return orderer_internal
  }
  if {[regexp {^chan(\d+)$} [lindex $ends 0] -> slice] && [all_match "^chan$slice\$" $ends]} {
    return channel_internal
  }
  if {[all_match {^regfile$} $ends]} {
    return regfile_internal
  }
  if {[any_match {^(regfile|access)$} $drivers] && [any_match {^(slice\d+|sram\d+ port0|chan\d+)$} $loads]} {
    return writes
  }
  return rest
}

# Class of every cell that repair added, resized or removed
set kind_columns {
  setup    {rebuffer}
  remap    {remap}
  resized  {resized removed}
  slew     {slew}
  trees    {clock reset reset_rsz scan scan_rsz}
  other    {ports hold antenna ties spare}
}
foreach {column kinds} $kind_columns {
  foreach kind $kinds {
    set column_of($kind) $column
  }
}
foreach {class label} $classes {
  foreach {column kinds} $kind_columns {
    set class_area($class,$column) 0.0
  }
  set class_area($class) 0.0
  set class_cells($class) 0
  set class_changed($class) 0
  set class_wire($class) 0.0
}
array set rest_pairs {}
set unclassified {}

proc count_cell {name kind class cell_area} {
  global column_of class_area class_cells class_changed unclassified
  if {$class eq ""} {
    lappend unclassified "$name ($kind)"
    return
  }
  set column $column_of($kind)
  set class_area($class,$column) [expr {$class_area($class,$column) + $cell_area}]
  set class_area($class) [expr {$class_area($class) + $cell_area}]
  if {$kind eq "resized" || $cell_area < 0} {
    incr class_changed($class)
  } else {
    incr class_cells($class)
  }
}

proc note_rest {class drivers loads cell_area} {
  global rest_pairs
  if {$class ne "rest"} {
    return
  }
  set key "[join $drivers ,] -> [join [lsearch -all -inline -not -exact $loads scan_chain] ,]"
  set rest_pairs($key) [expr {([info exists rest_pairs($key)] ? $rest_pairs($key) : 0.0) + $cell_area}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match *__decap_* [$master getName]]} {
    continue
  }
  set name [plain_name $inst]
  if {[info exists kind_of($name)]} {
    set kind $kind_of($name)
    set drivers [cell_drivers $inst]
    set loads [cell_loads $inst]
    if {[llength $loads] == 0 && [$master getType] eq "CORE_ANTENNACELL"} {
      set net [[lindex [$inst getITerms] 0] getNet]
      set drivers [net_drivers $net]
      set loads [net_loads $net]
    }
    set cell_area [master_area $master]
  } else {
    set cell_area [expr {[master_area $master] - [synth_area $name $synth_cell($name)]}]
    if {abs($cell_area) <= 1e-6} {
      continue
    }
    set kind resized
    set drivers {}
    if {[transparent $inst]} {
      set drivers [cell_drivers $inst]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [endpoint $name [[$iterm getMTerm] getName]]
        }
      }
    }
    set loads [cell_loads $inst]
  }
  set class [path_class $kind $drivers $loads]
  count_cell $name $kind $class $cell_area
  note_rest $class $drivers $loads $cell_area
}

foreach name [array names synth_cell] {
  if {[dict exists $seen $name]} {
    continue
  }
  if {[info exists on_tree($name)]} {
    set kind $on_tree($name)
  } elseif {[regexp {__conb_\d+$} $synth_cell($name)]} {
    set kind ties
  } else {
    set kind removed
  }
  set drivers [list [endpoint $name X]]
  if {[regexp {^_\d+_$} $name]} {
    set drivers {}
    foreach net [expr {[info exists synth_inputs($name)] ? $synth_inputs($name) : {}}] {
      if {[info exists synth_driver($net)]} {
        lappend drivers [endpoint {*}$synth_driver($net)]
      }
    }
  }
  set loads {}
  foreach net [expr {[info exists synth_outputs($name)] ? $synth_outputs($name) : {}}] {
    foreach load [expr {[info exists synth_loads($net)] ? $synth_loads($net) : {}}] {
      lappend loads [endpoint {*}$load]
    }
    if {[regexp {^(scan_out|trig_pulse|trig_code|ring_out)} $net]} {
      lappend loads [port_endpoint $net]
    }
  }
  set loads [lsort -unique $loads]
  set cell_area [expr {-[synth_area $name $synth_cell($name)]}]
  set class [path_class $kind $drivers $loads]
  count_cell $name $kind $class $cell_area
  note_rest $class $drivers $loads $cell_area
}

if {[llength $unclassified] > 0} {
  foreach entry [lrange [lsort $unclassified] 0 19] {
    puts "no driver or load: $entry"
  }
  error "[llength $unclassified] cells reach no synthesized driver or load"
}

# Routed wire length by class
# Every signal net goes to the class of the cell that drives it, or, when a
# synthesized cell or a port drives it, to the class of its driver and loads.
set wire_file $out_dir/wire_length.csv
suppress_message GRT 239
suppress_message GRT 240
report_wire_length -net * -detailed_route -file $wire_file
set input [open $wire_file]
gets $input
array set net_length {}
while {[gets $input line] >= 0} {
  if {![regexp {^\S+ (\S+) ([0-9.eE+-]+) \d+$} $line -> net length]} {
    error "unparsed wire length line: $line"
  }
  set net_length($net) $length
}
close $input

set wire_total 0.0
set wire_unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length [expr {[info exists net_length([$net getName])] ? $net_length([$net getName]) : 0.0}]
  if {![info exists net_length([$net getName])]} {
    incr wire_unrouted
  }
  set kind ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [info exists kind_of([plain_name [$driver getInst]])]} {
    set kind $kind_of([plain_name [$driver getInst]])
  }
  set class [path_class $kind [net_drivers $net] [net_loads $net]]
  if {$class eq ""} {
    if {$length > 0} {
      error "routed net [$net getName] has no driver or load"
    }
    continue
  }
  set class_wire($class) [expr {$class_wire($class) + $length}]
  set wire_total [expr {$wire_total + $length}]
}
set file_total 0.0
foreach {net length} [array get net_length] {
  set file_total [expr {$file_total + $length}]
}
if {$file_total <= 0} {
  error "no routed wire in $wire_file"
}
if {abs($wire_total - $file_total) > 0.001 * $file_total} {
  error [format "classes hold %.0f um of the %.0f um of routed wire" $wire_total $file_total]
}

# Table by class
set class_sum 0.0
foreach {class label} $classes {
  set class_sum [expr {$class_sum + $class_area($class)}]
}
set rule [string repeat - 136]
puts ""
puts [format "%-48s %9s %9s %9s %9s %9s %9s %10s %7s %7s %9s" "Class" "setup" "remapped" "resized" \
  "slew" "trees" "other" "area um2" "added" "changed" "wire mm"]
puts $rule
foreach {class label} $classes {
  set row [format "%-48s" $label]
  foreach {column kinds} $kind_columns {
    append row [format " %9s" [group $class_area($class,$column)]]
  }
  append row [format " %10s %7d %7d %9.1f" [group $class_area($class)] $class_cells($class) \
    $class_changed($class) [expr {$class_wire($class) / 1000.0}]]
  puts $row
}
puts $rule
puts [format "%-48s %59s %10s %15s %9.1f" "total" "" [group $class_sum] "" [expr {$wire_total / 1000.0}]]
puts ""
puts [format "Wire: %.3f m over every routed net, %.3f m in the classes, %d nets without a route" \
  [expr {$file_total / 1e6}] [expr {$wire_total / 1e6}] $wire_unrouted]

puts ""
puts "Rest by drivers and loads, largest first:"
set pairs {}
foreach {key value} [array get rest_pairs] {
  lappend pairs [list $key $value]
}
foreach pair [lrange [lsort -real -decreasing -index 1 $pairs] 0 24] {
  puts [format "  %10s um2  %s" [group [lindex $pair 1]] [lindex $pair 0]]
}

# Spread of the slice logic, the channels and the orderer
# Synthesized cells only, with their centres in the final layout. The
# distances are Manhattan, from the middle of the dout1 pins of the slice's
# SRAM, which sit on its edge.
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![info exists synth_cell($name)]} {
    continue
  }
  if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.} $name -> slice]} {
    set unit "slice $slice"
  } elseif {[regexp {^gen_chan\[(\d+)\]\.} $name -> channel]} {
    set unit "channels [expr {$channel / 8}]"
  } elseif {[string match u_orderer.* $name]} {
    set unit orderer
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend unit_points($unit) [list $x $y]
}

proc spread {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set total 0.0
  foreach point $points {
    set total [expr {$total + abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
  }
  return [list $count [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] $cx $cy [expr {$total / $count}]]
}

proc pin_centre {inst pattern} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $xs] == 0} {
    error "no $pattern pins on [plain_name $inst]"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

if {![info exists unit_points(orderer)]} {
  error "no orderer cells in the layout"
}
lassign [spread $unit_points(orderer)] count x0 y0 x1 y1 cx cy mean
set orderer_centre [list $cx $cy]
set box_format "(%4.0f %4.0f) to (%4.0f %4.0f)"
set row_format "%-13s %6s  %-26s  %-12s %7s %9s %9s %9s"
puts ""
puts "Spread of synthesized cells in the final layout, um. Spread is the mean distance"
puts "of a cell from the centroid. Distances run from the middle of the slice SRAM's"
puts "dout1 pins (from the log SRAM's din0 pins for the orderer) and from the slice centroid."
puts [format $row_format Group cells "bounding box" centroid spread "dout1 to" "slice to" "to"]
puts [format $row_format "" "" "" "" "" centroid centroid orderer]
puts [string repeat - 104]
set ordered {}
foreach log {u_log_lo u_log_hi} {
  set macro [$block findInst $log.u_macro]
  if {$macro eq "NULL"} {
    error "no SRAM $log.u_macro"
  }
  lappend ordered [format "%.0f" [distance [pin_centre $macro din0*] $orderer_centre]]
}
puts [format $row_format orderer $count [format $box_format $x0 $y0 $x1 $y1] [format "(%.0f %.0f)" $cx $cy] \
  [format %.0f $mean] "[join $ordered " and "]" "" ""]
for {set slice 0} {[info exists unit_points(slice\ $slice)]} {incr slice} {
  set macro [$block findInst "gen_slice\\\[$slice\\\].u_slice.u_sram.u_macro"]
  if {$macro eq "NULL"} {
    error "no SRAM in slice $slice"
  }
  if {![info exists unit_points(channels\ $slice)]} {
    error "no channels of slice $slice"
  }
  set dout [pin_centre $macro dout1*]
  lassign [spread $unit_points(slice\ $slice)] count x0 y0 x1 y1 cx cy mean
  set slice_centre [list $cx $cy]
  puts [format $row_format "slice $slice" $count [format $box_format $x0 $y0 $x1 $y1] [format "(%.0f %.0f)" $cx $cy] \
    [format %.0f $mean] [format %.0f [distance $dout $slice_centre]] "" [format %.0f [distance $slice_centre $orderer_centre]]]
  lassign [spread $unit_points(channels\ $slice)] count x0 y0 x1 y1 cx cy mean
  puts [format $row_format "  channels" $count [format $box_format $x0 $y0 $x1 $y1] [format "(%.0f %.0f)" $cx $cy] \
    [format %.0f $mean] [format %.0f [distance $dout [list $cx $cy]]] [format %.0f [distance $slice_centre [list $cx $cy]]] \
    [format %.0f [distance [list $cx $cy] $orderer_centre]]]
  puts [format $row_format "  dout1 pins" "" "" [format "(%.0f %.0f)" {*}$dout] "" "" "" ""]
}
if {$slice == 0} {
  error "no slice cells in the layout"
}

if {abs($class_sum - $growth) > 0.001 * abs($growth)} {
  error [format "classes add up to %.1f um2, growth is %.1f um2" $class_sum $growth]
}
puts [format "Growth by class: %.0f um2 in the classes, %.0f um2 of growth" $class_sum $growth]
