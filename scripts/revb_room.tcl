# Revision B groundwork: where the m_def port flops stand, how much of the
# revision A budget they leave, and the free room in the east strip south of
# them, measured on the routed design at the slow corner.
#
# Environment: REVB_LEFS, REVB_LIBS, REVB_DEF, REVB_SPEF, REVB_SDC,
# REVB_STRIP (um), REVB_REPORT.

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "revision B room: $name is not set"
  }
  return $::env($name)
}

foreach lef [setting REVB_LEFS] { read_lef $lef }
foreach lib [setting REVB_LIBS] { read_liberty $lib }
read_def [setting REVB_DEF]
set ::clock_tree_built 1
source [setting REVB_SDC]
read_spef [setting REVB_SPEF]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_west [expr { [$core xMax] - round([setting REVB_STRIP] * $dbu) }]
set stream [open [setting REVB_REPORT] w]
puts $stream "port, flop, flop x and y (um), from east core edge (um), setup slack (ns)"

# The flop at each m_def port, found through buffers
set ports [get_ports {m_def_*}]
if { [llength $ports] != 35 } {
  error "revision B room: expected 35 m_def ports, found [llength $ports]"
}
set lowest ""
set worst_out ""
set worst_in ""
foreach port $ports {
  set name [get_full_name $port]
  if { [get_property $port direction] == "output" } {
    set path [find_timing_paths -to $port -path_delay max]
    set flop_pin [get_property $path startpoint]
  } else {
    set path [find_timing_paths -from $port -path_delay max]
    set flop_pin [get_property $path endpoint]
  }
  if { $path == "" } { error "revision B room: no timed path at $name" }
  set slack [get_property $path slack]
  set cell [get_cells -of_objects $flop_pin]
  if { $cell == "" } { error "revision B room: no flop at $name" }
  set flop [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set gap [expr { [$core xMax] / double($dbu) - $x }]
  puts $stream [format "%s, %s, %.1f %.1f, %.1f, %.3f" $name $flop $x $y $gap $slack]
  if { $lowest == "" || $y < $lowest } { set lowest $y }
  if { [get_property $port direction] == "output" } {
    if { $worst_out == "" || $slack < $worst_out } { set worst_out $slack }
  } elseif { $worst_in == "" || $slack < $worst_in } {
    set worst_in $slack
  }
}

# The other stream ports, whose budgets revision B tightens in place
foreach { group pattern direction } { s_pix {s_pix_*} input m_row {m_row_*} output } {
  set worst ""
  foreach port [get_ports $pattern] {
    if { [get_property $port direction] != $direction } { continue }
    if { $direction == "input" } {
      set path [find_timing_paths -from $port -path_delay max]
    } else {
      set path [find_timing_paths -to $port -path_delay max]
    }
    if { $path == "" } { error "revision B room: no timed path at [get_full_name $port]" }
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } { set worst $slack }
  }
  if { $worst == "" } { error "revision B room: no $direction port matches $pattern" }
  puts $stream [format "worst setup slack of the %s %ss: %.3f ns" $group $direction $worst]
}

# Free sites of the strip between the core's south edge and the lowest flop
set strip_area 0.0
set used 0.0
set y_top [expr { round($lowest * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $y_top || [$box xMax] <= $strip_west } { continue }
  set x0 [expr { max([$box xMin], $strip_west) }]
  set strip_area [expr { $strip_area + double([$box xMax] - $x0) * ([$box yMax] - [$box yMin]) }]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { continue }
  set box [$inst getBBox]
  if { [$box yMin] >= $y_top || [$box xMax] <= $strip_west } { continue }
  set name [$master getName]
  if { [string match *fill* $name] || [string match *decap* $name] } { continue }
  set x0 [expr { max([$box xMin], $strip_west) }]
  set used [expr { $used + double([$box xMax] - $x0) * ([$box yMax] - [$box yMin]) }]
}
set area_um2 [expr { $strip_area / $dbu / $dbu }]
if { $area_um2 <= 0 } { error "revision B room: the strip holds no rows" }
set share [expr { 100.0 * $used / $strip_area }]
puts $stream [format "lowest m_def flop at y %.1f um" $lowest]
puts $stream [format "worst setup slack: outputs %.3f ns, m_def_tready %.3f ns" $worst_out $worst_in]
puts $stream [format "strip %s um wide below the lowest flop: %.0f um2 of rows, %.1f%% taken by cells other than fill" \
  [setting REVB_STRIP] $area_um2 $share]
close $stream
utl::info FLW 1090 "Revision B room written to [setting REVB_REPORT]."
