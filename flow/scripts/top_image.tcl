read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# Macros and the placement density map, since single cells vanish at this scale. The power grid and the
# blockages would hide the map.
set hidden {
  Layers/met2 Layers/met3 Layers/met4 Layers/met5
  Nets/Power Nets/Ground Blockages/Placement Misc/Instances/names
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
