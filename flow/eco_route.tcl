# Routing of the nets that an ECO changed, with every other wire held
#
# The router may move a routed neighbour to make way. So that none moves,
# each held net's wire is set aside for the route and stands in as fixed
# special wiring of the same shapes. Only the changed nets are then routed,
# below met4, and the held wires go back unchanged.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

# Changed nets
set changed {}
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
  lassign $line name kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    foreach candidate [$block getNets] {
      if {[plain $candidate] eq $name} {
        set net $candidate
      }
    }
  }
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  dict set changed [$net getId] $net
}
close $list
puts "ECO route: [dict size $changed] changed nets"

# Held wires become fixed special wiring
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getId]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "ECO route: [expr {[llength $held] / 2}] nets held as $boxes fixed shapes"

# Route the changed nets below met4
# The global router checks every pin, the SRAMs' met4 pins too, so met4
# stays in its range with no capacity.
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 $::env(ECO_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ECO_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ECO_ADJUST_MET3)
set_global_routing_layer_adjustment met4 1.0

# Changed nets are kept below met4. One that keeps a wire on met4 and only
# gains a pin keeps its layers, or the router would take its met4 down.
proc on_met4 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met4"} {
      return 1
    }
  }
  return 0
}

set below_met4 {}
dict for {id net} $changed {
  if {[on_met4 $net]} {
    puts "ECO route: [plain $net] keeps its met4 wire"
  } else {
    lappend below_met4 [$net getName]
  }
}

# Global and detailed route of the changed nets, by the router's own
# commands, with antennas mended by metal alone
source $::env(ECO_ROUTE_TCL)

# Held wires back
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

write_db $::env(ECO_OUT)
