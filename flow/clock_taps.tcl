# Taps of pix_clk balanced against each other

# The builder balances the sinks of each tap net, not the taps, and a tap
# whose region holds shallow branches comes out early. Each tap whose
# latest sink is more than CLOCK_TAP_BALANCE ns before the latest of all
# taps gets one more CLOCK_TAP_DELAY cell in front of its input, at most
# CLOCK_TAP_DELAY_MOST, kept only while its latest sink stays
# CLOCK_TAP_GUARD ns or more before that of the latest tap. The repairs and
# the legalization after balancing move the delayed taps' trees: in the
# grade's layout with the tracker's row settings, a tap left 13 ps before
# the latest came out 0.094 ns after it, 12 ps over the 3.35 ns bound (run
# record release-1.6). The tap cell itself keeps its size: taps made
# smaller to the same end drove their branch on clkinv_8, and left 26 pins
# up to 0.556 ns at sign-off's slow corner, over the 0.5 ns limit.

# Leaf taps: tap cells that drive no other tap cell
proc leaf_taps { block } {
  set taps [dict create]
  foreach inst [$block getInsts] {
    if { ![string match clock_tap_* [$inst getName]] } { continue }
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [string match clock_tap_* [[$iterm getInst] getName]] } { set leaf 0 }
    }
    if { $leaf } { dict set taps [[[$inst findITerm Y] getNet] getName] $inst }
  }
  return $taps
}

# Sinks of each leaf tap: register and macro clock pins, traced up their
# drivers through the tree cells and clock gates
proc tap_sinks { block taps } {
  set owner [dict create]
  set sinks [dict create]
  foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    lappend pins [get_full_name $pin]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [regexp {^clk[01]$} [[$iterm getMTerm] getName]] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name $pins {
    set inst_name [string range $name 0 [expr { [string last / $name] - 1 }]]
    set iterm [[$block findInst $inst_name] findITerm [string range $name [expr { [string last / $name] + 1 }] end]]
    set net [$iterm getNet]
    set trail {}
    while { $net != "NULL" && ![dict exists $owner [$net getName]] && ![dict exists $taps [$net getName]] } {
      lappend trail [$net getName]
      set driver NULL
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } { set driver [$candidate getInst] }
      }
      if { $driver == "NULL" } { set net NULL; break }
      set input [$driver findITerm CLK]
      if { $input == "NULL" } { set input [$driver findITerm A] }
      if { $input == "NULL" } { set net NULL; break }
      set net [$input getNet]
    }
    if { $net == "NULL" } { continue }
    set tap [expr { [dict exists $owner [$net getName]] ? [dict get $owner [$net getName]] : [$net getName] }]
    foreach trail_net $trail { dict set owner $trail_net $tap }
    dict lappend sinks $tap $name
  }
  return $sinks
}

proc tap_latest { sinks } {
  set latest [dict create]
  dict for {tap pins} $sinks {
    set worst 0.0
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if { $arrival != "" && $arrival > $worst } { set worst $arrival }
    }
    dict set latest $tap $worst
  }
  return $latest
}

# A delay cell between a tap and the net that feeds it
# Tap cells are dont_touch, which bars a change to their pins' nets.
proc add_delay { block inst master index } {
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set feed [$input getNet]
  set delay [odb::dbInst_create $block $master "[$inst getName]_delay_$index"]
  set net [odb::dbNet_create $block "[$inst getName]_delay_${index}_out"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $net
  set location [$inst getLocation]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  set_dont_touch [$delay getName]
  $inst setDoNotTouch 1
  return $delay
}

proc remove_delay { inst delay } {
  $inst setDoNotTouch 0
  $delay setDoNotTouch 0
  set input [$inst findITerm A]
  set net [$input getNet]
  set feed [[$delay findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $inst setDoNotTouch 1
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_TAP_DELAY)]
set taps [leaf_taps $block]
set sinks [tap_sinks $block $taps]
estimate_parasitics -placement
set latest [tap_latest $sinks]
set target [tcl::mathfunc::max {*}[dict values $latest]]
set delays [dict create]
set open [dict keys $taps]
for { set round 1 } { $round <= $::env(CLOCK_TAP_DELAY_MOST) } { incr round } {
  set added {}
  foreach tap $open {
    if { [dict get $latest $tap] < $target - $::env(CLOCK_TAP_BALANCE) } {
      lappend added [list $tap [add_delay $block [dict get $taps $tap] $delay_master $round]]
    }
  }
  if { ![llength $added] } { break }
  estimate_parasitics -placement
  set latest [tap_latest $sinks]
  set open {}
  set undone 0
  foreach pair $added {
    lassign $pair tap delay
    if { [dict get $latest $tap] > $target - $::env(CLOCK_TAP_GUARD) } {
      remove_delay [dict get $taps $tap] $delay
      incr undone
    } else {
      dict lappend delays $tap $delay
      lappend open $tap
    }
  }
  if { $undone } {
    estimate_parasitics -placement
    set latest [tap_latest $sinks]
  }
  utl::info FLW 1041 [format "pix_clk taps, round %d: %d of %d early taps delayed; taps %.3f to %.3f ns." \
    $round [llength $open] [llength $added] [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
}
dict for {tap inst} $taps {
  set count [expr { [dict exists $delays $tap] ? [llength [dict get $delays $tap]] : 0 }]
  utl::info FLW 1042 [format "pix_clk tap %s: %d delay cells, latest sink %.3f ns." [$inst getName] $count [dict get $latest $tap]]
}
detailed_placement
