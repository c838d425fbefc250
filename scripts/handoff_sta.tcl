# Timing of a hand-off folder in a plain STA session

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design biarritz_swi
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Checks that sign-off also counts
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -digits 4 -fields {slew cap fanout}

# Worst path at every endpoint, of which the port paths are kept
set output [open $::env(HANDOFF_REPORT) w]
puts $output [format "worst max %.6f" $setup]
puts $output [format "worst min %.6f" $hold]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {[string first / $endpoint] < 0 || [string first / $startpoint] < 0} {
      puts $output [format "slack %s %.6f %s %s" $side [get_property $end slack] $endpoint $startpoint]
    }
  }
}
close $output
puts [format "worst setup slack %.6f ns, worst hold slack %.6f ns" $setup $hold]
