# Before the final database: fill out of the areas that obstructions keep free

set block [ord::get_db_block]

# The keep-out's obstructions cover every layer, and density fill does not
# look at them
set keep_out [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keep_out [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $keep_out $layer]} {
    continue
  }
  set rect [$fill getRect]
  foreach box [dict get $keep_out $layer] {
    lassign $box x0 y0 x1 y1
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "Fill: $removed fill shapes taken out of obstructed areas"
