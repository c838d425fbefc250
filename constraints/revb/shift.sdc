# Biarritz-SWI revision B, scan shift mode, as revision A's

source [file join [file dirname [file normalize [info script]]] .. shift.sdc]
