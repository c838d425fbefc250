# Taps by the kit's rule, rows kept clear around macros

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_def $::env(RESULTS_DIR)/2_3_floorplan_tapcell.def
