# Clock nets with slow edges get a stronger driver

# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, about 220 ps at the slow one, and every other pin to 0.5 ns at the
# slow corner. Aiming the whole tree lower made the insertion delay grow by
# up to 0.8 ns, so only the tree's drivers whose loads see slow edges at the
# slow corner are sized up within their own family, buffers to buffers and
# inverters to inverters: those of registers over CLOCK_LEAF_SLEW, and those
# of the tree's own cells over CLOCK_NET_SLEW. Both lie below the limits,
# since routed wires are slower than the placement estimate.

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

proc is_tree_cell { inst } {
  regexp {__(clk)?(buf|inv|bufbuf)_} [[$inst getMaster] getName]
}

# Drivers of clock nets whose loads see a slow edge. A net's loads are the
# clock pins of registers and macros, or the inputs of tree cells.
proc slow_clock_drivers { block } {
  set drivers [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } { continue }
    set driver NULL
    set worst_leaf 0.0
    set worst_inner 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "" } { continue }
      set slew [get_property $pin slew_max]
      if { $slew == "" } { continue }
      if { [is_tree_cell $inst] } {
        set worst_inner [expr { max($worst_inner, $slew) }]
      } else {
        set worst_leaf [expr { max($worst_leaf, $slew) }]
      }
    }
    if { $driver == "NULL" || ![is_tree_cell $driver] || [$driver isDoNotTouch] } { continue }
    if { $worst_leaf > $::env(CLOCK_LEAF_SLEW) || $worst_inner > $::env(CLOCK_NET_SLEW) } {
      dict set drivers [$driver getName] $driver
    }
  }
  return $drivers
}

set block [ord::get_db_block]
estimate_parasitics -placement
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers [slow_clock_drivers $block]
  set sized 0
  dict for {name inst} $drivers {
    set larger [larger_master [$inst getMaster]]
    if { $larger != "NULL" } {
      $inst swapMaster $larger
      incr sized
    }
  }
  utl::info FLW 1040 "Clock nets, round $round: [dict size $drivers] drivers with slow edges, $sized sized up."
  if { $sized == 0 } { break }
  estimate_parasitics -placement
}
detailed_placement
