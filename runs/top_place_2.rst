hdn_top placement, run 2
========================

The top was synthesized again for ``NODE_FIFO_DEPTH`` = 3, the new lane input
stage and alignment, and the AXI reset that now only gates the B and R valids,
and placed on a die grown for the 560 x 693.68 um partition. The partition's
routed views of 22:58 were read (abstract, Liberty at three corners, GDS). The
run decided the die height and how the lane stages and the alignment are held
near the notch. The flow is that of commits df89816 and ae0bbad.

Synthesis
---------

Synthesis gave 12,643 cells with 4,529 flops and 84 clock gates, the four
partitions and eight SRAMs included, against 9,940 cells and 3,677 flops in
run 1. The standard cells take 144,000 um2, and 172,000 um2 after the scan swap.

Floorplan
---------

The die is 2,400 x 2,760 um, notched below x = 600 and y = 920. The partition
row stands at y = 2,023.0 to 2,716.68, so the feed band keeps 138.5 um above
the SRAMs, as in run 1. The macro script's check on the SRAM rows passed: every
north edge lies 0.8 um above the 6.9 um grid. The specification's floorplan
section carries the figures.

Placement of the lane stages
----------------------------

In run 1 the placer put the lane 4 to 7 stages in the west arm, beside the
alignment, and their hit data overflowed under the notch's inner corner. We
tried guides in this order, judging each by placed timing (ideal clocks, ss)
and by a global route of the placed design:

=====  =======================================================  =========  ========
try    guides                                                   WNS (ns)   overflow
=====  =======================================================  =========  ========
a      lane stages and alignment only                           -0.206     2,842
b      a, and the street rows, the band and the AXI strip       -1.77      --
c      b with a box for each level-2 node                       -5.60      --
d      a, and soft blockages over the rest of the west arm      +0.960     644
e      d, lane 4 to 7 stages in 50 um of strip and 250 um of    +0.513     214
       their channels' mouths
f      e with the mouths 140 um long (the layout that was       +0.418     68
       routed)
=====  =======================================================  =========  ========

* In try a the street's lookups and level-1 nodes and the band's level-2 nodes
  followed the lane stages into the west arm, and the strip overflowed at 196%.
* In tries b and c the 2,500 gates that synthesis places at the top level,
  outside every module, and the repair buffers were kept out of the guided
  boxes and landed in the port band, the east margin and the channels between
  partitions. One level-1 path ran 17 ns through cells at y = 2,725 um.
* With only the arm blocked (try d) the street and band logic placed itself
  where the floorplan wants it. What remained was vertical overflow in the
  80 um strip, where the lane stages sat on top of the write bus to the
  bottom edge of the row-0 SRAM and the alignment wires to lanes 4 and 5.
* Try e moved most of each lane 4 to 7 stage into the first 250 um of the
  channel beside its pins, and the channel blockages now start there. After
  routing, the stages of lanes 4 and 6 crowded the read data pins of the SRAMs
  below them, whose nets then broke the pins' 27.56 fF limit, so the boxes now
  end 140 um into the channel, before those pins.

The alignment sits at the notch's inner corner, above the lane 0 stage, in
a 147 x 150 um box.

Scan
----

The top's own chains are stitched after global placement along a Hilbert
curve from the die's south-east to its north-east corner: four clk chains of
1,105 or 1,106 flops on ``scan_in``/``scan_out`` [19:16] and one chain of 108
``s_axi_aclk`` flops on [20]. The AXI chain ends on the second stage of its
reset synchronizer, never on a first stage.

Not checked
-----------

The placed design was not run through the early sign-off. The guides were
judged by a global route of the placed design before the clock tree, which
proved optimistic: after the tree and its repair the same layout routed
globally with 696 gcell edges over their adjusted capacity, all with free
tracks (see the top's clock tree and routing, run 1).
