# Floorplan steps that need the flow's rows: soft blockages over the channels
# between stacked SRAMs, and the clock controllers' cells beside their pins
#
# Both would change how the flow cuts its rows, so they come once the rows
# exist: a soft blockage would be cut like a hard one, and a row that holds a
# fixed cell would not be cut at the keep-out.

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Channel blockages
# Where two SRAMs face each other across a channel, their data buses meet.
# The global placer leaves these channels to the wires, while buffers from
# repair may still go there.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [$inst getBBox]
  }
}

set widest [expr {round($::env(SRAM_CHANNEL) * 2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set channels 0
foreach lower $srams {
  foreach upper $srams {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    if {$gap > 0 && $gap < $widest && $x1 > $x0} {
      set blockage [odb::dbBlockage_create $block $x0 [$lower yMax] $x1 [$upper yMin]]
      $blockage setSoft
      incr channels
    }
  }
}
puts "Floorplan: soft blockages over $channels channels between SRAMs"

# Clock controllers
# Each controller's own flops, gates and OR sit in one row beside its clock
# pin, ahead of every sink of the domain, and stay there. Left to the placer,
# the flops went to the test pins and put 2 mm of wire on the clock port.
proc place_beside_pin {pin prefix} {
  global block
  set box [[$block findBTerm $pin] getBBox]
  set row [lindex [$block getRows] 0]
  set site_w [[$row getSite] getWidth]
  set row_h [[$row getSite] getHeight]
  set core [$block getCoreArea]
  if {[$box xMin] <= [$core xMin]} {
    set x [$core xMin]
    set y [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_h * $row_h}]
    set step 1
  } else {
    set x [expr {[$core xMin] + ([$box xMin] - [$core xMin]) / $site_w * $site_w - 4 * $site_w}]
    set y [$core yMin]
    set step -1
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $prefix* $name] || ![regexp {__(s?dlclkp|or2|mux2|e?df\w+)_} [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$step < 0} {
      set x [expr {$x - $width - 2 * $site_w}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$step > 0} {
      set x [expr {$x + $width + 2 * $site_w}]
    }
  }
}
place_beside_pin clk_rx u_clkctl_rx.
place_beside_pin clk_evt u_clkctl_evt.
place_beside_pin clk_ring u_clkmux_ring.

