# Routed design: antennas as sign-off counts them

# Cells placed here keep a site clear beside each tie cell (npc.2)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router's own check weighs gate and diffusion area differently from
# OpenROAD's check_antennas, and passed a 200 um met4 wire into an SRAM data
# pin at a side-area ratio of 1,064 against 400. So the routed design is
# checked by OpenROAD too, and each pin that it flags gets a diode beside
# it, after which its net is routed again.
proc flagged_antenna_pins { report } {
  set stream [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^Net: (\S+)} $line -> net] } { continue }
    if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } { continue }
    if { [string match "*VIOLATED*" $line] && $pin != "" } {
      dict set pins $pin $net
    }
  }
  close $stream
  return $pins
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slew and setup on extracted wires
# Repair on global routes keeps 10% of the slew limit in hand, yet a few
# long buffered nets came out up to 11% over it once routed. Slew and setup
# are read here on extracted wires at the slow corner, repair_design mends
# the nets within SLEW_CHECK_MARGIN of the limit and repair_timing the paths
# under ROUTED_SETUP_MARGIN, only new and resized cells move, and their nets
# are routed again. The wires are extracted by the open OpenROAD, as
# sign-off extracts them (flow/view_spef.tcl): the router's own extraction
# read 100 fF on a 370 um met4 net where sign-off read 122 fF, and so left a
# net 7% over the slew limit at sign-off (run record clock-tree-2).
proc route_instances {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

proc route_worst_setup {} {
  with_output_to_variable text { report_worst_slack -max -digits 4 }
  if { ![regexp {worst slack(?: max)? (-?[0-9.]+)} $text -> slack] } {
    utl::error FLW 1032 "No worst setup slack read from: $text"
  }
  return $slack
}

proc route_extract {} {
  set def $::env(RESULTS_DIR)/5_2_route_check.def
  set spef $::env(RESULTS_DIR)/5_2_route_slow.spef
  write_def $def
  exec env VIEW_LEFS=$::env(ANTENNA_LEFS) VIEW_DEF=$def VIEW_CORNER=ss_100C_1v60 \
    VIEW_RULES=$::env(SLEW_CHECK_RULES) VIEW_CUT_LEF=$::env(SLEW_CHECK_CUT_LEF) VIEW_OUTPUT=$spef \
    openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_ROOT)/flow/view_spef.tcl \
    > $::env(RESULTS_DIR)/5_2_route_extract.log 2>@ stderr
  read_spef -corner slow $spef
}

set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set antenna_buffer [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
set report $::env(FLOW_REPORTS)/route_antennas.txt

# Setup repair after routing takes ROUTED_SETUP_REPAIR_ARGS where a layout
# sets them; revision A's repairs every path under the margin.
set routed_setup_args {}
if { [info exists ::env(ROUTED_SETUP_REPAIR_ARGS)] } {
  set routed_setup_args $::env(ROUTED_SETUP_REPAIR_ARGS)
}

# Slew, then antennas; a diode adds load to its net, so slew is read and
# mended again once diodes were added.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set last_changed 0
  for { set round 1 } { 1 } { incr round } {
    route_extract
    set over [sta::max_slew_violation_count]
    utl::info FLW 1030 "Slew on extracted wires, round $round: $over pins over the limit;\
      worst setup [format %.3f [route_worst_setup]] ns."
    # A round mends every pin within the margin, and the rounds go on while
    # a round changed cells: a net that a round left between the margin and
    # the limit read 7% over it at sign-off (run record clock-tree-2).
    if { $round > $::env(SLEW_CHECK_ROUNDS) || ($round > 1 && $over == 0 && $last_changed == 0) } { break }
    if { $over == 0 && [route_worst_setup] >= $::env(ROUTED_SETUP_MARGIN) && $pass > 1 } { break }
    set before [route_instances]
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_CHECK_MARGIN)
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) {*}$routed_setup_args
    set changed {}
    set changed_nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $before $name] && [dict get $before $name] == [$inst getMaster] } { continue }
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } { continue }
        lappend changed_nets [$iterm getNet]
      }
    }
    set unlocked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
      }
    }
    global_connect
    detailed_placement
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $changed_nets] {
      if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    set last_changed [llength $changed]
    utl::info FLW 1031 "Slew and setup round $round: [llength $changed] cells new or resized."
  }

  set added 0
  for { set round 1 } { $round <= $::env(ANTENNA_ROUNDS) } { incr round } {
    write_def $::env(RESULTS_DIR)/5_2_route.def
    exec env ANTENNA_LEFS=$::env(ANTENNA_LEFS) ANTENNA_DEF=$::env(RESULTS_DIR)/5_2_route.def \
      ANTENNA_REPORT=$report openroad -threads $::env(NUM_CORES) -exit \
      $::env(PROJECT_ROOT)/flow/antenna_check.tcl >@ stdout 2>@ stderr
    set pins [flagged_antenna_pins $report]
    utl::info FLW 1020 "Antenna check round $round: [dict size $pins] pins break a rule."
    if { ![dict size $pins] } { break }
    incr added [dict size $pins]

    # A diode just outside the cell or macro edge nearest the pin. A macro pin
    # gets a buffer there instead, because a diode does not bring a long met4
    # wire into an SRAM pin within the rule (side-area ratios of 4,000 and
    # 6,000 against 400 stayed after three diodes).
    global_route -start_incremental
    dict for {pin net_name} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr { $split - 1 }]]
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if { $inst == "NULL" } {
        utl::error FLW 1022 "Antenna check names $pin, which the design does not hold."
      }
      set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
      set net [$block findNet $net_name]
      set box [$inst getBBox]
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set gaps [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
        [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
      set step [expr { round(2 * $dbu) }]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr { [$box xMin] - $step }] }
        1 { set x [expr { [$box xMax] + $step }] }
        2 { set y [expr { [$box yMin] - $step }] }
        3 { set y [expr { [$box yMax] + $step }] }
      }
      if { [[$inst getMaster] isBlock] } {
        set cell [odb::dbInst_create $block $antenna_buffer "antenna_buffer_${round}_[$net getId]"]
        set pin_net [odb::dbNet_create $block "antenna_pin_${round}_[$net getId]"]
        $iterm disconnect
        $iterm connect $pin_net
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $pin_net
      } else {
        set cell [odb::dbInst_create $block $diode "antenna_diode_${round}_[$net getId]"]
        [$cell findITerm DIODE] connect $net
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
  }
  if { !$added } { break }
}
if { [dict size $pins] } {
  utl::warn FLW 1021 "[dict size $pins] pins still break an antenna rule; see $report"
}
write_def $::env(RESULTS_DIR)/5_2_route.def
