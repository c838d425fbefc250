# Parasitics of the routed block at one corner

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUTPUT)
