# Abstract of the routed block

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
