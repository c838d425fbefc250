# Output ports behind a buffer of their own
# The scan outputs are still tied low when the flow buffers the ports, and
# the stitching then joins each one to its chain's last flop, whose net
# feeds logic too. Repair buffers most of them for distance, but a last
# flop beside its pin keeps the port on its own net (scan_out[6] in the
# compact derivative's third layout), which sign-off fails. Every output
# port whose net has another load gets a PORT_BUFFER of its own at the pin.

set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set buffered {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" } { continue }
  set net [$bterm getNet]
  if { $net == "NULL" } { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { set bare 1 }
  }
  if { !$bare } { continue }

  set name "port_out_[$bterm getId]"
  set buffer [odb::dbInst_create $block $port_master $name]
  set port_net [odb::dbNet_create $block "${name}_net"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  lappend buffered [$bterm getName]
}
utl::info FLW 994 "Buffers added before [llength $buffered] output ports: $buffered"
