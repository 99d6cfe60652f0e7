# Slice regions ahead of global placement
#
# Each slice is placed in three parts. The read capture of port 1, the
# prefetch, the queue, the head compare and the fire register fill the
# channel above the slice SRAM, whose top edge carries the port 1 data. The
# read capture of port 0 sits under its bottom edge, beside the port 0 data.
# Both are inclusive regions, which other cells may share once placed. The
# channel configuration, the decision and the output registers go to the
# channel band with the slice's trigger channels, and only the fire register
# and the head entry's vernier bits cross from the SRAM to the band.
#
# The band gets no region. The global placer keeps every other cell out of a
# region, and regions over the band pushed the register file's readback and
# the orderer's inputs out of it, which overflowed the trial routes (run
# R21).

global block dbu part
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Registers by part
# Registers not named here, the readback of the channel configuration
# among them, belong to the band.
proc register_part {name} {
  if {![regexp {^gen_slice\[\d+\]\.u_slice\.([a-z_0-9]+)(\.([a-z_0-9]+))?} $name -> register -> field]} {
    return ""
  }
  if {$register eq "u_sram"} {
    return [expr {[string match p0_* $field] ? "port0" : "prefetch"}]
  }
  if {$register in {window_count reading read_index fetch_valid_1 fetch_valid_2
                    have_last last_offset order_error queue_entry queue_valid
                    fire fire_mask fire_vernier rec_valid rec_vernier}} {
    return prefetch
  }
  return ""
}

# Fan-in cone of a pin inside one slice, stopping at registers, macros and
# the slice's edge
proc mark_cone {iterm prefix side} {
  global part
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set iterm [lindex $pending end]
    set pending [lreplace $pending end end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [$master isSequential]} {
        continue
      }
      set name [plain_name $inst]
      if {[string first $prefix $name] != 0 || [info exists part($name)]} {
        continue
      }
      set part($name) $side
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
}

proc mark_inputs {inst prefix side} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      mark_cone $iterm $prefix $side
    }
  }
}

# Slices, their SRAMs and their channels
set slices {}
set band_members {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match "gen_chan\\\[*" $name]} {
    lappend band_members $inst
  } elseif {[regexp {^gen_slice\[(\d+)\]\.} $name -> slice]} {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set sram($slice) $inst
    } else {
      lappend members($slice) $inst
    }
    if {$slice ni $slices} {
      lappend slices $slice
    }
  }
}
set slices [lsort -integer $slices]
if {[llength $slices] == 0} {
  error "no slice found"
}

# Parts
# Registers first, then the cones of the prefetch registers and of the
# SRAM's inputs. A cell in more than one cone keeps the first part it got.
foreach slice $slices {
  if {![info exists sram($slice)]} {
    error "slice $slice has no SRAM"
  }
  set prefix "gen_slice\[$slice\]."
  foreach inst $members($slice) {
    if {[[$inst getMaster] isSequential]} {
      set side [register_part [plain_name $inst]]
      if {$side ne ""} {
        set part([plain_name $inst]) $side
      }
    }
  }
  foreach inst $members($slice) {
    if {[[$inst getMaster] isSequential] && [info exists part([plain_name $inst])]} {
      mark_inputs $inst $prefix $part([plain_name $inst])
    }
  }
  mark_inputs $sram($slice) $prefix prefetch
}

# Boxes
# The prefetch box spans the SRAM's width above its top edge, the port 0
# box under its bottom edge.
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set prefetch_depth [expr {round($::env(SLICE_PREFETCH_DEPTH) * $dbu)}]
set port0_depth [expr {round($::env(SLICE_PORT0_DEPTH) * $dbu)}]
set core [$block getCoreArea]

foreach slice $slices {
  set box [$sram($slice) getBBox]
  set boxes($slice,prefetch) [list [$box xMin] [expr {[$box yMax] + $halo}] \
    [$box xMax] [expr {[$box yMax] + $halo + $prefetch_depth}]]
  set boxes($slice,port0) [list [$box xMin] [expr {[$box yMin] - $halo - $port0_depth}] \
    [$box xMax] [expr {[$box yMin] - $halo}]]

}

# No box may reach an SRAM's halo or another box
set all_boxes {}
foreach slice $slices {
  foreach side {prefetch port0} {
    lappend all_boxes [list "slice $slice $side" {*}$boxes($slice,$side)]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend all_boxes [list "the halo of [plain_name $inst]" [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  }
}
foreach first $all_boxes {
  lassign $first name x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    if {[string match "slice*" $name]} {
      error "the region of $name leaves the core"
    }
  }
  foreach second $all_boxes {
    lassign $second other u0 v0 u1 v1
    if {$other eq $name || ![string match "slice*" $name]} {
      continue
    }
    if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
      error "the region of $name overlaps $other"
    }
  }
}

# Regions and groups
proc make_region {name box insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc microns {box} {
  global dbu
  return [join [lmap value $box {format %.1f [expr {$value / double($dbu)}]}] " "]
}

foreach slice $slices {
  foreach side {prefetch port0 band} {
    set insts($side) {}
    set area($side) 0.0
  }
  foreach inst $members($slice) {
    set name [plain_name $inst]
    set side [expr {[info exists part($name)] ? $part($name) : "band"}]
    lappend insts($side) $inst
    set area($side) [expr {$area($side) + [cell_area $inst]}]
  }
  foreach side {prefetch port0} {
    make_region "slice_${slice}_$side" $boxes($slice,$side) $insts($side)
  }
  puts [format "Slice regions: slice %d prefetch %.0f um2 in %s, port 0 %.0f um2 in %s, band %.0f um2" \
    $slice $area(prefetch) [microns $boxes($slice,prefetch)] $area(port0) [microns $boxes($slice,port0)] $area(band)]
}

