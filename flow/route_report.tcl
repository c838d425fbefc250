# Routed design: antennas as sign-off counts them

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
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set report $::env(FLOW_REPORTS)/route_antennas.txt
for { set round 1 } { $round <= $::env(ANTENNA_ROUNDS) } { incr round } {
  write_def $::env(RESULTS_DIR)/5_2_route.def
  exec env ANTENNA_LEFS=$::env(ANTENNA_LEFS) ANTENNA_DEF=$::env(RESULTS_DIR)/5_2_route.def \
    ANTENNA_REPORT=$report openroad -threads $::env(NUM_CORES) -exit \
    $::env(PROJECT_ROOT)/flow/antenna_check.tcl >@ stdout 2>@ stderr
  set pins [flagged_antenna_pins $report]
  utl::info FLW 1020 "Antenna check round $round: [dict size $pins] pins break a rule."
  if { ![dict size $pins] } { break }

  # A diode just outside the cell or macro edge nearest the pin
  global_route -start_incremental
  dict for {pin net_name} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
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
    set cell [odb::dbInst_create $block $diode "antenna_diode_${round}_[$net getId]"]
    [$cell findITerm DIODE] connect $net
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
if { [dict size $pins] } {
  utl::warn FLW 1021 "[dict size $pins] pins still break an antenna rule; see $report"
}
write_def $::env(RESULTS_DIR)/5_2_route.def
