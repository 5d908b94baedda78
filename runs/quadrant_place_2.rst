hdn_quadrant placement, run 2
=============================

``NODE_FIFO_DEPTH`` went from 2 to 3, which grows every node FIFO by one
entry. We synthesized the partition again and resized its outline by the
method of the first placement run before placing it.

Synthesis
---------

Synthesis at ss_100C_1v60 and 12.5 ns gave 10,333 cells and 133,860 um2,
with 4,790 flops and 122 clock gates. That is the trial figure exactly, and
36% more area than at depth 2.

Outline
-------

The width stays at 560 um for the engine pins. The height follows from:

* 163,841 um2 after the scan swap (133,860 um2 plus 6.26 um2 for each of
  the 4,790 flops),
* 9.1 um2 of taps per um of core height,
* 10% on cells and taps for the clock tree and repair.

Over a core 548.96 um wide at 50% this needs 681.5 um of core, or 251 rows
(682.72 um). The core runs from y = 5.44 to 688.16 um, and the die top is
rounded up to the 0.92 um met4 pitch, which gives a die of 560 x 693.68 um.
The partition row at the top must grow by 178.48 um over the 515.2 um of
depth 2.

================================  ============  ============
figure                            depth 2       depth 3
================================  ============  ============
die (um)                          560 x 515.2   560 x 693.68
cells at synthesis                7,448         10,333
flops                             3,516         4,790
cell area at synthesis (um2)      98,362        133,860
cell area at placement (um2)      129,015       170,405
utilization at placement          46.7%         47.1%
setup WNS, func, slow (ns)        +2.744        +1.983
hold WNS, func, fast (ns)         +0.154        +0.139
================================  ============  ============

Timing
------

Timing was read with ideal clocks and estimated wires::

    func  slow  setup_wns  1.983 setup_tns 0.000 hold_wns 0.356 hold_tns 0.000
    func  fast  setup_wns  4.292 setup_tns 0.000 hold_wns 0.139 hold_tns 0.000
    shift slow  setup_wns 17.467 setup_tns 0.000 hold_wns 0.356 hold_tns 0.000
    shift fast  setup_wns 20.440 setup_tns 0.000 hold_wns 0.139 hold_tns 0.000

The worst path is the one of the first run, one entry wider: a level-6
FIFO's read pointer (fanout 36) selects the head, the span compare decides,
and the port buffer's enable logic ends at ``spare_valid_q``. It meets with
2 ns to spare, so it needs no change.

The CI flow checks and the layout targets passed on the new outline.
