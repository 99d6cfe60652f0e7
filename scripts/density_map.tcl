# Standard-cell density in bins of about 50 um, with the floorplan's regions

source [file join [file dirname [info script]] open_area.tcl]

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out_dir $::env(DENSITY_DIR)
file mkdir $out_dir

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Bins of whole rows and sites from the core origin
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set bin_w [expr {max(1, round(50.0 * $dbu / [$site getWidth])) * [$site getWidth]}]
set bin_h [expr {max(1, round(50.0 * $dbu / [$site getHeight])) * [$site getHeight]}]
set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(double($core_x1 - $core_x0) / $bin_w))}]
set rows [expr {int(ceil(double($core_y1 - $core_y0) / $bin_h))}]

# Closed to cells: the SRAMs, their halos and the keep-out's placement
# blockage. The wire channels stay open, since repair places buffers there.
set halos [sram_halos $block]
set closed [dict values $halos]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend closed [box_of [$blockage getBBox]]
  }
}
set keep_out [keep_out $block]
set channels [wire_channels $block]
if {$keep_out eq ""} {
  error "no keep-out obstruction in $::env(FINAL_DB)"
}

# Regions, from the SRAMs and the keep-out
# The slice array runs from the west edge of the core to the halos of its
# east column, and from the log SRAMs' halos to the halos of its north row.
# The channel band lies above it, the orderer strip east of it above the
# keep-out, and the south band below it.
set array_x1 $core_x0
set array_y0 $core_y0
set array_y1 $core_y0
foreach {name halo} $halos {
  lassign $halo x0 y0 x1 y1
  if {[regexp {^gen_slice\[} $name]} {
    set array_x1 [expr {max($array_x1, $x1)}]
    set array_y1 [expr {max($array_y1, $y1)}]
  } else {
    set array_y0 [expr {max($array_y0, $y1)}]
  }
}
if {$array_y1 <= $array_y0} {
  error "no slice SRAMs above the log SRAMs"
}
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1

# The decoder's cells: the box that holds the middle 90% of them each way
set decoder_x {}
set decoder_y {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_decoder|u_ebuf)\.} [plain_name $inst]]} {
    lassign [$inst getLocation] x y
    lappend decoder_x $x
    lappend decoder_y $y
  }
}
if {[llength $decoder_x] == 0} {
  error "no decoder cells in $::env(FINAL_DB)"
}
set decoder_x [lsort -integer $decoder_x]
set decoder_y [lsort -integer $decoder_y]
set low [expr {int(0.05 * [llength $decoder_x])}]
set high [expr {int(0.95 * [llength $decoder_x])}]
set decoder [list [lindex $decoder_x $low] [lindex $decoder_y $low] [lindex $decoder_x $high] [lindex $decoder_y $high]]

proc region_of {x y} {
  global array_x1 array_y0 array_y1 keep_x0 keep_y1 decoder
  lassign $decoder dx0 dy0 dx1 dy1
  if {$x >= $keep_x0 && $y < $keep_y1} {
    return keep-out
  } elseif {$y >= $array_y1} {
    return "channel band"
  } elseif {$x < $array_x1 && $y >= $array_y0} {
    return "slice columns"
  } elseif {$x >= $array_x1 && $y >= $keep_y1} {
    return "orderer strip"
  } elseif {$x >= $dx0 && $x <= $dx1 && $y >= $dy0 && $y <= $dy1} {
    return decoder
  }
  return "south band"
}

# Free area of each bin
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {$core_x0 + $column * $bin_w}]
    set y0 [expr {$core_y0 + $row * $bin_h}]
    set bin [clip_box [list $x0 $y0 [expr {$x0 + $bin_w}] [expr {$y0 + $bin_h}]] $core]
    set bin_box($column,$row) $bin
    set free($column,$row) [expr {[box_area $bin] - [union_area $closed $bin]}]
    set cells($column,$row) 0.0
  }
}

# Cell area into the bins it covers. Taps, fillers and decaps do not count.
# Each bin also records the unit with the most cell area in it, by the first
# level of the synthesized hierarchy.
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [string match *__decap_* [$master getName]]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [plain_name $inst]
  if {![regexp {^(\w+)(\[\d+\])?\.} $name -> unit]} {
    set unit [expr {[regexp {^_\d+_$} $name] ? "top" : "added"}]
  }
  for {set column [expr {max(0, ($x0 - $core_x0) / $bin_w)}]} {$column <= min($columns - 1, ($x1 - 1 - $core_x0) / $bin_w)} {incr column} {
    for {set row [expr {max(0, ($y0 - $core_y0) / $bin_h)}]} {$row <= min($rows - 1, ($y1 - 1 - $core_y0) / $bin_h)} {incr row} {
      set part [box_area [clip_box $box $bin_box($column,$row)]]
      set cells($column,$row) [expr {$cells($column,$row) + $part}]
      set key $column,$row,$unit
      set unit_area($key) [expr {[info exists unit_area($key)] ? $unit_area($key) + $part : $part}]
    }
  }
}
array set unit_of {}
array set unit_best {}
foreach key [array names unit_area] {
  lassign [split $key ,] column row unit
  if {$unit ne "added" && (![info exists unit_best($column,$row)] || $unit_area($key) > $unit_best($column,$row))} {
    set unit_best($column,$row) $unit_area($key)
    set unit_of($column,$row) $unit
  }
}

# Map
# A bin takes the region of its centre, or of its north-west corner where
# the centre falls in the keep-out.
set bin_area [expr {double($bin_w) * $bin_h}]
set csv [open [file join $out_dir density.csv] w]
puts $csv "# Written by scripts/density_map.tcl from $::env(FINAL_DB)"
puts $csv "x0_um,y0_um,x1_um,y1_um,free_um2,cell_um2,density,region,unit"
set bins {}
array set region_free {}
array set region_cells {}
set region_units [dict create]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lassign $bin_box($column,$row) x0 y0 x1 y1
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$region eq "keep-out"} {
      set region [region_of $x0 [expr {$y1 - 1}]]
    }
    set unit [expr {[info exists unit_of($column,$row)] ? $unit_of($column,$row) : ""}]
    set free_um2 [expr {$free($column,$row) / $dbu / $dbu}]
    set cell_um2 [expr {$cells($column,$row) / $dbu / $dbu}]
    set density [expr {$free_um2 > 0 ? $cell_um2 / $free_um2 : 0.0}]
    puts $csv [format "%.2f,%.2f,%.2f,%.2f,%.1f,%.1f,%.4f,%s,%s" [um $x0] [um $y0] [um $x1] [um $y1] \
      $free_um2 $cell_um2 $density $region $unit]
    set region_free($region) [expr {[info exists region_free($region)] ? $region_free($region) + $free_um2 : $free_um2}]
    set region_cells($region) [expr {[info exists region_cells($region)] ? $region_cells($region) + $cell_um2 : $cell_um2}]
    foreach key [array names unit_area $column,$row,*] {
      set unit_name [lindex [split $key ,] 2]
      dict set region_units $region $unit_name \
        [expr {([dict exists $region_units $region $unit_name] ? [dict get $region_units $region $unit_name] : 0.0) \
          + $unit_area($key) / $dbu / $dbu}]
    }
    if {$free($column,$row) >= 0.5 * $bin_area} {
      lappend bins [list $density $column $row $region $unit $x0 $y0 $x1 $y1]
    }
  }
}
close $csv

# Outlines for the picture
set shapes [open [file join $out_dir outlines.csv] w]
puts $shapes "# Written by scripts/density_map.tcl from $::env(FINAL_DB)"
puts $shapes "kind,name,x0_um,y0_um,x1_um,y1_um"
proc shape {kind name box} {
  global shapes
  lassign $box x0 y0 x1 y1
  puts $shapes [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $kind $name [um $x0] [um $y0] [um $x1] [um $y1]]
}
shape die die [box_of [$block getDieArea]]
shape core core $core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    shape sram [plain_name $inst] [box_of [$inst getBBox]]
  }
}
foreach {name halo} $halos {
  shape halo $name $halo
}
foreach channel $channels {
  shape channel channel $channel
}
shape keep-out keep-out $keep_out
shape region "channel band" [list $core_x0 $array_y1 $core_x1 $core_y1]
shape region "slice columns" [list $core_x0 $array_y0 $array_x1 $array_y1]
shape region "orderer strip" [list $array_x1 $keep_y1 $core_x1 $array_y1]
shape region "south band" [list $core_x0 $core_y0 $keep_x0 $array_y0]
shape region "decoder" $decoder
close $shapes

# Report
puts [format "Density: %d by %d bins of %.2f x %.2f um, cells over the bin less SRAMs, halos and the keep-out" \
  $columns $rows [um $bin_w] [um $bin_h]]
set regions {"channel band" "slice columns" "orderer strip" "south band" "decoder" "keep-out"}
foreach region [array names region_free] {
  if {$region ni $regions} {
    error "bins in an unknown region: $region"
  }
}
set regions [lmap region $regions {expr {[info exists region_free($region)] && $region_free($region) > 0 ? $region : [continue]}}]
puts ""
puts [format "%-14s %10s %10s %8s %10s %6s %8s %8s" region "free um2" "cell um2" density "added um2" bins peak "over 80%"]
foreach region $regions {
  set count 0
  set over 0
  set peak 0.0
  foreach entry $bins {
    if {[lindex $entry 3] eq $region} {
      incr count
      set peak [expr {max($peak, [lindex $entry 0])}]
      if {[lindex $entry 0] > 0.8} {
        incr over
      }
    }
  }
  set added [expr {[dict exists $region_units $region added] ? [dict get $region_units $region added] : 0.0}]
  puts [format "%-14s %10.0f %10.0f %7.1f%% %10.0f %6d %7.1f%% %8d" $region $region_free($region) \
    $region_cells($region) [expr {100.0 * $region_cells($region) / max(1.0, $region_free($region))}] \
    $added $count [expr {100.0 * $peak}] $over]
}
puts "(added: cells the layout flow added under names of its own, outside the synthesized hierarchy)"

# Units by region, in um2
set units {}
foreach region $regions {
  if {[dict exists $region_units $region]} {
    foreach unit [dict keys [dict get $region_units $region]] {
      if {$unit ni $units} {
        lappend units $unit
      }
    }
  }
}
puts ""
puts [format "%-16s[string repeat { %14s} [llength $regions]]" unit {*}$regions]
foreach unit [lsort $units] {
  set line [format "%-16s" $unit]
  foreach region $regions {
    set value [expr {[dict exists $region_units $region $unit] ? [dict get $region_units $region $unit] : 0.0}]
    append line [format " %14.0f" $value]
  }
  puts $line
}

puts ""
puts "Peak bins (at least half the bin free):"
foreach entry [lrange [lsort -real -decreasing -index 0 $bins] 0 14] {
  lassign $entry density column row region unit x0 y0 x1 y1
  puts [format "  %5.1f%%  bin %2d,%2d  x %6.1f to %6.1f  y %6.1f to %6.1f  %-14s %s" [expr {100.0 * $density}] \
    $column $row [um $x0] [um $x1] [um $y0] [um $y1] $region $unit]
}

# With the flow's settings given, the densest bin is judged against the
# plan's limit
if {[info exists ::env(SETTINGS)]} {
  set settings [open $::env(SETTINGS)]
  while {[gets $settings line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*=\s*(\S+)\s*$} $line -> name value]} {
      set setting($name) $value
    }
  }
  close $settings
  if {[llength $bins] == 0} {
    error "no bin with half its area free in $::env(FINAL_DB)"
  }
  set limit $setting(ROUTED_BIN_LIMIT)
  lassign [lindex [lsort -real -decreasing -index 0 $bins] 0] density column row region unit x0 y0
  set verdict [expr {100.0 * $density <= $limit ? "PASS" : "MISS"}]
  puts [format "%s densest bin: %.1f%% at x %.1f um, y %.1f um in the %s (limit %s%%)" $verdict \
    [expr {100.0 * $density}] [um $x0] [um $y0] $region $limit]
  exit [expr {$verdict ne "PASS"}]
}
