# Wire lengths of the SRAM reads on a placed or routed layout: for each
# macro port, the Manhattan distance from each data-out pin to its capture
# flop and from the capture flop to its farthest load; for port 1, from the
# address pins to their drivers. Distances are between pin centres, in um.
# Inputs: SRAM_WIRES_LEFS, SRAM_WIRES_DEF, SRAM_WIRES_REPORT.

foreach lef $::env(SRAM_WIRES_LEFS) {
  read_lef $lef
}
read_def $::env(SRAM_WIRES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc apart { a b } {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  expr { (abs($ax - $bx) + abs($ay - $by)) / $dbu }
}

# Loads of a net, through buffers, as instance terminals
proc loads_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set master [[$iterm getInst] getMaster]
    if { [regexp {^sky130_fd_sc_hd__(clk)?buf_} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { [regexp {^sky130_fd_sc_hd__(clk)?buf_} [$master getName]] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "SIGNAL" } {
            return [driver_of [$input getNet]]
          }
        }
      }
      return $iterm
    }
  }
  return ""
}

set report [open $::env(SRAM_WIRES_REPORT) w]
puts $report [format "%-24s %-5s %5s %12s %12s %12s" macro port bits "pin-to-flop" "flop-to-load" "addr-driver"]
set macros [lsort [lmap inst [$block getInsts] { expr { [[$inst getMaster] getType] == "BLOCK" ? [$inst getName] : [continue] } }]]
foreach name $macros {
  set inst [$block findInst $name]
  foreach port {0 1} {
    set bits 0
    set pin_flop 0.0
    set flop_load 0.0
    set addr_driver 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" } { continue }
      set pin [[$iterm getMTerm] getName]
      if { [string match "dout${port}\\\[*" $pin] } {
        set flops [loads_of $net]
        if { [llength $flops] == 0 } { continue }
        incr bits
        foreach flop $flops {
          set pin_flop [expr { max($pin_flop, [apart [centre $iterm] [centre $flop]]) }]
          foreach output [[$flop getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              foreach load [loads_of [$output getNet]] {
                set flop_load [expr { max($flop_load, [apart [centre $output] [centre $load]]) }]
              }
            }
          }
        }
      }
      if { [string match "addr${port}\\\[*" $pin] } {
        set driver [driver_of $net]
        if { $driver != "" } {
          set addr_driver [expr { max($addr_driver, [apart [centre $iterm] [centre $driver]]) }]
        }
      }
    }
    puts $report [format "%-24s %-5s %5d %12.1f %12.1f %12.1f" [string map {.u_macro {}} $name] $port $bits \
      $pin_flop $flop_load $addr_driver]
  }
}
close $report
puts "SRAM wires: [llength $macros] macros, report in $::env(SRAM_WIRES_REPORT)"
