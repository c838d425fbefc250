# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "Port scan_en has no net."
}

# Each flop becomes its scan twin under the same name. The scan data input
# takes the flop's own D net until the chains are stitched after global
# placement, so the function is unchanged in the meantime.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> base] } {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if { $twin == "NULL" } {
    utl::error FLW 911 "No scan twin for [$master getName] ([$inst getName])."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [[$scan findITerm D] getNet]
  incr swapped
}

# Clock gates already have SCE; it must come from scan_en, directly or
# through buffers and pairs of inverters that repair put in at the floorplan
set scan_enable_nets [list $scan_enable]
set inverted_nets {}
set reached [list $scan_enable 0]
for { set index 0 } { $index < [llength $reached] } { incr index 2 } {
  set net [lindex $reached $index]
  set inverted [lindex $reached [expr { $index + 1 }]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] } { continue }
    if { [regexp {^sky130_fd_sc_hd__(clk)?buf_} $master] } {
      set next $inverted
    } elseif { [regexp {^sky130_fd_sc_hd__(clk)?inv_} $master] } {
      set next [expr { !$inverted }]
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend reached [$output getNet] $next
        if { $next } { lappend inverted_nets [$output getNet] } else { lappend scan_enable_nets [$output getNet] }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SCE] getNet] ni $scan_enable_nets } {
      utl::error FLW 912 "Clock gate [$inst getName] has SCE off scan_en."
    }
  }
}

utl::info FLW 913 "Swapped $swapped flops for scan flops."
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
