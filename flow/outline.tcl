# Outline from the netlist's area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } { break }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Cell and macro area
# Each flop counts with the area of its scan twin, because the swap after the
# floorplan is part of the netlist that the utilization rule describes.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  if { [regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> base] } {
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if { $twin == "NULL" } {
      utl::error FLW 901 "No scan twin for [$master getName] ([$inst getName])."
    }
    set master $twin
    incr flop_count
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# Core and die
# Rows and sites count from the die's origin, so the inset is rounded up to
# whole sites across and whole rows up; the core then starts on both grids.
set inset_x [expr { ceil($::env(CORE_INSET) / $site_width) * $site_width }]
set inset_y [expr { ceil($::env(CORE_INSET) / $row_height) * $row_height }]
if { [env_var_exists_and_non_empty FROZEN_CORE_SIZE] } {
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
  set source frozen
} else {
  set core_area [expr { ($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET) }]
  set ratio $::env(CORE_ASPECT_RATIO_TARGET)
  set core_width [expr { ceil(sqrt($core_area / $ratio) / $site_width) * $site_width }]
  set core_height [expr { ceil($ratio * $core_width / $row_height) * $row_height }]
  set source computed
}
set die_width [expr { $core_width + 2 * $inset_x }]
set die_height [expr { $core_height + 2 * $inset_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
  [expr { $inset_x + $core_width }] [expr { $inset_y + $core_height }]]

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/outline.txt w]
puts $report "source $source"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "scan_flops $flop_count"
puts $report "utilization $::env(CORE_UTILIZATION_TARGET)"
puts $report "aspect_ratio $::env(CORE_ASPECT_RATIO_TARGET)"
puts $report [format "core_inset_um %.3f %.3f" $inset_x $inset_y]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report "site_um $site_width $row_height"
close $report
puts "Outline ($source): core $core_width x $core_height um, cells $cell_area um2, macros $macro_area um2"
