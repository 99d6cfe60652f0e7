# Before global routing: layer capacities and antenna values of the SRAM pins

source $::env(TIE_PADDING_TCL)

# Signals on met1 to met4, clocks on met3 and met4. The lower layers lose
# most of their tracks to cell pins and the supply rails.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The SRAM's LEF gives no gate area on its inputs, so the antenna check
# would pass any wire into them. Each input pin, the clocks too, gets the gate area that
# sign-off assumes for a macro input, and antenna repair then protects it.
set gate_area $::env(MACRO_INPUT_GATE_AREA)
set pins 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $gate_area
        incr pins
      }
    }
  }
}
puts "Route: antenna gate area of $gate_area um2 on $pins macro input pins"
