hdn_top placement, run 1
========================

The top was taken from its first synthesis through detailed placement with the floorplan, pins and
power grid of commit 23c24a3. The partitions are macros. Their views were written for this run from
the partition's floorplan database (outline, pins and supply straps as built, timing with
unplaced cells), because the partition's own placed views did not exist yet. Every figure below
rests on those views and on the typical-only SRAM model, so all of them are estimates.

Synthesis
---------

Synthesis gave 9,940 cells (3,677 flops, no scan yet), the four partitions and eight SRAMs
included. Placement added port buffers and repair buffers, for 17,388 standard cells and
158,817 um2 of cell area, besides 26,977 tap cells.

Floorplan as built
------------------

* The die is the 2,400 x 2,520 um box less the notch below x = 600 and y = 840, read as a polygon by
  the floorplan step. No row, tap or power strap lies in the notch.
* The partitions sit in R0 at y = 2,026.4 to 2,476.4, from x = 10.12 at a 589.72 um pitch (29.72 um channels).
  The 30 um band above them holds the engine ports' buffers. A first try with the partitions
  against the core's north edge put those buffers under the partitions, 450 um from both the
  partition pin and the port, with slews up to 2.5 ns.
* The SRAMs stand in two columns (x = 680 in R0, x = 1,563 in MY) at y = 18.96 + 483 r, so every
  north edge lies 0.8 um above the 6.9 um grid. Lanes 4 and 5 use row 0, 6 and 7 row 1, 0 and 1
  row 2, 2 and 3 row 3, even lanes west.
* The taps cut the rows 5 um around every macro. Soft blockages cover the channels between SRAM
  rows and between partitions.

Timing
------

At ss_100C_1v60 with ideal clocks, 5% derates and 0.375 ns uncertainty:

=======================  ========  ========
figure                   slow      fast
=======================  ========  ========
setup WNS (ns)           +0.423    +4.241
setup TNS (ns)           0.000     0.000
hold WNS (ns)            +0.188    +0.025
slew violations          7         --
=======================  ========  ========

The worst path is a long path of the RTL. The level-1 node's pop decision runs through the
lookup's credit count, its issue, the lane buffer's pop and count, and into the lane's registered
ready::

    Startpoint: gen_level1[1].u_node.g_input[0].u_fifo.read_ptr
    Endpoint:   gen_lane[3].u_lane_in.hit_ready_q
    25 cells, two adders in series (maj3 chain, then fa_1), arrival 11.339 ns, slack +0.469 ns

The same path from level-1 node 3 to lane 6 had -0.147 ns in an earlier placement of this run,
with the AXI pins 130 um higher. The path leaves the lookup street for the lane's input stage, so its
length depends on where that stage is placed.

Congestion
----------

Global routing of the placed design (before the clock tree, adjustment 0.2 on every layer) left
16 tracks of overflow on 15 gcell edges::

    met2  Max V 1  total 12
    met4  Max V 1  total 4
    Tightest area (676.2, 814.2) (703.8, 841.8) um: 112% of what detailed routing can fill

Fourteen of the edges lie at x = 600 to 683, y = 821 to 835, just under the notch's inner corner.
There, lanes 4 to 7 leave the 80 um strip east of the notch for the west arm, where the placer put
their input stages beside the alignment logic. One edge lies at the west column's north-west
corner, next to the feed band. The channels between SRAM rows and the lookup street have no overflow.

Not checked
-----------

Scan is not inserted, the clock tree is not built and nothing was routed in detail. The early
sign-off run waits for the top's sign-off configuration.
