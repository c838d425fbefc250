# Parasitics of the routed block at one corner

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Via resistances
# The technology LEF of the stock platform gives none for the cuts, so the
# kit's nominal values are read from its own technology LEF, at every corner,
# as sign-off extracts.
set cut_lef [open $::env(VIEW_CUT_LEF)]
set layer ""
set cuts 0
while {[gets $cut_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {[regexp {^END\M} $line]} {
    set layer ""
  } elseif {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne "" && $layer ne "NULL"
            && [$layer getType] eq "CUT"} {
    $layer setResistance $ohms
    incr cuts
  }
}
close $cut_lef
if {$cuts != 5} {
  error "expected resistances of 5 cut layers in $::env(VIEW_CUT_LEF), found $cuts"
}

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUTPUT)
