# Placed design for the documents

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
  gui::fit
  save_image -resolution $::picture_resolution $::env(PICTURE_FILE)
} false

if { ![file exists $::env(PICTURE_FILE)] } {
  error "No picture was written to $::env(PICTURE_FILE)."
}
