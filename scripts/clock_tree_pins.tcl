# Pins of a clock tree, found from the database by walking its nets

proc tree_plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Input pins below a net, and the nets passed on the way. The walk goes
# through buffers, inverters, delay cells, clock gates and clock muxes; the
# other pins that it meets are the tree's sinks, antenna diodes aside.
proc tree_walk {net} {
  set sinks {}
  set nets {}
  set seen [dict create $net 1]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[regexp {__(clk)?(bufbuf|buf|bufinv|inv|invlp|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$|__s?dlclkp_|__or2_} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
            dict set seen [$output getNet] 1
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $nets]
}

# Register clock pins of a clock domain, below the output of its controller
proc domain_sinks {block controller} {
  set root [[[$block findInst $controller.u_clock_or] findITerm X] getNet]
  return [lindex [tree_walk $root] 0]
}

# Timing pins by full name, for the pins of a list of iterms
proc timing_pins {iterms} {
  set wanted [dict create]
  foreach iterm $iterms {
    dict set wanted "[tree_plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" 1
  }
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[dict exists $wanted [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $wanted]} {
    error "found [llength $pins] of [dict size $wanted] clock tree pins in the timing graph"
  }
  return $pins
}
