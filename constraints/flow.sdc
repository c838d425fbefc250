# Biarritz-SWI constraints for the layout flow: the functional mode with
# scan_en and test_mode left free, and timed at 40% of each clock

set ::flow_test_pins_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset ::flow_test_pins_free

# Test pins
# scan_en and test_mode are held by case analysis in both sign-off modes
# (func.sdc and shift.sdc), so no path from them to a register is timed there. They are free here only so
# that the scan shift paths get hold repair, and their own paths into
# registers are not timed. The clock gates' test enables stay timed.
set_false_path -from [get_ports {scan_en test_mode}] -to [all_registers -edge_triggered]
