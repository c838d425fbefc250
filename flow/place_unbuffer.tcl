# Repeaters of timing-driven placement taken out
# Timing-driven placement buffers and sizes the netlist at its first timing
# pass, while the cells are still spread far wider than they end. Its sizes
# stay, but its repeaters (instances named PLACE_REPEATER_PREFIX*) are taken
# out here once the cells have settled, every load going back to the net
# that fed the repeater tree, or to one inverter where the tree inverted.
# repair_design after placement then buffers the wires as they now are.

set block [ord::get_db_block]
set prefix $::env(PLACE_REPEATER_PREFIX)
set inverter_master [[ord::get_db] findMaster $::env(PLACE_REPEATER_INVERTER)]

proc unbuffer_kind { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__((clk)?inv|bufinv)_} $name] } { return inv }
  if { [regexp {^sky130_fd_sc_hd__((clk)?buf|bufbuf)_} $name] } { return buf }
  return ""
}

proc unbuffer_pin { inst input } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    if { $input ? [$iterm isInputSignal] : [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc unbuffer_repeater { inst } {
  expr { [string match $::env(PLACE_REPEATER_PREFIX)* [$inst getName]] && [unbuffer_kind $inst] != "" && ![$inst isDoNotTouch] }
}

# Roots: repeaters whose input net is not driven by another repeater
set roots {}
foreach inst [$block getInsts] {
  if { ![unbuffer_repeater $inst] } { continue }
  set net [[unbuffer_pin $inst 1] getNet]
  if { $net == "NULL" } { continue }
  set fed_by_repeater 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [unbuffer_repeater [$iterm getInst]] } { set fed_by_repeater 1 }
  }
  if { !$fed_by_repeater } { dict set roots [$net getName] $net }
}

set removed 0
set inverters 0
set kept 0
dict for {name root} $roots {
  # Loads through the repeater tree, with their polarity
  set repeaters {}
  set even {}
  set odd {}
  set ports 0
  set nets [list [list $root 0]]
  while { [llength $nets] } {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      if { $net != $root && [llength [$net getBTerms]] } { set ports 1 }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        if { [unbuffer_repeater $inst] } {
          lappend repeaters $inst
          set kind [unbuffer_kind $inst]
          set output [unbuffer_pin $inst 0]
          if { [$output getNet] != "NULL" } {
            lappend next [list [$output getNet] [expr { $kind == "inv" ? !$inverted : $inverted }]]
          }
        } elseif { $inverted } {
          lappend odd $iterm
        } else {
          lappend even $iterm
        }
      }
    }
    set nets $next
  }

  # A tree that reaches a port stays as it is
  if { $ports } {
    incr kept [llength $repeaters]
    continue
  }

  foreach inst $repeaters {
    set output [[unbuffer_pin $inst 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    if { $output != "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  foreach iterm $even {
    $iterm disconnect
    $iterm connect $root
  }
  if { [llength $odd] } {
    set x 0
    set y 0
    foreach iterm $odd {
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
    }
    set inverter [odb::dbInst_create $block $inverter_master tree_inverter_$inverters]
    set inverted_net [odb::dbNet_create $block tree_inverted_$inverters]
    [unbuffer_pin $inverter 1] connect $root
    [unbuffer_pin $inverter 0] connect $inverted_net
    foreach iterm $odd {
      $iterm disconnect
      $iterm connect $inverted_net
    }
    $inverter setLocation [expr { $x / [llength $odd] }] [expr { $y / [llength $odd] }]
    $inverter setPlacementStatus PLACED
    incr inverters
  }
}
global_connect
utl::info FLW 974 "Placement repeaters: $removed taken out, $inverters inverters put back, $kept kept on trees into ports."
