# Scan flop swap, after the floorplan
#
# Every flop but the clock controllers' own becomes its scan twin under the
# same instance name. Scan enable is joined now, scan data when the chains
# are stitched after global placement.

source [file join [file dirname [info script]] scan_twin.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, so the flop is made anew under its own name
# with the same connections
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# The placer's repair leaves scan_en alone until the chains are stitched and
# the net gets its own tree
$scan_enable setDoNotTouch 1
puts "Scan: $swapped flops swapped to their scan twins"

# Exceptions that name a swapped flop lost it with the old instance, and the
# flow would write its SDC without them. Reading the constraints again binds
# them to the new flops.
read_sdc $::env(FLOW_SDC_FILE)
