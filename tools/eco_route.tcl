# Routing steps of an ECO that depend on laypnr, sourced by eco/reva1.tcl

# Range of layers for some nets; set_net_routing keeps it through global
# and detailed routing
proc eco_net_layers { nets layers } {
  if { [llength $nets] } { set_net_routing -layers $layers $nets }
}

proc eco_net_layers_reset { nets } {
  if { [llength $nets] } { set_net_routing -reset $nets }
}

# Detailed route of the changed nets
# Antennas are cured by metal bridges alone, since the router's default cure
# adds diodes and repeaters, which a metal-only change can't take.
proc eco_detailed_route { drc_file } {
  detailed_route -bridge_antennas -output_drc $drc_file -verbose 1
}

# Opens, dead ends and rings of the wiring, by metal alone
proc eco_wiring_faults {} {
  return [check_wiring]
}
