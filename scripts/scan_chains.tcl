# Scan chains of the final layout, as lines "chain INDEX LENGTH INVERTED"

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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# Each chain runs from scan_in to the first SCD pin, and from each flop's Q
# to the next SCD pin or to its scan_out. Every scan flop must be on one.
set out [open $::env(CHAINS) w]
set visited [dict create]
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set length 0
  set inverted 0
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
    set output [$object findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "chain $chain: [plain_name $object] ([[$object getMaster] getName]) drives nothing from Q"
    }
    set net [$output getNet]
  }
  puts $out "chain $chain $length $inverted"
  puts "Scan: chain $chain, $length flops[expr {$inverted ? ", inverted" : ""}]"
  incr total $length
}
close $out
if {$total != $scan_flops} {
  error "the chains hold $total flops of $scan_flops scan flops"
}
puts "Scan: 16 chains hold all $total scan flops"
