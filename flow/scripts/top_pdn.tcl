# SUPPLIES
# The SRAMs' vccd1 and vssd1 join the core supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# STANDARD-CELL GRID
# met4 straps up and met5 straps across. met4 stops at the macros, so only met5 runs over the SRAMs and the
# partitions. The met5 straps run the whole width and are fed at their east and west ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 55.2 -offset 13.8 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACROS
# The met5 straps meet the SRAMs' met4 supply stripes and the partitions' met4 straps, which are their supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hdn_quadrant \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
