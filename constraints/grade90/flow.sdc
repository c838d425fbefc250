# Biarritz-SWI 90 MHz grade, constraints for the layout flow: the grade's
# functional mode with scan_en and test_mode left free, as revision A's

set ::flow_test_pins_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset ::flow_test_pins_free

# Test pins
# As in revision A, their paths into registers are not timed. No setup
# path starts at them either: both sign-off modes hold them constant, and
# at 11.111 ns a test pin timed from pclk (8 ns of input delay) left 3.1 ns
# under the crossing bound, which the flow then repaired on 476 clock gate
# and reset endpoints. Hold from them stays timed.
set_false_path -from [get_ports {scan_en test_mode}] -to [all_registers -edge_triggered]
set_false_path -setup -from [get_ports {scan_en test_mode}]
