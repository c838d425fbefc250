# Macro clock pins balanced against the registers
# The builder hangs a macro clock pin off its tap's tree by two buffers,
# while the registers behind clock gates sit deeper, so a macro pin can come
# out far earlier than the latest register (0.90 ns for the record FIFO's
# write clock in the compact derivative's first layout with its flow
# constraints). Each macro clock pin more than CLOCK_MACRO_BALANCE ns
# before the latest register clock pin gets one more CLOCK_MACRO_DELAY cell
# in front of it, at most CLOCK_MACRO_DELAY_MOST, kept only while the pin
# stays no later than that register.

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_DELAY)]

proc latest_register { } {
  set latest 0.0
  foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival > $latest } { set latest $arrival }
  }
  return $latest
}

proc pin_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  expr { $arrival == "" ? 0.0 : $arrival }
}

# A delay cell between a macro clock pin and the net that feeds it, at the
# place of that net's driver
proc add_pin_delay { block iterm master index } {
  set feed [$iterm getNet]
  set driver NULL
  foreach candidate [$feed getITerms] {
    if { [$candidate isOutputSignal] } { set driver [$candidate getInst] }
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_delay_$index"
  regsub -all {[.\[\]]} $name _ name
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $net
  if { $driver != "NULL" } {
    lassign [$driver getLocation] x y
  } else {
    lassign [$iterm getAvgXY] found x y
  }
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set_dont_touch [$delay getName]
  return $delay
}

proc remove_pin_delay { iterm delay } {
  set net [$iterm getNet]
  set feed [[$delay findITerm A] getNet]
  $delay setDoNotTouch 0
  $iterm disconnect
  $iterm connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [regexp {^clk[01]$} [[$iterm getMTerm] getName]] } {
      lappend pins $iterm
    }
  }
}

estimate_parasitics -placement
set target [latest_register]
set counts [dict create]
set open $pins
for { set round 1 } { $round <= $::env(CLOCK_MACRO_DELAY_MOST) } { incr round } {
  set added {}
  foreach iterm $open {
    if { [pin_arrival $iterm] < $target - $::env(CLOCK_MACRO_BALANCE) } {
      lappend added [list $iterm [add_pin_delay $block $iterm $delay_master $round]]
    }
  }
  if { ![llength $added] } { break }
  estimate_parasitics -placement
  set open {}
  foreach pair $added {
    lassign $pair iterm delay
    if { [pin_arrival $iterm] > $target } {
      remove_pin_delay $iterm $delay
    } else {
      dict incr counts $iterm
      lappend open $iterm
    }
  }
  estimate_parasitics -placement
}
foreach iterm $pins {
  set count [expr { [dict exists $counts $iterm] ? [dict get $counts $iterm] : 0 }]
  utl::info FLW 1045 [format "pix_clk macro pin %s/%s: %d delay cells, %.3f ns against the latest register at %.3f ns." \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count [pin_arrival $iterm] $target]
}
detailed_placement
