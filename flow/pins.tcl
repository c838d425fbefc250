# Pins in the crossbar's order on the east edge, control on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set pitch $::env(PIN_PITCH)

# Pin shapes lie inside the die, their outer edge on the die's edge
set east_size {0.8 0.3}
set north_size {0.14 0.5}

proc bus_bits { name msb lsb } {
  set bits {}
  for { set i $msb } { $i >= $lsb } { incr i -1 } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# East edge, north to south
# Revision A order. An empty name keeps a slot free. pix_clk sits at the
# midpoint of the edge and the south end stays free for revision B's m_def.
set east [concat \
  m_def_tvalid m_def_tready m_def_tlast [bus_bits m_def_tdata 31 0] {{}} \
  s_pix_tvalid s_pix_tready s_pix_tlast s_pix_tuser [bus_bits s_pix_tdata 31 0] {{}} \
  pix_clk {{}} \
  m_row_tvalid m_row_tready m_row_tlast m_row_tuser [bus_bits m_row_tdata 31 0]]
set clock_slot [lsearch -exact $east pix_clk]
set middle [expr { $die_height / 2.0 }]
set slot 0
foreach name $east {
  if { $name != "" } {
    set y [expr { $middle + ($clock_slot - $slot) * $pitch }]
    place_pin -pin_name $name -layer $::env(EAST_PIN_LAYER) -pin_size $east_size \
      -location [list [expr { $die_width - [lindex $east_size 0] / 2.0 }] $y]
  }
  incr slot
}

# North edge, west to east, centred
# No pitch is fixed here, so each pin goes onto the nearest met2 track.
set layer [[ord::get_db_tech] findLayer $::env(NORTH_PIN_LAYER)]
set tracks [[$block findTrackGrid $layer] getGridX]
set north [concat \
  pclk presetn pix_rst_n apb_psel apb_penable apb_pwrite \
  [bus_bits apb_paddr 13 0] [bus_bits apb_pwdata 31 0] [bus_bits apb_prdata 31 0] \
  apb_pready apb_pslverr scan_en test_mode [bus_bits scan_in 7 0] [bus_bits scan_out 7 0]]
set start [expr { $die_width / 2.0 - ([llength $north] - 1) * $pitch / 2.0 }]
set slot 0
foreach name $north {
  set want [expr { round(($start + $slot * $pitch) * $dbu) }]
  set x [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $want) < abs($x - $want) } { set x $track }
  }
  place_pin -pin_name $name -layer $::env(NORTH_PIN_LAYER) -pin_size $north_size \
    -location [list [expr { $x / double($dbu) }] [expr { $die_height - [lindex $north_size 1] / 2.0 }]]
  incr slot
}

# Every port is placed here
foreach bterm [$block getBTerms] {
  if { [lsearch -exact [concat $east $north] [$bterm getName]] < 0 } {
    utl::error FLW 902 "Port [$bterm getName] has no place on the east or north edge."
  }
}
