# Area open to the placer, found in a layout database as the floorplan made it
#
# Boxes are lists {x0 y0 x1 y1} in database units.

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 > $x0 && $y1 > $y0 ? double($x1 - $x0) * ($y1 - $y0) : 0.0}]
}

proc clip_box {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# Area of the union of boxes within limit, over the grid of their edges
proc union_area {boxes limit} {
  set clipped {}
  set xs {}
  set ys {}
  foreach box $boxes {
    set box [clip_box $box $limit]
    if {[box_area $box] > 0} {
      lappend clipped $box
      lappend xs [lindex $box 0] [lindex $box 2]
      lappend ys [lindex $box 1] [lindex $box 3]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# SRAMs with their halos: the hard placement blockage that holds each one
proc sram_halos {block} {
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set halo ""
    foreach blockage [$block getBlockages] {
      lassign [box_of [$blockage getBBox]] bx0 by0 bx1 by1
      if {![$blockage isSoft] && $bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1
          && ($halo eq "" || [box_area [list $bx0 $by0 $bx1 $by1]] < [box_area $halo])} {
        set halo [list $bx0 $by0 $bx1 $by1]
      }
    }
    if {$halo eq ""} {
      error "SRAM [$inst getName] has no halo"
    }
    lappend halos [string map {\\ ""} [$inst getName]] $halo
  }
  return $halos
}

# Wire channels: the soft blockages, which keep the global placer out
proc wire_channels {block} {
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend channels [box_of [$blockage getBBox]]
    }
  }
  return $channels
}

# PLL keep-out: the obstruction at the south-east corner of the die
proc keep_out {block} {
  set die [$block getDieArea]
  set keep_out ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      set keep_out [box_of $box]
    }
  }
  return $keep_out
}

# The core less the SRAMs with their halos, the wire channels and the keep-out
proc open_area {block} {
  set core [box_of [$block getCoreArea]]
  set keep_out [keep_out $block]
  set channels [wire_channels $block]
  if {$keep_out eq "" || [llength $channels] == 0} {
    error "no keep-out or no wire channels in the floorplan"
  }
  set closed [concat [dict values [sram_halos $block]] $channels [list $keep_out]]
  return [expr {[box_area $core] - [union_area $closed $core]}]
}
