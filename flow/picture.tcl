# Layout pictures for the documents
# PICTURE_INSTANCES (name patterns) and PICTURE_NETS (names) are highlighted.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls work only inside the GUI, which save_image then leaves
# at once; supply straps and taps are hidden so the cells show.
set die [[ord::get_db_block] getDieArea]
set ::picture_resolution [expr { [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 900.0 }]
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if { [info exists ::env(PICTURE_HIDE_ROUTING)] } {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Analog" visible false
    gui::set_display_controls "Nets/Reset" visible false
    gui::set_display_controls "Nets/Scan" visible false
    gui::set_display_controls "Nets/Tie off" visible false
  }
  if { [info exists ::env(PICTURE_INSTANCES)] } {
    foreach pattern $::env(PICTURE_INSTANCES) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  if { [info exists ::env(PICTURE_NETS)] } {
    foreach net $::env(PICTURE_NETS) {
      select -type Net -name $net -highlight 1
    }
  }
  gui::fit
  save_image -resolution $::picture_resolution $::env(PICTURE_FILE)
} false

if { ![file exists $::env(PICTURE_FILE)] } {
  error "No picture was written to $::env(PICTURE_FILE)."
}
