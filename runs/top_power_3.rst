hdn_top area and power, run 3
=============================

The release run of release 2.0 (commit ``f62586e``, runs/release_6.rst)
missed the top's goals for cell area (277,321 um2 against 270,000), for its
own cells' power (24.73 mW against 22.7) and for the workload power (148.01
mW against 146). These trials decided the fifth attempt. Each started from
that release run's databases with the partition's views unchanged, and ran
the top's flow on four threads from the stage named below to the final
layout.

Method
------

* Cell area: the final DEF's standard cells without fill, taps and diodes,
  grouped by instance name.
* Own-cell power: ``signoff run --only power`` on the final layout (workload
  activity, tt), less the SRAMs. The partial run leaves the partitions out of
  its total, so only the own-cell figure is compared.
* On the trials kept for the choice, ``signoff run --only
  parasitics,slack,clocks,electrical,sdc,constrained`` and the project's own
  checks on those parasitics (flat timing and the budget set, flat skew,
  clock slew, spares).

Where the power went
--------------------

Sign-off's power run of the release layout, grouped by instance name, against
release 1.2:

================================  ===========  ===========
group                             1.2 (mW)     2.0 (mW)
================================  ===========  ===========
clock tree and trunk cells        8.43         10.04
repeaters (``rebuffer``, repair)  4.87         5.12
flops                             5.97         6.28
clock gates                       0.61         0.63
logic, port buffers, hold cells   2.48         2.66
total                             22.37        24.73
================================  ===========  ===========

The tree builder picks one inverter family for the tap trees by itself. It
took ``clkinv`` in release 1.2 and ``inv`` in release 2.0, and the west arm's
tap tree had 20 cells (0.71 mW) in one and 71 (1.11 mW) in the other. Trial
T1 named the clock families (``-buf_list``). It gave 23.94 mW, but on V7's
placement (T2 against T2b) the same setting cost 0.45 mW. The tree's power
moves by about 0.6 mW from one placement to the next whatever the family, so
the setting was not kept.

The repeaters were the area. 5,795 ``rebuffer`` cells (38,685 um2) came from
slew and capacitance repair on the long nets of the street, the channels and
the feed band. After V7's placement the repair found 2,336 slew and 1,181
capacitance misses and inserted 3,469 buffers. The constraints held every net
to 0.75 ns, a limit that was set for the SRAM address and mask pins alone,
because the SRAM view's own 0.04 ns is one that no cell meets and the timer
takes a limit only on the design, ports and clocks. With the cell library's
1.5 ns on every net, the repair after placement found 400 slew and 336
capacitance misses.

Trials
------

======  ===================================================  ===========  ==========
run     change                                               area (um2)   own (mW)
======  ===================================================  ===========  ==========
base    release run of ``f62586e``                           277,321      24.73
T1      tap trees from the clock cell families, from CTS     278,296      23.94
T1a     tap trees from ``clkinv`` alone                      280,822      25.20
T1c     T1, gated trees from ``clkbuf``                      287,738      24.92
T2b     V7's placement (``GPL_KEEP_OVERFLOW = 0``)           275,238      24.40
T2      T2b with T1                                          277,859      24.85
T3      T1, data slew 1.5 ns, SRAM address and mask 0.75     258,280      23.71
T4      T3 without T1                                        257,914      23.56
T5      T4, every SRAM input 0.75 ns                         256,265      23.69
T6      T5, partitions aimed 0.1 ns past the clock target    255,272      23.71
T7      T6 with a data slew limit of 1.0 ns                  264,283      24.19
T8      T6 on V7's placement                                 258,851      23.77
T9      T6, both tree passes given their cells               259,383      23.91
T10     T9, a ``clkbuf_4`` as the smallest delay step        256,813      23.38
T11     T10, counters' upper bits behind clock gates         259,285      22.59
======  ===================================================  ===========  ==========

T3 to T6 ran from synthesis, because the constraints and the SRAM view copy
changed. Against the base, T6 had 3,516 ``rebuffer`` cells (18,961 um2) and
546 repair cells, and 1.53 mW less in repeaters. The receivers of the long
nets took 0.9 mW more with the slower edges (the top's own glue logic 1.12 to
1.63 mW, the level-1 nodes 0.37 to 0.55 mW, the lane and feed flops 0.19 mW),
so the own-cell power fell by about 1 mW.

T3 measured the SRAM inputs with a new item of the clock slew check, and it
failed: the write data pins (``din0``), which the kit's view does not limit,
reached 1.116 ns at ss, since only the design-wide limit had held them
before. From T5 on, the flow's copy of the SRAM view holds every SRAM input
to 0.75 ns, and the worst was 0.369 ns at ss.

T5 failed the budget set's minimum at the engine outputs, by 0.024 ns at ss
and 0.006 ns at ff on ``u_quadrant_3/eng_data[238]``. The engine outputs
cross the top to its ports without a register, so their minimum holds only if
a partition's registers are clocked no earlier than the top's by more than
that short path. u_quadrant_3's mean arrival was 5.672 ns at ss against
5.76 ns over all registers; the balance's 0.1 ns tolerance and its 0.24 ns
smallest delay cell leave a partition up to that far early. T6 aims the
partitions 0.1 ns past the target. Its margins:

===================================  ==========  ==========
item                                 T5          T6
===================================  ==========  ==========
setup at sign-off (ns)               +0.677      +0.552
hold at sign-off (ns, goal +0.030)   +0.052      +0.032
engine outputs' minimum (ns, ff)     -0.006      +0.026
least other minimum (ns)             +0.027      +0.058
flat skew at ss (ns)                 0.583       0.591
clock slew, worst (ns)               0.214       0.214
farthest flop from a spare group     180.3 um    180.3 um
===================================  ==========  ==========

T6's worst hold is a lane 4 input at ff (``hit_data[116]``), the place that
has set it since release 1.2, not a partition path.

T7, a limit between the two, gave more repeaters and more power than T6,
so the receivers' slower edges cost less than the repeaters that they save.
T8 left out timing-driven placement's own repair again (V7), which now
changed nothing.

The first release run of T6's commits (runs/release_7.rst) failed LVS on
one short: the tree builder had taken ``sky130_fd_sc_hd__probe_p_8``, a cell
with metal on every layer that the platform bars, for a gated tree's leaf
buffer. T9 names the cells of both tree passes (commit ``183dbf9``).

The balance's delay cells took 0.91 mW in T6, 0.65 mW of it in 77
``clkbuf_8`` cells that made the last 0.24 ns steps. A ``clkbuf_4`` gives
about the same delay for half the switching energy at these loads, and T10
(commit ``9e0cf5e``) has 0.53 mW in all delay cells.

Sign-off's power run of T6 put 0.85 mW in the 256 counter flops, which are
clocked on every edge although their upper 28 bits change once in 16 hits,
with a share of the AXI strip's tap tree besides. T11 puts those bits behind
a clock gate for each lane (commit ``e4368e7``, an RTL change with its own
review, findings G1 to G3 in the review table) and meets the own-cell goal
by 0.11 mW.

Conclusion
----------

The fifth attempt keeps the library's data slew limit with every SRAM input
held by the flow's view copy (commit ``8c71aab``), the partitions' clock
offset (``127f52e``), named tree cells (``183dbf9``), the smaller delay step
(``9e0cf5e``) and the counters' clock gates (``e4368e7``). T11 meets the area
goal by 10,700 um2 and the own-cell goal by 0.11 mW, which is less than the
tree's spread from one placement to the next. The release runs of these
commits are in runs/release_7.rst.

Not run on the trials: a whole sign-off, and a second placement of the same
settings. The tree's spread of about 0.6 mW is read from T1 to T2b.
