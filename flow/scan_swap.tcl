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

# Register bank clock gates
# The RTL ties each bank gate's test enable low, since it has no scan. Here it
# joins scan_en, so that every gate is open while the chains shift. The clock
# controllers' own gates keep theirs.
set joined 0
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && ![regexp {^u_clk(ctl|mux)_} [$inst getName]]} {
    lappend gates $inst
  }
}
set ties {}
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set tie [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
  if {$tie ne "NULL" && [lsearch -exact $ties $tie] < 0} {
    lappend ties $tie
  }
}

# Tie cells left with no load go
foreach tie $ties {
  if {[llength [$tie getITerms]] > 1} {
    continue
  }
  set driver [[lindex [$tie getITerms] 0] getInst]
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used && [regexp {__conb_} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

# The placer's repair leaves scan_en alone until the chains are stitched and
# the net gets its own tree
$scan_enable setDoNotTouch 1
puts "Scan: $swapped flops swapped to their scan twins, $joined bank clock gates joined to scan_en"

# Exceptions that name a swapped flop lost it with the old instance, and the
# flow would write its SDC without them. Reading the constraints again binds
# them to the new flops.
read_sdc $::env(FLOW_SDC_FILE)
