# Clock leaves with slow edges get a stronger driver

# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, about 220 ps at the slow one. Aiming the whole tree lower made the
# insertion delay grow by up to 0.8 ns, so only the leaf drivers whose
# registers see more than CLOCK_LEAF_SLEW ns at the slow corner are sized up
# within their own family, buffers to buffers and inverters to inverters.

proc larger_master { master } {
  if { ![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} [$master getName] -> family size] } {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { [regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> other]
           && $other > $size && ($best == "NULL" || $other < $best_size) } {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

set block [ord::get_db_block]
estimate_parasitics -placement
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property $pin slew_max] <= $::env(CLOCK_LEAF_SLEW) } { continue }
    set net [$block findNet [get_full_name [get_property $pin net]]]
    if { $net == "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [regexp {__(clk)?(buf|inv|bufbuf)_} [[$inst getMaster] getName]] } {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set larger [larger_master [$inst getMaster]]
    if { $larger != "NULL" } {
      $inst swapMaster $larger
      incr sized
    }
  }
  utl::info FLW 1040 "Clock leaves, round $round: [dict size $drivers] drivers with slow edges, $sized sized up."
  if { $sized == 0 } { break }
  estimate_parasitics -placement
}
detailed_placement
