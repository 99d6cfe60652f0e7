# Spare cell regions by the hierarchy of their cells, each with the clock
# controller of its spare flops

set ::spare_regions {
  band    {{^gen_chan} {^gen_slice}}                                                          u_clkctl_evt
  orderer {{^u_orderer[./]}}                                                                  u_clkctl_evt
  south   {{^u_(regfile|timebase|ring|interlock|ebuf|rstsync_evt|rstsync_ring)[./]} {^window_start}} u_clkctl_evt
  decoder {{^u_(decoder|rstsync_rx)[./]}}                                                     u_clkctl_rx
}

proc spare_region {name} {
  foreach {region patterns controller} $::spare_regions {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $region
      }
    }
  }
  return ""
}

proc is_register {master} {
  return [regexp {__\w*df\w*_\d+$} [$master getName]]
}
