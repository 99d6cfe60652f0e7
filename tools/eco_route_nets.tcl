# Route of the nets that an ECO changed, sourced by flow/eco_route.tcl
#
# laypnr keeps the listed nets to met1-met3 (set_net_routing) and routes only
# what has no sound wire. -no_timing leaves slack out of the route, and
# -bridge_antennas mends antenna faults with metal alone, since a diode
# would be a new cell.

set_net_routing -layers met1-met3 [get_nets $::below_met4]
global_route -allow_congestion -verbose
detailed_route -no_timing -bridge_antennas -verbose 1
