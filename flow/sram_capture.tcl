# Macro checks, then capture flops held beside their SRAM faces

source $::env(PROJECT_ROOT)/flow/macro_check.tcl

# Capture flops
# A line-buffer or model read gets half a cycle from the macro's data out
# to its capture flop, wire included, so the flop belongs at the face that
# carries the pin. The placer left the model maps' port-0 flops up to
# 1,000 um away, pulled by the register file's read multiplexer, and the
# repairs then led their nets round the macros that lie flush with the west
# edge. Each port's flops get a region along its face: the span of its
# data-out pins, SRAM_CAPTURE_DEPTH um deep beyond the macro halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr { round($::env(SRAM_CAPTURE_DEPTH) * $dbu) }]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]

proc flops_behind { net } {
  set flops {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } { continue }
    set inst [$load getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      lappend flops $inst
    } elseif { [regexp {^sky130_fd_sc_hd__(clk)?buf_} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend flops {*}[flops_behind [$output getNet]]
        }
      }
    }
  }
  return $flops
}

set regions 0
set held 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } { continue }
  set outline [$macro getBBox]
  set ports {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } { continue }
    if { ![regexp {^(dout[0-9]+)} [[$iterm getMTerm] getName] -> port] } { continue }
    set pin [$iterm getBBox]
    dict lappend ports $port [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] [flops_behind [$iterm getNet]]]
  }
  dict for {port pins} $ports {
    set xs {}
    set ys {}
    set flops {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1 found
      lappend xs $x0 $x1
      lappend ys $y0 $y1
      lappend flops {*}$found
    }
    set flops [lsort -unique $flops]
    if { ![llength $flops] } { continue }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set face_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    if { abs($face_y - [$outline yMin]) < abs($face_y - [$outline yMax]) } {
      set box [list $low [expr { [$outline yMin] - $halo - $depth }] $high [expr { [$outline yMin] - $halo }]]
    } else {
      set box [list $low [expr { [$outline yMax] + $halo }] $high [expr { [$outline yMax] + $halo + $depth }]]
    }
    set name "capture_[string map {. _} [$macro getName]]_$port"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
      $group addInst $flop
    }
    incr regions
    incr held [llength $flops]
  }
}
utl::info FLW 930 "$held SRAM capture flops held in $regions regions beside their data-out pins."
