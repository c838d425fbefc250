# Spare groups for registers that legalization moved out of reach, then
# the placement report
set spare_topup 1
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/place_report.tcl
