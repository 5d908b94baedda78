hdn_quadrant placement, run 1
=============================

The partition was synthesized at full size (``NODE_FIFO_DEPTH`` = 2) and taken
through floorplan, pins, scan swap, taps, power grid, global placement, scan
stitching, repair and detailed placement. This run set the outline. The RTL is
that of commit ddb91a7, and the flow that of commit 80226c2.

Synthesis
---------

Synthesis at ss_100C_1v60 and 12.5 ns gave 7,448 cells and 98,362 um2: 3,516
flops, 92 clock gates and 3,840 logic and tie cells. That agrees with the
count from the unit list (about 7,000) and is half the 15,000 that the plan
carried. A trial at a depth of 3 gave 10,333 cells (4,790 flops) and
133,860 um2, which is 36% more area. Neither depth comes near 15,000 cells.

Outline
-------

The first cut (560 x 450 um, from the plan) placed at 53.4%. A trial clock
tree with hold repair at the fast corner on that placement took it to 56.0%,
so the final figure would have missed 50% by far. We sized the height from
the measured figures:

* 120,369 um2 after the scan swap (6.26 um2 a flop),
* 9.1 um2 of taps per um of core height,
* 10% for the tree and repair, against 8.2% in the trial.

With a core 548.8 um wide at 50% this gives 501 um of core, or 185 rows. The
die is 560 x 515.2 um, with the core from y = 5.44 to 508.64 um. The plan's
partition row at the top (y = 2,060 to 2,510) must grow by 65.2 um to match.

================================  ============  ============
figure                            560 x 450     560 x 515.2
================================  ============  ============
core area (um2)                   240,322       276,146
cell area at placement (um2)      128,398       129,015
utilization at placement          53.4%         46.7%
utilization after trial tree      56.0%         (49.6%, estimate)
setup WNS, func, slow (ns)        +2.058        +2.744
setup TNS (ns)                    0.000         0.000
hold WNS, func, fast (ns)         +0.122        +0.154
================================  ============  ============

Timing
------

Timing was read with ideal clocks and estimated wires at both corners, with
scan flops, clock gates, 5% derates and 0.375 ns setup uncertainty::

    func  slow  setup_wns  2.744 setup_tns 0.000 hold_wns 0.395 hold_tns 0.000
    func  fast  setup_wns  4.329 setup_tns 0.000 hold_wns 0.154 hold_tns 0.000
    shift slow  setup_wns 18.480 setup_tns 0.000 hold_wns 0.395 hold_tns 0.000
    shift fast  setup_wns 20.800 setup_tns 0.000 hold_wns 0.154 hold_tns 0.000

The worst path stays inside one level-6 node. Its FIFO read pointer selects
the head entry, the head's span is compared (lo > hi on both axes) through a
chain of maj3 and fa_1 cells, and the result decides the pop and the new
count::

    Startpoint: g_level6[5].u_node.g_input[1].u_fifo.read_ptr
    Endpoint:   g_level6[5].u_node.g_input[1].u_fifo.count_q[1]
    17 cells, arrival 8.894 ns, slack +2.744 ns
    read_ptr Q 1.034 ns (fanout 14), head select 2.35 ns, span compare 2.89 ns

The path meets with 2.7 ns to spare, so no change is needed now. If a later
run loses that margin, the compare can move to the FIFO's write side, where
the span arrives one cycle earlier.

Scan and checks
---------------

The scan swap turned all 3,516 flops into ``sdfxtp`` cells, and the stitch
made four chains of 879 flops. The CI flow checks (constraints, unconstrained
endpoints, macros, supplies), the layout targets and the equivalence check of
the globally placed netlist against the RTL all passed. The early sign-off run
passed with a scratch configuration, since ``signoff/hdn_quadrant.toml`` did
not exist yet.

Not checked
-----------

* No clock tree, routing or extraction: hold and setup rest on ideal clocks
  and estimated wires.
* The trial tree read port hold against the tree's latency, because the flow
  did not source the constraints again after the tree. Its hold buffer count
  (325) is therefore an upper bound.
