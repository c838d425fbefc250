# Timing model of the routed block at one corner

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name biarritz_swi_$::env(VIEW_CORNER) -cell_name biarritz_swi $::env(VIEW_OUTPUT)
