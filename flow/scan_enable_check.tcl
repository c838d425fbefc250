# scan_en through a buffer tree

set block [ord::get_db_block]
set widest 0
set buffers 0
set sinks 0
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$inst getMaster] getName]] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } { lappend next [$output getNet] }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  set nets $next
}
utl::info FLW 970 "scan_en reaches $sinks pins through $buffers buffers and inverters, at most $widest loads a net."
if { $widest > $::env(SCAN_ENABLE_FANOUT) } {
  utl::error FLW 971 "scan_en has a net with $widest loads; no buffer tree was built."
}

write_def $::env(RESULTS_DIR)/3_4_place_resized.def
