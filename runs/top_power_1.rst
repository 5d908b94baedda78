hdn_top power and area, run 1
=============================

Release 1.1 met every limit, but sign-off's power run of the top showed
where its 28.1 mW of own cells went, out of 151.4 mW in all. We read it from
``power/instances.tsv`` of the release run (commit ``bc0ecb4``), grouped by
instance name.

.. list-table:: The top's own cells in release 1.1, sustained workload, tt
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock delay cells (``clock_delay*``)
     - 772
     - 6.25
   * - registers
     - 4,529
     - 5.87
   * - tree cells below the taps
     - 642
     - 4.64
   * - buffers of timing-driven placement (``rebuffer*``)
     - 5,171
     - 3.84
   * - trunk cells (``clock_*``)
     - 102
     - 2.31
   * - other logic
     - about 12,700
     - 2.01
   * - slew buffers (``load_slew*``)
     - 3,071
     - 1.72
   * - clock gates, port buffers, hold cells
     - 165, 2,357, 3,012
     - 0.58, 0.55, 0.30

The figure of 151.4 mW is the top's own cells (28.1 mW), the SRAMs'
Liberty power on the workload (35.6 mW), sign-off's allowance of 8 mW for
each SRAM on top of that (64 mW), and the four partitions (4 x 5.93 mW).

Causes
------

* Delay cells. 576 of the 772 went in after the tree and 196 in the routed
  ECO. 476 of them sat in front of single clock gates (mostly ``clkbuf_8``,
  the smallest step), 61 in front of the 16 SRAM clock taps, and the rest at
  run heads and area taps. The gates needed them because the tree builder,
  given the gate taps' nets and the gated nets in one pass, balanced each
  gate tap to the gates' clock pins and not to the registers behind them:
  the gated registers of one tap arrived up to 0.8 ns apart.
* Hold cells. The router's hold repair pads ends that meet the margin
  narrowly, against crosstalk and variation that sign-off does not count.
  With 0.15 ns asked for, it took 1,588 cells in one step at global routing
  while 231 ends missed. 1,482 of the 3,012 hold cells stood between the
  partitions' engine outputs and the top's pins, whose hold at ff has almost
  no slack of its own, because 5% OCV on the 2.2 ns insertion leaves them
  about 0.1 ns against about 0.1 ns of clock to output.
* Slew buffers. Repair kept half of every slew limit in hand. On the routed
  top the extracted slews of the nets over 0.3 ns came out at 1.00 times the
  global-route estimate on the median, 1.07 at the 90th percentile, 1.18 at
  the 99th and 1.33 at most, so half was far more than routing takes.

Trials
------

Each trial rebuilt the top from its floorplan in a build folder of its own,
on the working tree before commit ``dd2e0db``, with the partition of
release 1.1. Figures are from our own timing of the routed database
(extracted with the slow corner's rules for setup and slew, the fast
corner's for hold) unless sign-off is named.

.. list-table:: Trials, routed top
   :header-rows: 1

   * - trial
     - change
     - delay cells
     - hold cells
     - cell area (um2)
     - result
   * - release 1.1
     - 
     - 772
     - 3,012
     - 296,831
     - sign-off, for reference
   * - x1
     - SRAM pins and gates on the area's register tap, one tree pass
     - 46 after the tree
     - 
     - 
     - gated registers 0.6 to 0.8 ns after the others, span 1.67 ns at ss;
       taken back
   * - x2
     - the same, gated trees built first
     - 52 after the tree
     - 
     - 
     - balanced, but the tree builder added about 3,500 buffers; taken
       back
   * - x3
     - gate taps again, gated trees built first without inverters, SRAM pins
       on register taps
     - 102
     - 1,307
     - 288,083
     - kept; span 0.60 ns at ss. With inverters the flow copied each leaf
       inverter to every register, 4,096 tree cells
   * - x4, x5
     - slew margin 20%; hold margin 0.05 ns
     - 104, 98
     - 4,926, 2,264
     - 285,560, 290,068
     - slew buffers 3,094 to 498, but hold cells from the router's padding
   * - x8 to x11
     - partition taps 0, 0.2 and 0.3 ns late at ss
     - 103 to 113
     - 2,684 to 3,621
     - 266,354 to 273,138
     - no cure while the padding stays
   * - x12
     - hold repair only where the margin is missed, 0.05 ns; no output port
       buffers
     - 108
     - 892
     - 252,269
     - sign-off failed its port buffer item on 800 outputs (a buffer at each
       port that switches); the top's own cells 23.03 mW, hold +0.019 ns
   * - x15
     - as x12, slew margin 0
     - 102
     - 515
     - 249,463
     - setup at ss +0.15 ns against +0.47; margin kept at 20%
   * - v0
     - as x12 with output port buffers
     - 106
     - 55
     - 252,933
     - 
   * - v1
     - taps' trees aimed at 0.17 ns
     - 107
     - 137
     - 252,327
     - the top's own cells 23.20 mW (sign-off power); 327 tap tree cells
       at 4.64 mW, gated trees 435 cells, 286 of them ``buf_16``
   * - final
     - buffers above size 8 barred from the tree builder
     - 91
     - 209
     - about 251,400
     - the top's own cells 22.37 mW (sign-off power); gated trees of
       ``buf_8``

Sign-off's power check alone was run on v1, on v1 with the gated trees
aimed at 0.17 ns (122.76 mW without the partitions, no gain, and 742 output
buffers became hold delay cells), and on the final layout (121.91 mW without
the partitions, so 145.6 mW with them).

Clock arrival at every register and SRAM clock pin of both levels, from the
project's clock skew check on sign-off's extraction:

.. list-table:: Clock arrival, func
   :header-rows: 1

   * - corner
     - release 1.1: mean / span (ns)
     - x12, sign-off extraction: mean / span (ns)
   * - ss_100C_1v60
     - 5.915 / 0.519
     - 5.784 / 0.492
   * - tt_025C_1v80
     - 3.301 / 0.326
     - 3.224 / 0.326
   * - ff_n40C_1v95
     - 2.209 / 0.244
     - 2.158 / 0.242

Hold after routing
------------------

The first sign-off run of the committed settings (with the ECO keeping
0.04 ns of hold in hand) failed hold at ff by 0.014 ns at one lane input,
``hit_data[120]`` into lane 4's input buffer::

    fail hold/func/ff_n40C_1v95: -0.013575 ns (at least 0), hit_data[120] to
      gen_lane[4].u_lane_in.gen_entry[1].data_q[8]$_DFF_P_/D

A lane input has a minimum input delay of 0.0 ns from the register nearest
the mean arrival, and the lane 4 registers arrive about 0.25 ns after it at
ff. The ECO had read the constraints before extracting, so it counted from
another register than sign-off, which picks it on its own extraction of the
fast corner. The ECO now reads the constraints after each extraction and
keeps 0.08 ns in hand: our own fast-corner timing of the rebuilt top then
gives +0.054 ns at worst, 14 ends under 0.08 ns, at the cost of 39 hold
cells.

Stability
---------

The earlier tries that moved the top far (data slews up to 2.97 ns) came
with thousands of hold cells: the router padded every narrow hold end, and
legalization put many of those cells in the crowded port band and notch
strip, where their nets detoured (the routed ECO's own notes). With hold
repaired only where it is missed, the hold cells of eleven trials ranged
from 55 to 892, and in every trial the worst data slew at ss was 0.50 to
0.60 ns against 0.75 ns, with no net over 0.6 ns. What still moves from run
to run is the engine outputs' hold at ff: between none and 742 of the
1,984 output buffers become delay cells, up to 7,400 um2 and 0.1 mW.

Not done
--------

* The partition's root padding stays. The lane stages' gated trees at the
  far end of the lane run set the latest arrival before balancing (5.25 to
  5.52 ns at ss), not the partitions (4.12 to 4.88 ns), so without the
  padding the top would add the same delay at the partition taps.
* The 0.4 ns skew aim is still missed, and the balance no longer trims a
  single gate.
