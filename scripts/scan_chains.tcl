# Scan chains of the final layout, as lines "chain INDEX LENGTH INVERTED", and
# with ORDER set a description of each chain's ports, clock domain and flops

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[plain_name $inst] has no output"
}

# Where a net leads through buffers, inverters and delay cells: SCD pins and
# scan_out ports, each with the number of inversions on the way, mod 2
proc scan_ends {net} {
  set ends {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain_name $bterm]]} {
        lappend ends [list port [plain_name $bterm] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend ends [list flop $inst $parity]
      } elseif {[regexp {__(bufbuf|buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $cell]} {
        lappend pending [list [output_net $inst] $parity]
      } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $cell]} {
        lappend pending [list [output_net $inst] [expr {1 - $parity}]]
      }
    }
  }
  return $ends
}

# Clock ports behind a clock pin, through the tree, the clock gates' clock
# inputs and the data inputs of muxes, memoized by net
set clock_sources [dict create]
proc clock_ports {net} {
  global clock_sources
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $clock_sources $net]} {
    return [dict get $clock_sources $net]
  }
  dict set clock_sources $net {}
  set ports [lmap bterm [$net getBTerms] {plain_name $bterm}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set inputs [list $clock_input]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] ni {S S0 S1}} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set clock_sources $net $ports
  return $ports
}

# The functional clock of a flop: its clock ports less scan_clk
proc clock_domain {flop} {
  set ports [clock_ports [[$flop findITerm CLK] getNet]]
  set functional [lsearch -all -inline -not $ports scan_clk]
  return [expr {[llength $functional] == 1 ? [lindex $functional 0] : "unknown([join $ports ,])"}]
}

# Spare scan flops stay out of the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [plain_name $inst]]} {
    incr scan_flops
  }
}

# Each chain runs from scan_in to the first SCD pin, and from each flop's Q
# to the next SCD pin or to its scan_out. Every scan flop must be on one.
set out [open $::env(CHAINS) w]
set visited [dict create]
set orders [dict create]
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set length 0
  set inverted 0
  set flops {}
  while {1} {
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      error "chain $chain: after $length flops the path leads to [llength $ends] scan inputs or ports: [lmap end $ends {expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [plain_name [lindex $end 1]]}}]"
    }
    lassign [lindex $ends 0] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $object"
      }
      break
    }
    if {[dict exists $visited $object]} {
      error "chain $chain passes [plain_name $object] a second time"
    }
    dict set visited $object 1
    incr length
    lappend flops [list $object $inverted]
    set output [$object findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "chain $chain: [plain_name $object] ([[$object getMaster] getName]) drives nothing from Q"
    }
    set net [$output getNet]
  }
  puts $out "chain $chain $length $inverted"
  dict set orders $chain [list $flops $inverted]
  puts "Scan: chain $chain, $length flops[expr {$inverted ? ", inverted" : ""}]"
  incr total $length
}
close $out
if {$total != $scan_flops} {
  error "the chains hold $total flops of $scan_flops scan flops"
}
puts "Scan: 16 chains hold all $total scan flops"

# Description of the chains
if {[info exists ::env(ORDER)]} {
  set out [open $::env(ORDER) w]
  puts $out "# balaton_evr scan chains, written by scripts/scan_chains.tcl from the final layout"
  puts $out "#"
  puts $out "# Every chain shifts on scan_clk while test_mode and scan_en are high, one"
  puts $out "# bit per rising edge. Each chain starts with a line"
  puts $out "#"
  puts $out "#   chain INDEX SCAN_IN SCAN_OUT DOMAIN LENGTH INVERTED"
  puts $out "#"
  puts $out "# with the functional clock domain of its flops, its number of flops, and"
  puts $out "# 1 in INVERTED where a bit leaves at scan_out inverted from how it entered"
  puts $out "# at scan_in. Its flops follow, one a line, from the flop next to scan_in"
  puts $out "# to the flop next to scan_out:"
  puts $out "#"
  puts $out "#   POSITION INSTANCE CELL INVERTED"
  puts $out "#"
  puts $out "# where INVERTED is 1 if the flop holds the inverse of the bit that entered"
  puts $out "# at scan_in. The flop at position LENGTH drives scan_out, so the bit that"
  puts $out "# enters at the first edge shows at scan_out after LENGTH edges."
  set mixed 0
  dict for {chain order} $orders {
    lassign $order flops inverted
    set domains [lsort -unique [lmap flop $flops {clock_domain [lindex $flop 0]}]]
    if {[llength $domains] != 1} {
      incr mixed
    }
    puts $out ""
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [join $domains ,] [llength $flops] $inverted"
    set position 0
    foreach flop $flops {
      lassign $flop inst parity
      puts $out "  [incr position] [plain_name $inst] [[$inst getMaster] getName] $parity"
    }
    puts "Scan: chain $chain in [join $domains {, }]"
  }
  close $out
  if {$mixed > 0} {
    error "$mixed chains hold flops of more than one clock domain"
  }
}
