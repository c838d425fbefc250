# Biarritz-SWI constraints for the layout flow: the functional mode with
# scan_en and test_mode left free, and timed at 40% of each clock

set ::flow_test_pins_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset ::flow_test_pins_free
