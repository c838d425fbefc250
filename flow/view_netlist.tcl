# Netlist of the routed block

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Fill, taps and decaps have no signal pin and stay out; the antenna diodes
# stay in, so that the netlist matches the GDS and the parasitics.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "physical cells left out: [join $physical {, }]"
write_verilog -remove_cells $physical $::env(VIEW_OUTPUT)
