run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top_synth_1,23c24a3,hdn_top,synth,,,,,,,9940,first synthesis with partitions as black boxes; cells include 4 partitions and 8 SRAMs; 3677 flops; no scan
top_place_1,23c24a3,hdn_top,place,0.423,0.000,0.025,16,,158817,17388,partition views from its floorplan database; ideal clocks; overflow from a global route before the clock tree; no scan
