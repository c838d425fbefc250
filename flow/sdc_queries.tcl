# Object queries that find nothing
# Each query that returns no object and was not asked to be quiet is
# recorded while the SDC is read, so that a constraint which matches nothing
# stops the flow instead of passing as a warning.

if { ![info exists ::unmatched] } {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    proc ::$query { args } [string map [list QUERY $query] {
      set found [::sta::QUERY {*}$args]
      if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
}
