# ROUTER OPTIONS OF THE LAYOUT ECO
# The router cures antennas at the end of a detailed route with diodes unless told otherwise, and a metal-only
# change may add no cell, so its calls cure them with metal bridges alone.
proc eco_detailed_route {bottom top report} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -output_drc $report -verbose 1
}
