# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer { master } {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal)} [$master getName]
}

# Port at the root of a clock pin, through buffers and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match sky130_fd_sc_hd__sdlclkp_* [$master getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $master] } {
      set net [[input_of $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# What drives a net, through buffers
proc source_of { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } { return port }
    set driver [driver_of $net]
    if { $driver == "NULL" } { return none }
    set inst [$driver getInst]
    if { [is_buffer [$inst getMaster]] } {
      set net [[input_of $inst] getNet]
    } else {
      return $inst
    }
  }
  return none
}

proc clock_pin { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" } { set pin [$inst findITerm CLK_N] }
  return $pin
}

# Drivers left without loads are removed, back to the first one still in use
proc drop_dead { net } {
  if { [llength [$net getBTerms]] } { return }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if { $driver == "NULL" } { return }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } { return }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { drop_dead $input }
}

proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] } { continue }
  set root [clock_root [clock_pin $inst]]
  if { $root == "" } {
    utl::error FLW 950 "Scan flop [$inst getName] has no clock port at the root of its clock."
  }
  dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
  if { $root != "pix_clk" && $root != "pclk" } {
    utl::error FLW 951 "[llength [dict get $domains $root]] scan flops are clocked from $root."
  }
}

# First stages of synchronizers
# A flop whose D comes from a register of the other clock, or from a
# constant as in a reset synchronizer, may not end a chain.
set first_stages {}
foreach root [dict keys $domains] {
  foreach inst [dict get $domains $root] {
    set source [source_of [[$inst findITerm D] getNet]]
    if { $source == "port" || $source == "none" } { continue }
    set master [$source getMaster]
    if { [string match sky130_fd_sc_hd__conb_* [$master getName]] } {
      lappend first_stages $inst
    } elseif { [regexp {^sky130_fd_sc_hd__se?df} [$master getName]] } {
      if { [clock_root [clock_pin $source]] != $root } {
        lappend first_stages $inst
      }
    }
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Order of one chain
# The flops of a chain are split at their middle x: the chain runs south
# through the west half and back north through the east half, so both ends
# lie near the north edge. Falling-edge flops go last.
proc chain_order { flops } {
  set located [lmap inst $flops { concat $inst [centre $inst] }]
  set located [lsort -integer -index 1 $located]
  set half [expr { [llength $located] / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $located 0 [expr { $half - 1 }]]]
  set up [lsort -integer -index 2 [lrange $located $half end]]
  set rising {}
  set falling {}
  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    if { [[[clock_pin $inst] getMTerm] getName] == "CLK_N" } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  concat $rising $falling
}

# Chains
# pix_clk flops are cut west to east into equal strips, one chain each.
set chains {}
set flops [lmap inst [dict get $domains pix_clk] { concat $inst [centre $inst] }]
set flops [lmap entry [lsort -integer -index 1 $flops] { lindex $entry 0 }]
set count $::env(SCAN_CHAINS_PIX)
set total [llength $flops]
for { set chain 0 } { $chain < $count } { incr chain } {
  set first [expr { $chain * $total / $count }]
  set last [expr { ($chain + 1) * $total / $count - 1 }]
  lappend chains [chain_order [lrange $flops $first $last]]
}
if { [dict exists $domains pclk] } {
  lappend chains [chain_order [dict get $domains pclk]]
} else {
  utl::error FLW 952 "No scan flops on pclk."
}

# Chain ends
# A chain ends on a flop with a reset that is no synchronizer's first stage,
# so that its scan output is known once reset has acted in functional mode.
# The nearest such flop to the end of the order moves there.
proc has_reset { inst } {
  expr { [$inst findITerm RESET_B] != "NULL" || [$inst findITerm SET_B] != "NULL" }
}

set chains [lmap chain $chains {
  set edge [[[clock_pin [lindex $chain end]] getMTerm] getName]
  for { set position [expr { [llength $chain] - 1 }] } { $position >= 0 } { incr position -1 } {
    set inst [lindex $chain $position]
    if { [has_reset $inst] && [lsearch -exact $first_stages $inst] < 0
         && [[[clock_pin $inst] getMTerm] getName] == $edge } {
      break
    }
  }
  if { $position < 0 } {
    utl::error FLW 954 "No flop of a chain can end it: none has a reset outside a synchronizer's first stage."
  }
  concat [lreplace $chain $position $position] [list [lindex $chain $position]]
}]

# Stitching
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block [$inst findITerm Q] "scan_chain_${index}_$position"]
    incr position
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tied != "NULL" } { drop_dead $tied }

  set root [clock_root [clock_pin [lindex $chain 0]]]
  puts $report "chain $index $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report
utl::info FLW 953 "Stitched $index scan chains; see $::env(FLOW_REPORTS)/scan_chains.txt"

source $::env(PROJECT_ROOT)/flow/place_unbuffer.tcl
source $::env(PROJECT_ROOT)/flow/scan_enable_tree.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
