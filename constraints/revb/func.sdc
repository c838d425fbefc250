# Biarritz-SWI revision B, functional mode

# Stream budgets of revision B, counted as revision A's from the mean clock
# arrival; everything else is revision A's
set stream_input_max 7.0
set stream_output_max 6.9
source [file join [file dirname [file normalize [info script]]] .. func.sdc]
