# Supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# The met5 straps continue the top's: a VPWR and VGND pair every 60 um,
# 3.2 um wide, the first VPWR strap centred 30 um above the core's south edge,
# running out to the west and east die edges where the top feeds them.
# met4 straps every 30 um reach every row piece between the macros.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 30 -offset 7.5 -starts_with POWER
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 60 -offset 30 -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The SRAMs carry vccd1 and vssd1 on met4 at their west and east sides, and
# the met5 straps drop onto them.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
