# Taps of pix_clk balanced against each other

# The builder balances the sinks of each tap net, not the taps, and a tap
# whose region holds shallow branches comes out early. Each tap whose
# latest sink is more than CLOCK_TAP_BALANCE ns before the latest of all
# taps gets the next smaller cell of its family, kept only while its latest
# sink stays no later than that of the latest tap.

proc smaller_master { master } {
  if { ![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} [$master getName] -> family size] } {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { [regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> other]
           && $other < $size && ($best == "NULL" || $other > $best_size) } {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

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

# Tap cells are dont_touch, which bars a change of master
proc swap_tap { inst master } {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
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

set block [ord::get_db_block]
set taps [leaf_taps $block]
set sinks [tap_sinks $block $taps]
estimate_parasitics -placement
set latest [tap_latest $sinks]
for { set round 1 } { $round <= 4 } { incr round } {
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set swapped {}
  dict for {tap inst} $taps {
    if { [dict get $latest $tap] >= $target - $::env(CLOCK_TAP_BALANCE) } { continue }
    set smaller [smaller_master [$inst getMaster]]
    if { $smaller == "NULL" } { continue }
    lappend swapped [list $tap $inst [$inst getMaster]]
    swap_tap $inst $smaller
  }
  if { ![llength $swapped] } { break }
  estimate_parasitics -placement
  set latest [tap_latest $sinks]
  set kept 0
  foreach swap $swapped {
    lassign $swap tap inst master
    if { [dict get $latest $tap] > $target } {
      swap_tap $inst $master
    } else {
      incr kept
    }
  }
  if { $kept < [llength $swapped] } {
    estimate_parasitics -placement
    set latest [tap_latest $sinks]
  }
  utl::info FLW 1041 [format "pix_clk taps, round %d: %d of %d early taps made smaller; taps %.3f to %.3f ns." \
    $round $kept [llength $swapped] [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
  if { !$kept } { break }
}
dict for {tap inst} $taps {
  utl::info FLW 1042 [format "pix_clk tap %s: %s, latest sink %.3f ns." [$inst getName] [[$inst getMaster] getName] [dict get $latest $tap]]
}
