# Standard-cell area of the final layout against the synthesized netlist, by kind

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc buffer_kind {cell} {
  return [regexp {__(clk)?(buf|bufbuf|inv|bufinv)_\d+$} $cell]
}

# Synthesized netlist
# Instances with their cells, and the pins of buffers, inverters and of
# every asynchronous reset or set, which is all the tree search below needs
set netlist [open $::env(SYNTH_NETLIST)]
set inst ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
    set inst $name
    set synth_cell($inst) $cell
    set buffer [buffer_kind $cell]
  } elseif {$inst ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim [string map {\\ ""} $net]]
    if {$pin in {RESET_B SET_B}} {
      set reset_net($net) 1
    } elseif {$buffer && $pin eq "A"} {
      set buffer_input($inst) $net
      lappend buffer_loads($net) $inst
    } elseif {$buffer && $pin in {X Y}} {
      set buffer_driving($net) $inst
      set buffer_output($inst) $net
    }
  } elseif {[regexp {^\s*\);} $line]} {
    set inst ""
  }
}
close $netlist
if {[array size synth_cell] == 0} {
  error "no standard cells in $::env(SYNTH_NETLIST)"
}

# Synthesized buffers and inverters of the reset and scan_en nets, which the
# scan stitch takes out before it builds its own trees: back from every reset
# pin, forward from the scan_en port
set pending [array names reset_net]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[info exists buffer_driving($net)] && ![info exists on_tree($buffer_driving($net))]} {
    set on_tree($buffer_driving($net)) reset
    lappend pending $buffer_input($buffer_driving($net))
  }
}
set pending {scan_en}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach load [expr {[info exists buffer_loads($net)] ? $buffer_loads($net) : {}}] {
    if {![info exists on_tree($load)] && [info exists buffer_output($load)]} {
      set on_tree($load) scan
      lappend pending $buffer_output($load)
    }
  }
}

# Synthesized area counts every flop at its scan twin, as the floorplan does
proc synth_area {name cell} {
  global db
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $cell -> kind] && ![regexp {^u_clkctl_(rx|evt)[./]} $name]} {
    set cell sky130_fd_sc_hd__s$kind
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "cell $cell of $name is in no library"
  }
  return [master_area $master]
}

# Kinds, in the order of the table
set kinds {
  clock      "clock trees"
  reset      "reset trees"
  reset_rsz  "reset nets, repair buffers"
  scan       "scan_en tree, chain port buffers"
  scan_rsz   "scan_en net, repair buffers"
  resized    "setup and slew repair, synthesized cells resized"
  removed    "setup and slew repair, synthesized cells removed"
  rebuffer   "setup repair, buffers added"
  remap      "setup repair, logic remapped"
  slew       "slew, load and wire length repair"
  ports      "port buffers"
  hold       "hold buffers"
  antenna    "antenna diodes and buffers"
  ties       "tie cells"
  spare      "spare cells"
  other      "other"
}
foreach {kind label} $kinds {
  set added($kind) 0
  set dropped($kind) 0
  set changed($kind) 0
  set area($kind) 0.0
}
set unknown {}

# Added cells by the names that each step gives them. Clock trees come from
# the clock tree step (clkbuf), the clk_evt trunk and controller buffers and
# the branch delays. The scan stitch names its trees and chain port buffers.
# The repair steps name theirs after the repair, and the router's antenna
# repair adds diodes and, where a diode will not do, buffers.
set patterns {
  hold       {^hold\d+$}
  antenna    {^(ANTENNA_\d+|antbuf\d+|antload\d+)$}
  clock      {^(clkbuf_|clkload\d|clk_evt_trunk_|u_clk\w+_clock_buffer$|clock_delay_\d+$)}
  reset      {^reset_\d+_}
  scan       {^(scan_en_|scan_(in|out)_buffer_\d+$)}
  ports      {^(input|output)\d+$}
  rebuffer   {^(rebuffer|split|clone)\d+$}
  remap      {^remap\d+$}
  slew       {^(load_slew|max_cap|max_length|wire)\d+$}
}

proc classify_added {inst} {
  global patterns
  set name [plain_name $inst]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return antenna
  }
  foreach {kind pattern} $patterns {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[regexp {__conb_\d+$} [$master getName]]} {
    return ties
  }
  return other
}

# Final layout
set final_area 0.0
set final_count 0
set tap_area 0.0
set tap_count 0
set seen [dict create]
array set kind_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || $type eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
    continue
  }
  set cell_area [master_area $master]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $cell_area}]
    incr tap_count
    continue
  }
  set final_area [expr {$final_area + $cell_area}]
  incr final_count
  set name [plain_name $inst]
  if {[info exists synth_cell($name)]} {
    dict set seen $name 1
    set delta [expr {$cell_area - [synth_area $name $synth_cell($name)]}]
    if {abs($delta) > 1e-6} {
      set area(resized) [expr {$area(resized) + $delta}]
      incr changed(resized)
    }
    continue
  }
  set kind [classify_added $inst]
  set kind_of($name) $kind
  set added_inst($name) $inst
  set area($kind) [expr {$area($kind) + $cell_area}]
  incr added($kind)
  if {$kind eq "other"} {
    lappend unknown "$name ([$master getName])"
  }
}

# Repair buffers on the tree nets: forward from each tree buffer's output,
# and back from the tree's input to the cell that drives the reset
proc repair_buffer {inst} {
  global kind_of
  set name [plain_name $inst]
  return [expr {[info exists kind_of($name)] && $kind_of($name) in {rebuffer slew} && [buffer_kind [[$inst getMaster] getName]]}]
}
proc move_to_tree {inst kind} {
  global kind_of area added
  set name [plain_name $inst]
  set cell_area [master_area [$inst getMaster]]
  set area($kind_of($name)) [expr {$area($kind_of($name)) - $cell_area}]
  incr added($kind_of($name)) -1
  set area($kind) [expr {$area($kind) + $cell_area}]
  incr added($kind)
  set kind_of($name) $kind
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set forward {}
set backward {}
foreach name [array names kind_of] {
  if {$kind_of($name) in {reset scan} && [regexp {^(reset|scan_en)_} $name]} {
    set inst $added_inst($name)
    lappend forward [list [output_net $inst] $kind_of($name)_rsz]
    lappend backward [list [[$inst findITerm A] getNet] $kind_of($name)_rsz]
  }
}
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net ne "NULL"} {
  lappend forward [list $port_net scan_rsz]
}
while {[llength $forward] > 0} {
  lassign [lindex $forward end] net kind
  set forward [lreplace $forward end end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repair_buffer $inst]} {
      move_to_tree $inst $kind
      lappend forward [list [output_net $inst] $kind]
    }
  }
}
while {[llength $backward] > 0} {
  lassign [lindex $backward end] net kind
  set backward [lreplace $backward end end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [repair_buffer [$driver getInst]]} {
    move_to_tree [$driver getInst] $kind
    lappend backward [list [[[$driver getInst] findITerm A] getNet] $kind]
  }
}

# Synthesized cells that the layout no longer holds
set synth_total 0.0
foreach name [array names synth_cell] {
  set cell $synth_cell($name)
  set cell_area [synth_area $name $cell]
  set synth_total [expr {$synth_total + $cell_area}]
  if {[dict exists $seen $name]} {
    continue
  }
  if {[info exists on_tree($name)]} {
    set kind $on_tree($name)
  } elseif {[regexp {__conb_\d+$} $cell]} {
    set kind ties
  } else {
    set kind removed
  }
  set area($kind) [expr {$area($kind) - $cell_area}]
  incr dropped($kind)
}

# Repair buffers on the wires of the slice SRAMs, through chains of buffers
# from each pin. Port 1 wires belong to one SRAM each and are counted by its
# row from the north. Port 0 nets are shared by every slice.
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^gen_slice\[} [plain_name $inst]]} {
    lappend sram_rows [[$inst getBBox] yMin]
  }
}
set sram_rows [lsort -integer -decreasing -unique $sram_rows]
array set wire_area {}
array set wire_count {}
set counted [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {^gen_slice\[} [plain_name $inst]]} {
    continue
  }
  set row [lsearch -exact $sram_rows [[$inst getBBox] yMin]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {(\d)(\[\d+\])?$} [[$iterm getMTerm] getName] -> port]} {
      continue
    }
    set key [expr {$port == 1 ? "row $row" : "port 0"}]
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lreplace $pending end end]
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        if {[repair_buffer $buffer] && ![dict exists $counted [plain_name $buffer]]} {
          dict set counted [plain_name $buffer] 1
          set wire_area($key) [expr {([info exists wire_area($key)] ? $wire_area($key) : 0.0) + [master_area [$buffer getMaster]]}]
          incr wire_count($key)
          lappend pending [output_net $buffer] [[$buffer findITerm A] getNet]
        }
      }
    }
  }
}

# Table
set growth [expr {$final_area - $synth_total}]
set sum 0.0
foreach {kind label} $kinds {
  set sum [expr {$sum + $area($kind)}]
}
proc group {value} {
  set sign [expr {$value < 0 ? "-" : ""}]
  set digits [format %.0f [expr {abs($value)}]]
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $sign$digits
}
set rule [string repeat - 98]
puts [format "%-50s %8s %8s %8s %11s %8s" "Kind" "added" "removed" "resized" "area um2" "growth"]
puts $rule
puts [format "%-50s %8s %8s %8s %11s %8s" "synthesized netlist, flops at their scan twin" \
  [group [array size synth_cell]] "" "" [group $synth_total] ""]
foreach {kind label} $kinds {
  puts [format "%-50s %8s %8s %8s %11s %7.1f%%" $label [group $added($kind)] [group $dropped($kind)] \
    [group $changed($kind)] [group $area($kind)] [expr {100.0 * $area($kind) / $growth}]]
}
puts $rule
puts [format "%-50s %8s %8s %8s %11s %7.1f%%" "growth" "" "" "" [group $growth] [expr {100.0 * $growth / $synth_total}]]
puts [format "%-50s %8s %8s %8s %11s %8s" "final layout, taps and fillers excluded" [group $final_count] "" "" \
  [group $final_area] ""]
puts [format "%-50s %8s %8s %8s %11s %8s" "taps, not counted as cells" [group $tap_count] "" "" [group $tap_area] ""]
puts ""
puts "The growth column gives each kind's share of the growth, and the growth line"
puts "its share of the synthesized area."
foreach entry [lrange [lsort $unknown] 0 19] {
  puts "unclassified: $entry"
}

puts ""
puts "Setup and slew repair buffers on the slice SRAM wires, within the kinds above:"
set keys {}
for {set row 0} {$row < [llength $sram_rows]} {incr row} {
  lappend keys "row $row"
}
foreach key [concat $keys [list "port 0"]] {
  set label [expr {$key eq "port 0" ? "port 0, all slices" : "port 1, SRAM $key from the north"}]
  puts [format "  %-34s %6s buffers %8s um2" $label [expr {[info exists wire_count($key)] ? $wire_count($key) : 0}] \
    [group [expr {[info exists wire_area($key)] ? $wire_area($key) : 0.0}]]]
}

# Every cell must land in exactly one kind
if {abs($sum - $growth) > 0.01} {
  error [format "kinds add up to %.2f um2, growth is %.2f um2" $sum $growth]
}
puts [format "Cell growth: %.0f um2 to %.0f um2 (+%.1f%%), the kinds add up exactly" \
  $synth_total $final_area [expr {100.0 * $growth / $synth_total}]]
