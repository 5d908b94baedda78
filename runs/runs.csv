run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top_synth_1,23c24a3,hdn_top,synth,,,,,,,9940,first synthesis with partitions as black boxes; cells include 4 partitions and 8 SRAMs; 3677 flops; no scan
top_place_1,23c24a3,hdn_top,place,0.423,0.000,0.025,16,,158817,17388,partition views from its floorplan database; ideal clocks; overflow from a global route before the clock tree; no scan
quadrant_synth_1,80226c2,hdn_quadrant,synth,,,,,,98362,7448,first synthesis at NODE_FIFO_DEPTH 2; 3516 flops and 92 clock gates; no scan
quadrant_place_0,ea79344,hdn_quadrant,place,2.058,0.000,0.122,,,128398,8378,first-cut outline 560 x 450 um; 53.4% at placement; scan swapped and stitched; ideal clocks
quadrant_place_1,80226c2,hdn_quadrant,place,2.744,0.000,0.154,,,129015,8409,outline 560 x 515.2 um; 46.7% at placement; scan swapped and stitched; ideal clocks
