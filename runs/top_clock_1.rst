Top clock redesign
==================

The top's clock reached its registers at 6.97 to 7.72 ns at ss, and the
partitions' registers at 7.12 to 7.42 ns. Flat skew was 1.545 ns at ss
against the specification's 0.8 ns, and four trunk pins were over the 0.23 ns
clock slew limit (``checks_2``). Three causes were read from the tree step's
log and the routed timing:

* Trunk repeaters stood every 250 um. At ss a ``clkbuf_16`` takes about
  0.2 ns whatever it drives, while 250 um of met3 adds a few ps, so the trunk
  cost about 1.3 ns a mm. The run from the ``clk`` pin to ``u_quadrant_0``
  alone took 3.6 ns.
* One FIFO entry's registers sat in two groups up to 1.6 mm apart (the lane
  stage in the west arm and the street), so its gated tree ran twelve levels
  deep, and every other tap was padded to it with delay cells, up to 3.7 ns
  in front of a tap.
* The SRAM clock pins hung on the nearest register leaf, which for ``clk0``
  of lanes 1, 3 and 5 was an AXI-strip leaf up to 673 um away.

Fixes, each judged after the tree step and on the routed top:

* Repeaters every 400 um, sized from the ``clkbuf_16`` slew table (300 um on
  the lane run in the notch strip), and taps at the centre of each area's
  sinks, fed from five runs that leave a centre buffer.
* A copy of every clock gate whose registers span more than 250 um, beside
  each group (66 copies).
* A tap beside every SRAM clock pin, balanced like the registers.
* Balancing to the latest arrival before any padding, once after the tree,
  again after the tree cells are sized for slew, and in the routed ECO on
  extracted parasitics. The ECO step matters: on the first routed run the
  ECO's own clock buffers and routing moved single taps by up to 0.6 ns, and
  flat skew came out at 0.97 ns before it was added.
* Clock nets may use met2, and an over-slew clock driver in the ECO gets two
  buffers for the two halves of its loads.

Results, flat across both levels on the views' extracted parasitics
(``make check-clock-skew`` and ``check-clock-slew`` on the top built at commit
``cd25cd5``, with the partitions' reset run, over the partition built at
``de67e57``):

.. list-table:: Clock arrival at the registers and SRAM pins, ``func``
   :header-rows: 1

   * - corner
     - before: top / partitions / SRAMs (ns)
     - after: top / partitions / SRAMs (ns)
     - skew before (ns)
     - skew after (ns)
   * - ss_100C_1v60
     - 6.967-7.724 / 7.124-7.424 / 7.851-8.512
     - 5.845-6.287 / 5.871-6.221 / 6.050-6.316
     - 1.545
     - 0.471
   * - tt_025C_1v80
     - 3.864-4.238 / 3.981-4.128 / 4.377-4.755
     - 3.198-3.493 / 3.266-3.437 / 3.333-3.485
     - 0.891
     - 0.295
   * - ff_n40C_1v95
     - 2.566-2.797 / 2.662-2.767 / 2.946-3.204
     - 2.125-2.310 / 2.186-2.300 / 2.213-2.326
     - 0.639
     - 0.201

The mean register arrival at ss fell from about 7.3 to about 6.05 ns. Clock
slew at every clock pin of the flat chip is at most 0.220 ns at ss, 0.140 ns
at tt and 0.106 ns at ff in both modes (0.339 ns before). An earlier build of
the same trunk reached 5.43 to 5.96 ns at ss with 0.528 ns of skew, and the
ECO's balance aims at the latest tap of each build.

What did not work:

* Aiming the partition and SRAM taps 0.25 ns later to allow for routing made
  one notch-strip tree 0.8 ns late (skew 1.197 ns). The real cause was the
  ECO's clock buffers and tree routing round the SRAM corner, fixed as above.
* Guides that held every feed stage in the band (and the level-2 nodes
  below them) grew the wire length from 2.56 to 4.15 m and overflowed global
  routing in the notch strip. They were taken back.

Not run on this layout: sign-off's own timing of the clock is in the
sign-off records of the same commit. The ss target of 0.4 ns is not reached.
The remaining spread is the gated trees' own skew and the delay cells'
quantization of 0.24 ns.
