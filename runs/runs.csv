run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top_synth_1,23c24a3,hdn_top,synth,,,,,,,9940,first synthesis with partitions as black boxes; cells include 4 partitions and 8 SRAMs; 3677 flops; no scan
top_place_1,23c24a3,hdn_top,place,0.423,0.000,0.025,16,,158817,17388,partition views from its floorplan database; ideal clocks; overflow from a global route before the clock tree; no scan
quadrant_synth_1,80226c2,hdn_quadrant,synth,,,,,,98362,7448,first synthesis at NODE_FIFO_DEPTH 2; 3516 flops and 92 clock gates; no scan
quadrant_place_0,ea79344,hdn_quadrant,place,2.058,0.000,0.122,,,128398,8378,first-cut outline 560 x 450 um; 53.4% at placement; scan swapped and stitched; ideal clocks
quadrant_place_1,80226c2,hdn_quadrant,place,2.744,0.000,0.154,,,129015,8409,outline 560 x 515.2 um; 46.7% at placement; scan swapped and stitched; ideal clocks
quadrant_synth_2,7a6a6d9,hdn_quadrant,synth,,,,,,133860,10333,NODE_FIFO_DEPTH 3; 4790 flops and 122 clock gates; no scan
quadrant_place_2,c9db2d7,hdn_quadrant,place,1.983,0.000,0.139,,,170405,,outline 560 x 693.68 um; 47.1% at placement; scan swapped and stitched; ideal clocks
quadrant_route_1,b2832be,hdn_quadrant,route,1.864,0.000,0.147,0,0,,,own clock check failed: 28 clock pins over 0.23 ns at ss (worst 0.243 ns); extracted timing from the views step
quadrant_route_2,1924ffa,hdn_quadrant,route,1.854,0.000,0.140,0,0,178120,,sign-off timing and layout: port_buffers failed on scan_out[0] and scan_out[3]; insertion delay moved 0.25 ns on the next placement
quadrant_route_3,1d7f5ad,hdn_quadrant,signoff,1.843,0.000,0.128,0,0,178319,12387,sign-off PASS (27 checks; record written by --record); no metal fill; insertion delay 2.224 ns at ss against the 2.25 ns target; slacks are sign-off's worst over modes and corners
quadrant_equivalence_1,1d7f5ad,hdn_quadrant,equivalence,,,,,,,,CI equivalence of the globally placed netlist gave no answer at depth 3: out-of-range FIFO head read in the RTL; proved with RTL unknowns as don't-care
top_synth_2,55527df,hdn_top,synth,,,,,,,12663,NODE_FIFO_DEPTH 3 with the new lane stage and alignment; 4529 flops; cells include 4 partitions and 8 SRAMs; no scan
top_place_2a,a871670,hdn_top,place,-0.206,-0.206,0.050,2842,,,,try with lane and alignment guides only: the street and band logic followed the lanes into the west arm; overflow from a global route of the placed design
top_place_2c,a871670,hdn_top,place,-5.604,-1511.666,0.170,,,,,try with guides for the street rows and one box per level-2 node: top-level gates and repair buffers landed in the port band and the east margin
top_place_2,44dcb87,hdn_top,place,0.418,0.000,0.049,68,,,,2400 x 2760 um die; lane and alignment guides with the west arm under soft blockages; ideal clocks; overflow from a global route of the placed design
top_cts_1,44dcb87,hdn_top,cts,0.149,0.000,0.004,,,,,designed trunk with a tap per area and per clock gate; taps balanced to the partitions' 2.15 ns insertion delay; placement parasitics
top_grt_1,44dcb87,hdn_top,grt,0.734,0.000,0.119,0,,,,597 gcell edges over their adjusted capacity by 786 tracks and none without a free track
top_route_1,44dcb87,hdn_top,route,0.791,0.000,0.026,0,0,367140,32651,extracted; worst over func and shift at three corners; ECO on the routed design; 7 clock pins 0.25 to 0.31 ns against the 0.23 ns limit at ss; flat skew about 0.64 ns
top_signoff_1,af94d55,hdn_top,signoff,1.030,0.000,0.036,0,0,372556,33027,sign-off PASS (30 checks) after four whole runs; slacks are sign-off's worst over modes and corners; clock_skew_ns 0.814 at the top's own registers; IR drop 0.34%; no metal fill
checks_2,12d53e5,both,checks,0.986,0.000,0.036,,,,,own checks on the signed-off layouts of both levels: flat setup and hold met at ss and ff in both modes; budget set missed (engine outputs 8.13 of 5.9 ns and lane_hit 4.15 of 2.7 ns at ss); flat skew 1.545 ns at ss against 0.8; 4 top clock pins up to 0.339 ns against 0.23 at ss; north pins and four-state and scan and partition clock and stacked IR (0.131%) pass
quadrant_budgets_1,cbb7fc5,hdn_quadrant,signoff,1.272,0.000,0.148,0,0,180800,12273,re-derived budget set (worst copy plus 10%) and whole-buffer root padding; sign-off PASS; taken back in f42768f because the top on it failed sign-off
top_budgets_1,9cc9e34,hdn_top,route,0.391,0.000,0.048,,0,,,top rebuilt on the re-derived partition views with clock slew rounds after the routed ECO; own slew check 13 pins up to 0.29 ns at ss (17 up to 0.53 ns without the rounds); sign-off failed electrical (antbuf32418/A 1.27 ns) and clocks (port skew 0.846 ns against 0.5); taken back in 67303d4
quadrant_signoff_2,f42768f,hdn_quadrant,signoff,1.733,0.000,0.129,0,0,177876,,partition rebuilt on the restored budget set; sign-off PASS with the figures of quadrant_route_3; insertion delay 2.255 ns at ss
top_signoff_2,67303d4,hdn_top,signoff,1.030,0.000,0.036,0,0,372556,33027,top rebuilt on the restored partition views and ECO script; sign-off PASS (30 checks) with the figures of top_signoff_1
top_clock_1,06b8a06,hdn_top,route,0.665,0.000,0.049,0,0,,,new clock trunk (400 um repeaters; area taps; SRAM pin taps; gate copies; balance after sizing and in the routed ECO); flat skew 0.574 ns at ss (tt 0.328; ff 0.236); 2 clock pins at 0.26 ns; views' extraction
top_feed_guides_1,06b8a06,hdn_top,grt,,,,,,,,try with feed stages held in the band under their partitions (and the level-2 nodes below them): wire length 2.56 to 4.15 m and global route overflowed in the notch strip; taken back
quadrant_budgets_2,de67e57,hdn_quadrant,route,0.166,0.000,0.128,0,0,,,partition rebuilt on the budget set derived from the floorplan and the clock plan; views' extraction
top_budgets_2,4e7fc9a,hdn_top,route,0.683,0.000,0.085,0,0,,,top on the derived budget set: flat timing passes every group but rst_n at u_quadrant_0 (6.98 ns of 5.6 through the reset fanout tree); flat skew 0.528 ns at ss; every clock pin within 0.23 ns
top_rstn_budget_1,4e7fc9a,hdn_top,route,0.301,0.000,0.032,0,0,,,try with the rst_n budget raised to 7.5 ns for the reset tree: the changed partition gave a top with data slews up to 2.57 ns and flat skew 0.737 ns; taken back
top_reset_run_1,cd25cd5,hdn_top,route,0.497,0.000,0.085,0,0,,,own reset run to the partitions' rst_n: flat timing passes every group of the budget set in func and shift at ss and ff; flat skew 0.471 ns at ss (tt 0.295; ff 0.201); clock slew at most 0.220 ns at ss
quadrant_signoff_3,de67e57,hdn_quadrant,signoff,0.156,0.000,0.138,0,0,181090,10171,SIGNOFF PASS (28 checks) on the derived budget set; record written by --record
top_signoff_3,cd25cd5,hdn_top,signoff,0.634,0.000,0.038,0,0,295055,12740,27 checks pass; routing fails on spacing to the notch outline at the lane pins (tool item); lvs and levels failed because the partition's GDS was rewritten after its own run; power 127 mW; record written by --record
release_try_1,c82d2ec,both,signoff,,,,,,,,clean make signoff: partition SIGNOFF PASS; top failed power, IR, DRC, LVS and levels because its configuration read the partition report from a hand-run folder; fixed in 782be5a
release_try_2,782be5a,both,signoff,0.634,0.000,0.038,0,0,295055,12740,clean make signoff: partition PASS; top failed record (power recorded at 127.1 mW from a run on a stale partition report; measured 150.8 mW) and routing (tool item); own checks pass but the flat check did not read negative minimum budgets
release_try_3,dad09dc,both,signoff,0.634,0.000,0.038,0,0,295055,12740,release run from a clean checkout: hdn_quadrant SIGNOFF PASS (setup +0.156 ns; hold +0.138 ns); hdn_top SIGNOFF OPEN (routing; tool item at the notch pins); own checks pass but the eng_ready minimum at ss (-0.169 of -0.1 ns); flat skew 0.529 ns at ss; power 150.8 mW
eng_ready_try_1,dad09dc,hdn_top,route,0.475,0.000,0.385,0,0,,,after the release: delay cells at the 64 eng_ready pins and the reset run from the last stage itself; every budget group met in every copy; flat skew 0.462 ns at ss; 5 clock pins at 0.24 ns at ss (clk port with the root 135 um away); not taken into the release
release_final,69708f8,both,signoff,0.744,0.000,0.037,0,0,297175,12740,release run from a clean checkout (make signoff exit 0): hdn_quadrant SIGNOFF PASS; hdn_top SIGNOFF OPEN (routing; tool item at the notch pins); every own check passes with the whole budget set met; flat skew 0.520 ns at ss; power 151.5 mW
notch_route_1,92d9205,hdn_top,route,0.729,0.000,0.098,0,0,296831,12740,routing check at the notch edges: notch obstruction flush and lane pins cut back by wide-metal spacing for detailed routing then given their full length; sign-off routing 17 spacing items before and 0 after; placement clock tree and global route unchanged
release_1_1,bc0ecb4,both,signoff,0.729,0.000,0.098,0,0,296831,12740,release run from a clean checkout (make signoff exit 0): hdn_quadrant SIGNOFF PASS; hdn_top SIGNOFF PASS (31 checks); every own check passes with the whole budget set met; flat skew 0.519 ns at ss; power 151.4 mW
top_power_x3,dd2e0db,hdn_top,route,,,,,,288083,,trial before the commit: gated trees built first without inverters and SRAM clock pins on register taps; 102 clock delay cells (772 before); 1307 hold cells; span of clock arrival 0.60 ns at ss
top_power_x12,dd2e0db,hdn_top,signoff,0.637,0.000,0.019,0,0,252670,12740,trial before the commit: hold repaired only where the 0.05 ns margin is missed; slew margin 20%; no output port buffers; sign-off failed its port buffer item (800 outputs) and the own-cell power goal (23.03 mW); output buffers restored
top_power_final,dd2e0db,hdn_top,route,,,,,,251400,,trial before the commit with the committed settings: tree buffers above size 8 barred; 91 clock delay cells; 209 hold cells; sign-off power alone 121.91 mW without the partitions (top's own cells 22.37 mW)
release_1_2,235c2c8,both,signoff,0.409,0.000,0.015,0,0,252067,12740,release run from a clean checkout (make signoff exit 0): hdn_quadrant SIGNOFF PASS; hdn_top SIGNOFF PASS (31 checks; goals power 145.6 mW, top cells 22.37 mW, cell area 252067 um2); every own check passes; 91 clock delay cells; flat skew 0.544 ns at ss
eco_trial_1,927a65d,hdn_top_eco,route,,,,,,,,lane enable ECO trial: cones copied whole with base-synthesis names; mean placement; 20% slew margin; 191 cells created and 256 repair cells; 1043 nets rerouted before repair; frozen check only
eco_trial_2,927a65d,hdn_top_eco,route,,,,,,,,trial before the commit: cones stop at base-synthesis nets of equal patterns; median placement; 275 cells added; 1063 nets rerouted; sign-off equiv failed on 10 registers (a base net restructured by the layout flow)
eco_trial_3,927a65d,hdn_top_eco,route,0.406,0.000,0.045,0,,,,matching on the layout's own netlist with a proof loop (4 rounds); frozen equiv slack electrical pass; 318 cells added; 1062 nets rerouted
eco_record,a8365cc,hdn_top_eco,signoff,0.405,0.000,0.045,0,0,253960,12870,whole ECO sign-off with --record before the last slew round at 10%: failed electrical (2 lane 4 entry pins at 0.75 ns) and the 1000-net goal (1098)
release_1_3,a8365cc,all,signoff,0.405,0.000,0.045,0,0,253977,12870,release run from a clean checkout (make signoff exit 0; 50 min): hdn_quadrant PASS; hdn_top PASS (release 1.2 figures); hdn_top_eco OPEN on nets_rerouted 1116 (pending); 297 cells added; 0 moved; 81 removed; every own check passes; flat skew 0.547 ns at ss; clock slew 0.229 ns
top_place_3_v6,358d238,hdn_top,grt,,,,2728,,,14362,release 2.0 RTL with spares; SRAM columns as release 1.2; global route failed in the notch strip (626 nets against 543 tracks)
top_place_3_v16,f04e1d1,hdn_top,grt,0.070,0.000,0.050,710,,,14362,SRAM columns 30 um east; strip 95 um wide; global route passes
top_signoff_v16,f04e1d1,hdn_top,signoff,0.241,0.000,0.051,0,0,280820,14350,whole top sign-off before the bench followed the function; spares on the clock tree; own power 24.43 mW; scan_out[20] unbuffered; 75 shift ends unconstrained
top_signoff_v17,76e4107,hdn_top,signoff,0.206,0.000,0.073,0,0,274540,14104,spares off the tree and smaller; network position by trees of choices; own power 23.76 mW; s_axi_aresetn unbuffered
top_signoff_v19,219b6c0,hdn_top,signoff,-0.159,,0.070,0,0,279710,14104,input port buffers kept (buf_1); lane 6 ready path misses setup
top_signoff_v23,b86cd08,hdn_top,signoff,1.096,0.000,0.043,0,0,284330,14219,marker tests off the lane ready path; electrical and slack pass; own power 24.56 mW; area and own power goals missed
top_power_2_v1,c98b7d7,hdn_top,grt,,,,,,284833,,trial: setup repair after the tree limited to few-cell changes on failing paths; one level-1 FIFO path 12.4 ns short after the tree; not kept
top_power_2_v2,c98b7d7,hdn_top,grt,-3.221,-28.834,0.041,,,283552,,trial: setup slack given to area and power from placement on; lane 0 input buffers far from their pins; not kept
top_power_2_v2b,c98b7d7,hdn_top,grt,0.125,0.000,0.004,,,277811,,trial: setup slack given to area and power from the clock tree on; final area 279427; not kept
top_power_2_v3,f2ef909,hdn_top,signoff,0.576,0.000,0.048,0,0,277221,,spare groups fixed at legal places; spare check passes (farthest flop 179.8 um); own power 24.69 mW; goals open; kept
top_power_2_v4,f2ef909,hdn_top,signoff-power,,,,,,278692,,trial: V3 with setup slack given to area and power from the tree on; own power 24.57 mW; not kept
release_2_0_first,0022cd3,both,signoff,1.096,0.000,0.043,0,0,284326,14207,release run from a clean checkout (make signoff exit 2; 21 min): hdn_quadrant PASS; hdn_top FAIL on goals (area 284326 um2; own power 24.56 mW; power 147.83 mW) and record; scan count and spare reach (206.1 um) own checks failed
release_2_0_e008500,e008500,both,signoff,0.576,0.000,0.048,0,0,277221,14207,clean make signoff (exit 2; 27 min): same verdicts as the release run; own clock slew check failed at ss (0.252 ns on 9 pins behind the lane-mouth tap and an ECO clock buffer); spares within 179.8 um
release_2_0,f62586e,both,signoff,0.574,0.000,0.048,0,0,277321,14207,release run from a clean checkout (make signoff exit 2; 29 min): hdn_quadrant PASS; hdn_top FAIL on open goals (area 277321 um2; own power 24.73 mW; power 148.01 mW; pending) and on record of release 1.2 figures; every own check passes; flat skew 0.646 ns at ss; 101 clock delay cells; clock slew 0.214 ns
top_power_2_v7,f62586e,hdn_top,signoff,0.262,0.000,0.070,0,0,275738,14207,trial after the release run: timing-driven placement's repair not kept (GPL_KEEP_OVERFLOW = 0); 29 sign-off checks pass; own power 24.40 mW; own checks failed (budget minimum -0.010 ns at ss on u_quadrant_0 engine outputs; two flops 253.3 um from a spare group); not taken
top_power_3_t1,45717c9,hdn_top,signoff-power,,,,,,278296,,trial: tap trees named to the clock cell families; own power 23.94 mW; same setting cost 0.45 mW on another placement (T2); not kept
top_power_3_t1a,45717c9,hdn_top,signoff-power,,,,,,280822,,trial: tap trees from clkinv alone; own power 25.20 mW; not kept
top_power_3_t1c,45717c9,hdn_top,signoff-power,,,,,,287738,,trial: T1 with gated trees from clkbuf; own power 24.92 mW; not kept
top_power_3_t2b,45717c9,hdn_top,signoff-power,,,,,,275238,,trial: V7's placement (GPL_KEEP_OVERFLOW = 0) with the tree builder's own families; own power 24.40 mW
top_power_3_t2,45717c9,hdn_top,signoff-power,,,,,,277859,,trial: T2b with T1's families; own power 24.85 mW
top_power_3_t3,45717c9,hdn_top,signoff-subset,1.077,0.000,0.047,,,258280,,trial: T1 with data slew limit 1.5 ns and SRAM address and mask pins 0.75 ns; own power 23.71 mW; SRAM write data pins reached 1.116 ns at ss
top_power_3_t4,45717c9,hdn_top,signoff-power,,,,,,257914,,trial: T3 without T1's families; own power 23.56 mW
top_power_3_t5,8c71aab,hdn_top,signoff-subset,0.677,0.000,0.052,,,256265,,trial: every SRAM input held to 0.75 ns; own power 23.69 mW; budget set minimum at engine outputs failed by 0.024 ns at ss
top_power_3_t6,127f52e,hdn_top,signoff-subset,0.552,0.000,0.032,,,255272,,trial: partitions aimed 0.1 ns past the clock target; own power 23.71 mW; every own check passes
top_power_3_t7,127f52e,hdn_top,signoff-power,,,,,,264283,,trial: T6 with data slew limit 1.0 ns; own power 24.19 mW; not kept
top_power_3_t8,127f52e,hdn_top,signoff-power,,,,,,258851,,trial: T6 on V7's placement; own power 23.77 mW; not kept
release_2_0_127f52e,127f52e,both,signoff,0.552,0.000,0.032,0,0,255860,14097,clean make signoff (exit 2; 22 min): hdn_quadrant PASS; hdn_top FAIL on LVS (a probe cell taken by the tree builder shorted a leaf net), goals (own power 23.705 mW; power 146.96 mW; area met) and record; every own check passes
top_power_3_t9,183dbf9,hdn_top,signoff-power,,,,,,259383,,trial: both tree passes given their cells; no probe cell; own power 23.91 mW
top_power_3_t10,9e0cf5e,hdn_top,signoff-power,,,,,,256813,,trial: clkbuf_4 as the smallest delay step; delay cells 0.53 mW (0.91); own power 23.38 mW
top_power_3_t11,e4368e7,hdn_top,signoff-power,,,,,,259285,,trial: lane hit counters' upper 28 bits behind clock gates; own power 22.59 mW
release_2_0_fcb49d7,fcb49d7,both,signoff,0.144,0.000,0.092,0,0,259730,14041,clean make signoff (exit 2; 24 min): hdn_quadrant PASS; hdn_top 29 checks pass and every goal is met (area 259730 um2; own power 22.592 mW; power 145.84 mW; hold 0.092 ns); goals failed only on the pending rows left and record on release 2.0's first figures; every own check passes
release_2_0_86f5b1c,86f5b1c,both,signoff,0.144,0.000,0.092,0,0,259725,14041,release run from a clean checkout (make signoff exit 0; 22 min): SIGNOFF PASS at both levels (29 and 31 checks); every own check passes; own power 22.592 mW; power 145.84 mW; flat skew 0.573 ns at ss; 99 clock delay cells; clock slew 0.222 ns
eco_2_a,aedaf82,hdn_top_eco,eco-patch,,,,,,,,trial A: full-synthesis cones resynthesized from the spare kinds; 31 spare gates (11 buffers); 98 nets; three data bits and the decode inverter in the lookup street; not routed
eco_2_b,aedaf82,hdn_top_eco,eco-route,,,,0,,259725,,trial B: kept read-data nets and a resubstituted decode; 19 spare gates (16 buffers); 71 nets; frozen via3 and met4 changed on three tapped nets that the router routed anew
eco_2_c,aedaf82,hdn_top_eco,eco-route,,,,0,,259725,,trial C: branches on nets that only gained pins, met4 nets first with met4 blocked; frozen only li1; electrical: 43 fF on an o21ai_0 (26.6) and 1.72 ns slew on a 1300 um hop
eco_2_d,aedaf82,hdn_top_eco,eco-route,,,,0,,259725,,trial D: driver-weighted spare choice and reach; hops measured round macros; 77 nets; two hops routed 1868 and 2064 um (1.65 and 1.68 ns)
eco_2_e,4439ffe,hdn_top_eco,eco-final,0.145,0.000,0.092,0,0,259725,,trial E: hops over 1600 um routed split halfway in a second pass; 80 nets; 41 spares used; sign-off: every group passes but frozen layer/li1 (each new contact)
release_2_1_f5f77ea,f5f77ea,both,signoff,0.145,0.000,0.092,0,0,259725,14022,release run of release 2.1 from a clean checkout (make signoff exit 0; 36 min): hdn_quadrant and hdn_top SIGNOFF PASS; hdn_top_eco SIGNOFF OPEN (31 checks pass; frozen layer/li1 pending as a fault of the command; li1 mask unchanged); 80 nets rerouted; 41 spares used; cells added/removed/moved/resized 0; new read path +5.570 ns; own power 22.615 mW; power 145.87 mW; every own check passes
grade90_r21,f5f77ea,both,flat,-0.839,-20.096,0.396,,,,,release 2.1's signed-off layouts timed flat at 11.111 ns with the provisional 90 MHz set: lane inputs -0.839 (hold cell on the shared input net); partition level 6 -0.539; level-1 pop to lane buffer -0.301
grade90_q1,ace41ea,hdn_quadrant,cts,,,-6.964,,,,,scan_en at a negative input delay (shift budget counted into the functional period); tree hold repair saw -6.96 ns on every scan enable; stopped
grade90_q2,ace41ea,hdn_quadrant,route,-0.028,-0.028,0.586,,0,,,released scripts at 90 MHz with scan_en bounded by set_max_delay; placed +0.636 (ideal clocks); routed misses only four scan_in paths in func
grade90_t2,ace41ea,hdn_top,grt,-0.178,-0.411,0.187,,,,,released scripts at 90 MHz, lane status register in the RTL; only the lane inputs fail (hold cell on the port net ahead of the tag tests)
grade90_t3,ace41ea,hdn_top,grt,-3.209,-38.143,0.232,,,,15279,ace41ea with the lane stage tag tests as masks in a first form that was not committed; a lane pin's kept buffer pulled into the notch and legalized 140 um round its corner (0.57 pF on the external driver)
grade90_t4,ace41ea,hdn_top,grt,0.145,0.000,0.258,,,,15279,t3 with every kept input port buffer at the row nearest its pin
grade90_t5,70f2cc7,hdn_top,route,0.344,0.000,0.070,0,0,,15644,lane stage catch-up test and pass decision from registered values; flat at 90 MHz on the flow's extraction +0.344 ss; provisional budget set fails lane_hit by 0.053 and lane_ready by 0.084
grade90_q6,80f153d,hdn_quadrant,route,0.059,0.000,0.126,0,0,,,partition on the derived 90 MHz set (lane inputs 4.0; lane_ready 4.45; engine 5.85 and 5.95; rst_n 4.3; scan 8.95); worst scan_in in func
release_3_0_3057314,3057314,both,signoff,0.246,0.000,0.042,0,0,269970,15683,release run of release 3.0 from a clean checkout (make signoff exit 0; 40 min): hdn_quadrant; hdn_quadrant_90; hdn_top and hdn_top_90 SIGNOFF PASS; WNS is flat at 90 MHz (80 MHz +1.155; top own +0.273 at 90 and +1.292 at 80); power 146.08 and 164.32 mW; own cells 22.71 and 25.54 mW; every own check passes at both grades
lookup_read_p3,a639a5a,hdn_top,place,-0.317,,,,,,,span register RTL (uncommitted) on provisional SRAM views (read 4.6 ns after the falling edge at ss); span capture worst; ideal clocks
lookup_read_g3,a639a5a,hdn_top,grt,-0.969,,,,,,,span registers on the nearest band and street taps; SRAM clk1 fell 0.8 ns after the span register's clock rose
lookup_read_g4,a639a5a,hdn_top,grt,-0.636,,,,,,,span registers on their SRAM's tap; the falling edge 0.51 ns late at the tap and 0.31 ns in its tree
lookup_read_s5,a639a5a,hdn_top,signoff slack,-0.581,,0.014,,,,,span taps 0.3 ns after the registers; 160 span endpoints miss at 90 MHz; flat skew 0.651 ns
lookup_read_s6,a639a5a,hdn_top,signoff slack,-0.351,,0.018,,,,,span taps 0.5 ns after; flat skew 0.674 ns at ss with the span registers the latest sinks
lookup_read_s7,a639a5a,hdn_top,signoff slack,0.251,,-0.007,,,,,measured ss read table (3.40 ns at 5 fF); 90 MHz setup met; hold -0.007 at ff on three lane 4 inputs and one 1.63 ns slew behind an antenna buffer (80 MHz setup +1.160)
sram_views_1,162cc74,sram,characterization,,,,,,,,views from ngspice on the reduced schematic netlist collected from stopped runs: read 3.46 ns at 5 fF and 4.92 at 60 fF after the falling edge at ss; valid end 1.94 ns at ff; setup 0.30 and hold 0.56 bounds at ss; the extracted netlist in single reads: 9.05 ns at ss with a 16 ns low phase and no word read with the 80 MHz low phase
release_3_1_route1,6f632a3,hdn_top,route,,,,,,,,fresh clone; routed ECO with 0.15 ns hold margin on every path added 793 hold cells and legalizing ran 239 sites short (DPL-0038) in the 94% full lane 3 guide
release_3_1_build,5b89ecf,both,signoff,-0.293,,-0.064,0,0,285397,16321,release 3.1 first layout (ECO hold margin 0.11 with 0.15 on port paths; guides dropped in the ECO): partitions PASS; hdn_top FAIL (hold -0.064 at ff on a lane 3 input; goals cell area 285397 and own power 25.98 mW); hdn_top_90 FAIL (setup -0.293 on lane 3 inputs; the same hold; own power 29.23 mW); WNS is hdn_top_90 at ss (80 MHz +0.616)
release_3_0_rebuild,3057314,both,signoff,1.292,,0.042,0,0,269970,15683,release 3.0 built again on another machine with the same tool versions for the s_axi_aclk arrival: hdn_quadrant and hdn_top PASS with record checks equal (16 and 18 items); s_axi_aclk at its 116 registers 5.576 to 5.748 ns at ss (clk 5.475 to 6.033)
release_3_1_rebuild,62f3155,both,signoff,-0.293,,-0.064,0,0,285397,16321,release 3.1 first layout built again from the same design files: the same figures; hold misses named per item (func and shift at ff and tt on one lane 3 input); tops FAIL on the shift items with func-only pending rows and OPEN with all four
