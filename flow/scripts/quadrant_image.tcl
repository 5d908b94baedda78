read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_def $::env(DEF)

# VIEW
# The placement density map with the partition's outline and pins. Wires and
# cells would only add noise at this scale and swell the picture.
set hidden {
  Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4
  Nets/Power Nets/Ground Misc/Instances/names
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
