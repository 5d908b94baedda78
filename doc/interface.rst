======================
Bromyard-HDN interface
======================

This note gives what is seen at the pins of ``hdn_top`` and of the partition
``hdn_quadrant``, fully enough to verify from. Word formats, network rules
and port delays are in the Bromyard-HDN specification.

One layout serves two speed grades, 80 MHz and 90 MHz. Everything below is
counted in clock edges and is the same at both, and the port delays of each
grade are in the specification's Speed grade 90 MHz section and in the
integration notes.

Every signal is active high except ``rst_n`` and ``s_axi_aresetn``. A
transfer on a valid/ready pair takes place at a rising edge of its clock at
which both are high.


Ports of hdn_top
================

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.5 ns (80 MHz) or 11.111 ns (90 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, sampled synchronously
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 25 ns (22.222 ns in the 90 MHz grade), ``clk``
       divided by two outside the block with
       rising edges aligned at the pins
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - AXI reset, active low, sampled synchronously

.. list-table:: Hit lanes (n = 0 to 7)
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``hit_valid``
     - in
     - 8
     - ``clk``
     - lane n offers a transfer
   * - ``hit_eoe``
     - in
     - 8
     - ``clk``
     - lane n's transfer is an end-of-event marker
   * - ``hit_data``
     - in
     - 224
     - ``clk``
     - lane n in bits 28n+27:28n, a hit word, or a marker with its tag in
       bits 4:0
   * - ``hit_ready``
     - out
     - 8
     - ``clk``
     - lane n accepts, straight from a flop

.. list-table:: Engine ports (t = 0 to 63)
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``eng_valid``
     - out
     - 64
     - ``clk``
     - port t offers a transfer, straight from a flop
   * - ``eng_eoe``
     - out
     - 64
     - ``clk``
     - port t's transfer is an end-of-event marker, straight from a flop
   * - ``eng_data``
     - out
     - 1792
     - ``clk``
     - port t in bits 28t+27:28t, straight from flops
   * - ``eng_ready``
     - in
     - 64
     - ``clk``
     - the engine of tile t accepts, reaches only control flops

.. list-table:: AXI4-Lite (no PROT signals)
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``s_axi_aclk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``s_axi_aclk``
     - write byte address, bits 1:0 ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``s_axi_aclk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - byte strobes, the SRAM byte mask for table writes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``s_axi_aclk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - OKAY (0b00) or SLVERR (0b10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``s_axi_aclk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 16
     - ``s_axi_aclk``
     - read byte address, bits 1:0 ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``s_axi_aclk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - OKAY (0b00) or SLVERR (0b10)

.. list-table:: Scan
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``, also the test enable of every clock
       gate
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``clk``
     - partition chains, [4q+3:4q] to ``u_quadrant_q``
   * - ``scan_in[19:16]``
     - in
     - 4
     - ``clk``
     - top core chains
   * - ``scan_in[20]``
     - in
     - 1
     - ``s_axi_aclk``
     - top AXI chain
   * - ``scan_out[20:0]``
     - out
     - 21
     - as ``scan_in``
     - chain outputs, same numbering

Before the chains are stitched in the layout flow, the RTL ties
``scan_out[20:16]`` to 0 and the partitions tie their own ``scan_out`` to 0.

.. list-table:: Pin placement of hdn_top
   :header-rows: 1
   :widths: 35 65

   * - group
     - edge
   * - lanes 0 to 3
     - the notch's north edge (y = 920, x below 600)
   * - lanes 4 to 7
     - the notch's east edge (x = 600, y below 920)
   * - engine ports
     - north edge, in the order of the section on engine-port order
   * - AXI4-Lite, clocks, resets and scan
     - east edge


Ports of hdn_quadrant
=====================

Every partition port is on ``clk``. Quadrant lane l is 0 or 1 and port p is 0
to 15.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, from its tap of the top's trunk
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous, straight from the top's last
       reset stage and used without further registering
   * - ``lane_valid``
     - in
     - 2
     - ``clk``
     - quadrant lane l offers a transfer
   * - ``lane_eoe``
     - in
     - 2
     - ``clk``
     - quadrant lane l's transfer is an end-of-event marker
   * - ``lane_hit``
     - in
     - 56
     - ``clk``
     - lane l in bits 28l+27:28l, the hit word, or the marker tag in bits 4:0
       with bits 27:5 zero
   * - ``lane_span``
     - in
     - 32
     - ``clk``
     - lane l in bits 16l+15:16l, col_lo [3:0], col_hi [7:4], row_lo
       [11:8], row_hi [15:12], relative to the quadrant, not used with a
       marker
   * - ``lane_ready``
     - out
     - 2
     - ``clk``
     - the level-3 FIFO of lane l has a free entry, from its own state only
   * - ``eng_valid``
     - out
     - 16
     - ``clk``
     - port p offers a transfer, straight from a flop
   * - ``eng_eoe``
     - out
     - 16
     - ``clk``
     - port p's transfer is a marker, straight from a flop
   * - ``eng_data``
     - out
     - 448
     - ``clk``
     - port p in bits 28p+27:28p, straight from flops
   * - ``eng_ready``
     - in
     - 16
     - ``clk``
     - the engine of port p accepts, reaches only control flops
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - four chains
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - four chains

Partition port p of ``u_quadrant_q`` is top engine port t = 16q + p. The
engine pins stand on the partition's north edge in the order of p, rising
west to east, and the lane pins on its south edge. The four copies are one
netlist in R0, so this order serves every position.


Pins of hdn_quadrant
====================

The partition's pins are listed in the table at the end of this section,
which is generated from the partition's abstract. Positions are pin centres
in um from the partition's south-west corner. The figures below come from the
abstract and the top's layout of the sign-off runs recorded at commit
fa3a40b, read by the project's partition pin check (``make
check-partition-pins``), which passed on them.

* The 496 engine pins stand on the north edge from x = 7.59 to 552.46, port
  0 first, with each port's 31 pins together in the order given in the
  section on engine-port order. They alternate between met2 and met4 at about
  1.1 um, each on the nearest track of its layer.
* The lane pins stand on the south edge, lane 0 from x = 227.01 to 277.61
  and lane 1 from 282.21 to 332.81, on alternating met2 and met4. ``clk``
  (met4, x = 279.22), ``rst_n`` and ``scan_en`` stand between the two lanes.
* Each scan chain has its two ends side by side on the south edge, at about
  x = 70, 210, 350 and 490 for chains 0 to 3.
* The supply pins are the partition's met4 straps, 14 of ``VGND`` and 13 of
  ``VPWR``, 40 um apart.

One order serves all four copies for these reasons:

* Every copy is placed in R0 with its origin at x = 10.12 + 589.72q and
  y = 2,023, as the Bromyard-HDN specification gives under Partition row.
  Each pin therefore lies at the same offset from its copy's origin, and the
  pin check finds the pin shapes of all four copies in the top's layout equal
  to the abstract's. A mirrored copy would reverse its port order.
* The top places each engine pin straight above its partition pin, at the
  die's north edge, on the same layer and with the same width. Inside a copy
  p rises from west to east, and the copies follow one another in q from west
  to east without overlapping (44.85 um lie between the last engine pin of
  one copy and the first of the next), so the top's engine pins rise in
  t = 16q + p from west to east.
* The origins lie on the 0.92 um met4 pitch, which is twice the met2 pitch,
  so the pins of every copy fall on the top's routing tracks.
* The lane pins face the feed band (y = 1,884.5 to 2,023), which runs under
  the whole partition row. Feed stage f drives quadrant lane f mod 2 of
  ``u_quadrant_(f/2)``, as the specification's table of level 2 to the
  partitions gives. A feed reaches the middle of its copy's south edge from
  the band, whichever side it comes from, so the order inside the lane group
  does not depend on the copy.

Note that the signed-off top does not keep every feed stage in the band. The
pin check measured the cells of the lane-0 feeds (0, 2, 4 and 6) in the band,
but the centres of the lane-1 feeds (1, 3, 5 and 7) in the lookup street at
y = 1,440 to 1,538, so that their runs to the lane pins reach 1.6 mm for
``u_quadrant_0``. That copy's lane-1 inputs are the ones that miss the
partition budget set in flat timing. The pin order is the same for both
lanes, so the cause lies in the feed placement, not in the order.

.. include:: partition_pins.rst


Lane handshake
==============

A lane transfer takes place at every ``clk`` edge at which ``hit_valid[n]``
and ``hit_ready[n]`` are high. ``hit_ready`` comes from a flop and never
depends on ``hit_valid`` in the same cycle. The block sets no rule on how
long a sender holds ``hit_valid`` or its data.

``hit_ready[n]`` is low in these cases:

* while the lane's input buffer is full,
* while the lane waits for the other enabled lanes during alignment after a
  core reset (a lane that has reached the target waits until every enabled
  lane has), and for one cycle after the first marker of a lane that is
  enabled while the target is being fixed (the specification's edges A+1
  and A+2),
* while the lane's position (the tag of the last marker that it wrote) is
  15 ahead, modulo 32, of the position of some other lane, or 16 ahead where
  the lane's own marker made that distance (the lead limit, with the cycle
  after a marker that the lane drops given under the specification's Lead
  limit),
* while an enabled lane that is joining again waits after its joining
  marker, and for one cycle after each marker that it accepts while it
  seeks (see Lane enable),
* during a core reset, as given under Resets.

A disabled lane's ``hit_ready`` is high outside a core reset. While it aligns
after a core reset, and while it seeks its joining marker, a lane accepts
and discards transfers with ``hit_ready`` high. The sender must send every
event tag in sequence on every enabled lane (each marker's tag one more than
the last, modulo 32). A port receives the marker of an event only when every
joined lane has sent that marker.
If a lane skips a tag, the hits of the skipped event are delivered in the
next event that every lane closes. A joined lane discards a marker whose tag
is not 1 to 15 ahead of its last one (a repeated or older tag), and its hits
that follow belong to the next event. The lead limit follows the tags, so it
recovers as soon as the lanes are back in step.


Engine port handshake
=====================

A port transfer takes place at every ``clk`` edge at which ``eng_valid[t]``
and ``eng_ready[t]`` are high. The engine may hold ``eng_ready`` low for any
number of cycles. Once ``eng_valid[t]`` is high, it stays high with
``eng_eoe[t]`` and ``eng_data[t]`` unchanged until the transfer. Only a core
reset takes it away (see Resets). Each port makes at most one transfer per
cycle.

For every event after alignment, port t delivers every hit from the eight
lanes whose span reaches tile t, and then one marker carrying the event's
tag. Events leave every port in the order in which they entered the lanes.
Hits from one lane keep their lane order at every port. The interleaving of
hits from different lanes inside one event is free. Hits reach different
ports with no fixed timing between them.


AXI4-Lite handshake
===================

The slave handles one access at a time. After accepting an access it
accepts no further AW, W or AR transfer until the access's B or R handshake
has taken place.

* AW and W may arrive in either order or together.
* The response is held until it is accepted (``s_axi_bvalid`` or
  ``s_axi_rvalid`` stays high with its response and data unchanged).
* The response latency is not fixed. A write to a table or to the clear
  register is answered after the core has performed it.


Register map
============

Address bits 1:0 are ignored, so each register occupies four byte addresses.

.. list-table:: Registers
   :header-rows: 1
   :widths: 22 10 30 38

   * - address
     - access
     - register
     - behaviour
   * - 0x0000 to 0x3FFC
     - write only
     - table word, lane = addr[13:11], entry = addr[10:2]
     - A write goes to SRAM port 0 of that lane's table with
       ``s_axi_wstrb`` as its byte mask and returns OKAY. A read returns SLVERR.
   * - 0x4000 + 4n (n = 0 to 7)
     - read only
     - hit counter of lane n
     - A read returns the 32-bit count of hits (``hit_eoe`` = 0) accepted on
       lane n since the last clear or core reset, wrapping, with OKAY. A
       write has no effect and returns SLVERR.
   * - 0x4020
     - write
     - counter clear
     - A write with ``s_axi_wstrb[0]`` = 1 and ``s_axi_wdata[0]`` = 1 clears
       all eight counters. Any other write has no effect. Both return OKAY.
       A read returns 0 with OKAY.
   * - 0x4024
     - read and write
     - lane enable, bit n for lane n
     - Bits 7:0 hold the enables, reset value 0xFF. A write with
       ``s_axi_wstrb[0]`` = 1 loads bits 7:0 from ``s_axi_wdata[7:0]``. With
       ``s_axi_wstrb[0]`` = 0 it has no effect. Bits 31:8 read 0 and
       ignore writes. Writes and reads return OKAY.
   * - 0x4028
     - read only
     - lane status, bit n for lane n
     - A read returns 1 in bit n while lane n is joined, and 0 while it is
       off, seeking, waiting or aligning after a core reset, with OKAY.
       Bits 31:8 read 0. A write has no effect and returns SLVERR.
   * - any other address
     -
     -
     - Reads and writes have no effect and return SLVERR.

A counter counts every hit accepted at the lane port, including hits that
the lane discards while it aligns after a core reset, hits with an empty
span, hits on a disabled lane and hits that a lane discards while it seeks
its joining marker.

Lane enable
-----------

A disabled lane's link is ignored. The lane accepts every transfer, with
``hit_ready`` high whenever the core is out of reset, and its counter counts
its hits, but nothing that it receives enters the network. A disabled lane
takes no part in the alignment after a core reset, the lead limit or the
marker merge, so whatever its link does (silence, noise, corrupt or repeated
tags, a burst at full rate) changes nothing that any port receives and holds
no enabled lane. Each port keeps receiving one marker per event, behind every
hit of that event from every enabled lane, in the order of events. With
every lane disabled, the ports receive nothing new. The specification's
section on the lane input stage gives the rules inside the block.

Each lane transfer takes its lane's enable at the edge of the transfer. Let
C be the ``clk`` edge that coincides with the ``s_axi_aclk`` edge of the
later of a write's AW and W handshakes. The register loads the written value
at C+2, the next ``s_axi_aclk`` edge. ``s_axi_bvalid`` goes high at the same
edge, whatever the strobes, so the B handshake is at the ``s_axi_aclk`` edge
C+4 at the earliest.

* A transfer at ``clk`` edge C+2 or earlier is handled with the old enable.
* A transfer at ``clk`` edge C+3 or later is handled with the new enable.

The edge is the same for every lane, and it applies to markers as to hits.
A hit or marker accepted at C+2 on a lane that the write disables enters the
network as usual. One accepted at C+3 is discarded. Hits and markers already
in the lane buffer when the lane is disabled go on into the network. A
disabled lane's ``hit_ready`` is high at every edge from C+4. At C+3 it
still has the value that the old enable gave it, so a lane that held it low
takes its first transfer at C+4.

Every transfer accepted after the B handshake therefore uses the new value.

A lane that is enabled again joins at an event boundary. It discards its
link's transfers up to and including its joining marker, the first marker
whose tag m is 0 to 15 ahead of the network's position R (modulo 32), and
its first event into the network is m+1. R is the position of the oldest
joined lane (the tag of the last marker that it wrote), as it stood three
``clk`` edges earlier, or, with no lane joined, the newest position of any
lane. A marker that a joined lane drops leaves its position as it was, and
the specification's Lead limit gives the one cycle in which the lead limit
reads it. A lane is joined from the start after the alignment, or from its
joining marker, until it is disabled. A joining marker must also not be
older than the lane's own position. The specification's section on lane
enable defines the positions, gives the edge at which each lane sees a
change of R, and covers lanes that join or go off at the same edge.

.. list-table:: First event of a lane that is enabled again
   :header-rows: 1
   :widths: 30 70

   * - its link
     - what happens
   * - level with the network (next marker R)
     - Joins after marker R. Its first event is R+1.
   * - behind (next marker older than R)
     - Keeps discarding, ``hit_ready`` high, until the first marker from R to
       R+15. Its first event is that marker's tag plus one.
   * - ahead by 1 to 15 events (next marker m)
     - Holds ``hit_ready`` low after marker m until every joined lane has
       accepted marker m. Its first event is m+1. The events up to m reach
       the ports without its hits. A lane whose own position is already m
       (it was disabled while ahead of the network, after its marker m had
       entered it, and its link sends m again) joins without waiting, as a
       lane level with its own position; its first event is still m+1.
   * - ahead by 16 or more
     - Read as behind, and discarded until its tags come round.
   * - every other lane disabled
     - Joins by the same rule against the newest position. If its link is
       ahead, the block itself closes the events R+1 to m, at most one per
       cycle, and each reaches every port as a marker without hits.
   * - enabled and disabled again before it has joined
     - Nothing of its link entered the network.

A lane that has joined is aligned and held to the lead limit like every
enabled lane. Until it has joined its link holds up no other lane. Its
position, like a disabled lane's, follows the oldest joined lane three or
more ``clk`` edges late, so a joined lane at the lead limit can wait that
many edges longer, and a waiting lane joins one edge after its own position
has followed the network to m. The specification gives these edges under
Lead limit and Lane enable.

When the last enabled lane is disabled, every event up to the newest marker
accepted on any lane reaches every port with its marker. Hits that a lane
accepted after its last marker, before it was disabled, reach their ports,
and their marker is the one of the first event that the next joining lane
closes.

The enable register keeps its value through a core reset. After a core
reset only the enabled lanes align (see Core reset), and an enabled lane
with a dead link holds the alignment until it is disabled.

An AXI reset sets every lane enabled again. After the start, a lane whose
link is dead then seeks for good: it discards nothing because it receives
nothing, the network runs on without it and no port sees a change. During an
alignment the same lane joins the alignment set, or stays out of it as the
Lane status table gives, and a dead link in the set holds the alignment
until its lane is disabled. A lane whose link sends noise
can join on a noisy marker and put its noise into the network. The slow
control therefore writes the enable register again after every AXI reset,
before it relies on the ports. A lane whose link is known to be dead is
disabled before a core reset, or after it, in which case the alignment
completes as soon as the write takes effect.

The register is undefined after power-up until the first AXI reset, so the
AXI reset must be applied before the first lane transfer.

Lane status
-----------

The lane status register shows which lanes are joined. Its bits are the
registered copies of the lane modes that the alignment keeps for the network
position, so a bit is 1 from the edge after the one at which its lane becomes
joined, and 0 from the edge after the one at which it goes off. The copies
load 0 at the core reset edges S+4 to R+3 (see Core reset), and nothing
else sets or clears them.

Let P be the ``clk`` edge that coincides with the ``s_axi_aclk`` edge of a
read's AR handshake. The slave samples the copies at the next
``s_axi_aclk`` edge, P+2, over a timed path and without the request and
done handshake of the writes, so the read returns them as they stood after
edge P+1. Bit n is therefore 1 exactly when lane n was joined after edge P
and P+1 is not a core reset edge. The readys may still be high at S+3 (see
Core reset), and a read with P = S+3 returns 0 in every bit.

.. list-table:: Edges of a status bit
   :header-rows: 1
   :widths: 40 60

   * - event
     - reads that see it
   * - the start after the alignment that follows a core reset (every lane
       of the alignment set becomes joined at edge J, three edges after the
       last lane of the set has reached the target, and its ``hit_ready`` is
       high from J+1; the specification's alignment gives J)
     - bit n of a lane of the set is 1 for P >= J, 0 for P < J. A lane
       outside the set (disabled, or enabled at A+3 or later) reads 0 at the
       start, and an enabled one seeks from J+1
   * - a seeking lane that accepts its joining marker with tag m at edge X
     - it tests the marker at X+1 and is waiting from there. If its own
       position is already m and it writes no marker of its own, it joins
       at X+2 and the bit is 1 for P >= X+2
   * - a waiting lane whose position is behind m (a link ahead of the
       network, or a lane whose own marker m waits for room in its full
       buffer)
     - it joins at W+1, where W is the edge at which it writes its own
       marker m, at the earliest three edges after the oldest joined lane
       accepted marker m; the bit is 1 for P >= W+1
   * - a write that clears lane n's enable, with C the edge of the later of
       its AW and W handshakes (see Lane enable)
     - a joined lane goes off at C+3, so the bit is 0 for P >= C+3, which
       every read after the write's B handshake has
   * - a write that sets lane n's enable
     - after the start, the lane seeks from C+3, and the bit stays 0 until
       it joins. During an alignment a lane enabled at A+2 or earlier joins
       the set and reads 1 from the start, and one enabled at A+3 or later
       seeks from J+1
   * - a core reset
     - 0 in every bit for P+1 >= S+4 until the start after the alignment
   * - an AXI reset
     - no change of itself. The enables become 0xFF from K+1 (see AXI
       reset): after the start a lane that was off seeks from K+1 and reads
       0 until it joins, and during an alignment it joins the set or seeks
       from J+1, as for an enable write

No read is accepted while either domain is in reset (see Resets), so the
first read after a core reset returns 0 in every bit until the alignment
has started, and the first read after an AXI reset returns the modes as
they stand.


Resets
======

Both resets are synchronous. Edges below are rising edges of the named clock.

Core reset
----------

Let S be the first ``clk`` edge that samples ``rst_n`` low and R the first
edge that samples it high again. ``rst_n`` passes through four flops, so
core registers load their reset values at edges S+4 to R+3, and R+4 is the
first normal edge.

The minimum length is 4 ``clk`` cycles (``rst_n`` sampled low at four
consecutive edges). The core then holds reset for at least four edges, which
include two ``s_axi_aclk`` edges, so the AXI slave sees it through its timed
path.

A core reset alone does the following at the pins.

* ``hit_ready`` is low at every edge from S+4 to R+4, so no lane transfer
  takes place there. The first lane transfer can take place at R+5.
* ``eng_valid`` is low at every edge from S+5 to R+4. A port transfer at
  edge S+4 is an ordinary transfer of a word that was in the port buffer
  before the reset.
* Lane transfers accepted before S+4 that have not left an engine port are
  lost. Every FIFO and buffer is empty after R+3, and the counters are zero.
* Alignment restarts among the enabled lanes, so each enabled lane's first
  event accepted after the reset is used for alignment and discarded (see
  the specification's section on the lane input stage). Disabled lanes
  discard every transfer, and lanes enabled after the target is fixed join
  after the start as under Lane enable.
* No AW, W or AR transfer takes place at an ``s_axi_aclk`` edge from S+4 to
  R+4. The slave sees the core reset through a timed path, so its ready
  outputs may fall up to two ``s_axi_aclk`` cycles before S+4 and rise up to
  two ``s_axi_aclk`` cycles after R+4.
* The AXI domain keeps running. An access that was accepted before the readys
  fell is kept and answered exactly once (see the table below).
* The tables and the lane enable register keep their contents.

AXI reset
---------

Let S' be the first ``s_axi_aclk`` edge that samples ``s_axi_aresetn`` low
and R' the first that samples it high again. It passes through two flops, so
the AXI registers load their reset values at ``s_axi_aclk`` edges S'+2 to
R'+1, and R'+2 is the first normal edge.

The minimum length is 2 ``s_axi_aclk`` cycles (``s_axi_aresetn`` sampled low
at two consecutive ``s_axi_aclk`` edges), which gives the AXI registers two
reset edges and returns the core side of the write handshake to idle.

An AXI reset alone does the following at the pins.

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low at every
  ``s_axi_aclk`` edge from S'+2 to R'+2, so no address or data transfer takes
  place there. At S' and S'+1 the master holds its valids low, as AXI4
  requires while ``s_axi_aresetn`` is low, so no transfer takes place there
  either.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` are low whenever ``s_axi_aresetn``
  is low, because the register outputs are gated by the pin itself and by
  the synchronized reset, and they stay low at every ``s_axi_aclk`` edge up to
  R'+2. A response for an access still in progress is not given.
* A table write or clear that has not reached the core is dropped whole. A
  write reaches SRAM port 0 in one core cycle or not at all, so a table word
  is never written in part.
* The lane enable register loads 0xFF at the ``s_axi_aclk`` edges from S'+2
  to R'+1. Let K be the ``clk`` edge that coincides with the ``s_axi_aclk``
  edge S'+2. A lane transfer at ``clk`` edge K or earlier is handled with the
  value from before, and one at K+1 or later with the reset value, so a lane
  that was disabled seeks from K+1 (see Lane enable). A write whose C+2 is K
  is overwritten there.
* The core domain keeps running. Hits keep flowing, the counters keep
  counting and the tables keep their contents.

Both resets
-----------

When both resets overlap, each domain does what its own reset does, and an
access accepted before either reset is either answered once or, if the AXI
reset catches it, dropped whole as above.


Requests that meet
==================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a table write and a lookup of the same word
     - The lookup does not issue in the core cycle in which the write takes
       SRAM port 0, so no read sees a half-written word. A hit accepted on
       the lane after the write's B handshake reads the new word. A hit
       accepted before it may read the old or the new word, because it can
       wait in the lane buffer for as long as the engines stall.
   * - two table writes to one word
     - Performed in the order in which they were accepted. The later one
       wins.
   * - a counter clear and a count
     - Hits accepted at or before the AW or W handshake that completes the
       clear write are not in the counter afterwards. Hits accepted at or
       after the B handshake are. Hits accepted in between may or may not be.
   * - a counter read and a count
     - The value counts every hit accepted up to and including the AR
       handshake and none accepted at or after the R handshake. Hits in
       between may or may not be counted.
   * - a lane enable write and a lane transfer (hit or marker)
     - The transfer is handled with the old enable at ``clk`` edges up to C+2
       and with the new one from C+3, where C is the edge of the later of the
       write's AW and W handshakes (see Lane enable). A hit or marker that a
       joined lane accepted at C+2 or earlier enters the network, even when
       the write disables the lane. On a lane that the write enables, a
       marker at C+3 or later can be its joining marker, and one at C+2 or
       earlier is discarded.
   * - a lane enable write and a read of 0x4024
     - One access at a time, as for every register. A read served after the
       write's B handshake returns the new value.
   * - a lane enable write and a read of 0x4028
     - One access at a time. A read whose AR handshake comes after the
       write's B handshake returns 0 for every lane that the write disabled,
       and 0 for a lane that it enabled until that lane joins.
   * - a read of 0x4028 and a lane mode change
     - The read returns the modes after the ``clk`` edge P of its AR
       handshake, or 0 in every bit when P+1 is a core reset edge (see Lane
       status).
   * - a lane enable write and an AXI reset
     - A write whose launch edge C+2 comes before S'+2 takes effect there and
       is then overwritten with 0xFF. A write not yet launched is dropped.
       Either way the register holds 0xFF from S'+2 on.
   * - a complete write (AW and W) and AR, pending together while the slave
       is idle
     - The write goes first, unless AW and W are both valid for the first
       time at the edge of the AR handshake. The read then goes first.
   * - AW or W alone and AR, pending together while the slave is idle
     - The order is free.
   * - two FIFO heads that need one node output
     - Round robin among the heads that are able to move. The pointer passes
       to the other input after each such choice. Its position after a core
       reset is free. A head that cannot move does not block the other, and
       two heads with disjoint outputs move in the same cycle.
   * - a hit that needs two outputs, one of them unable to take it
     - The hit waits, and neither output gets it until both can.
   * - markers arriving apart on the two inputs of a 2x2 node
     - The first marker waits at its FIFO head while the other input delivers
       hits or is empty. When both heads are markers with equal tags, one
       marker goes to both outputs in one cycle.
   * - markers with different tags at the two heads of a 2x2 node
     - With d = (tag1 - tag0) mod 32, input 0's marker is dropped for d from
       1 to 16 and input 1's for d from 17 to 31. The other marker stays.
   * - an accepted table write or clear across a core reset
     - It is kept. It is performed after the core leaves reset and gets
       exactly one B. A write or clear that the reset interrupted may be
       performed a second time, which is harmless because it carries the
       same word and data.
   * - an accepted counter read across a core reset
     - It returns the counter at its sampling edge, which may be zero, and
       gets exactly one R.
   * - an AXI reset during a table write or clear
     - A write that has not reached the core is dropped whole and one that
       has reached it is performed whole. No B is given for either.
   * - a lane transfer and the lead limit
     - The lane holds ``hit_ready`` low while its position (the tag of the
       last marker that it wrote) leads another lane's by 15 or 16, and
       accepts again a few edges after the slowest lane accepts its next
       marker, at the edge that the specification gives under Lead limit,
       which also gives the cycle after a marker that the lane drops.


Engine-port order
=================

Each engine port serves one 4x4-cell tile of the 32x32 parameter grid. Tile
(c, r) covers grid columns 4c to 4c+3 and rows 4r to 4r+3, so a grid cell
(col, row) lies in tile c = col[4:2], r = row[4:2]. The tile's port is the
Morton index

   t = {c4, r4, c3, r3, c2, r2}

where c4 to c2 are the bits of c (col[4:2]) and r4 to r2 the bits of r
(row[4:2]).

.. list-table:: Examples
   :header-rows: 1
   :widths: 30 20 50

   * - tile (c, r)
     - t
     - partition and port
   * - (0, 0)
     - 0
     - ``u_quadrant_0`` port 0
   * - (0, 1)
     - 1
     - ``u_quadrant_0`` port 1
   * - (1, 0)
     - 2
     - ``u_quadrant_0`` port 2
   * - (0, 2)
     - 4
     - ``u_quadrant_0`` port 4
   * - (2, 0)
     - 8
     - ``u_quadrant_0`` port 8
   * - (0, 4)
     - 16
     - ``u_quadrant_1`` port 0
   * - (4, 0)
     - 32
     - ``u_quadrant_2`` port 0
   * - (7, 7)
     - 63
     - ``u_quadrant_3`` port 15

The 31 signals of port t stand together on the north edge, and the groups
rise in t from west to east. Inside every group the pins run from west to
east in this order: ``eng_valid[t]``, ``eng_eoe[t]``, ``eng_data[28t]`` up to
``eng_data[28t+27]``, then ``eng_ready[t]``. They alternate between met2 and
met4 at about 1.1 um pitch, and each top pin lies directly above its
partition pin.

This is the order given to the engine team at RTL freeze, which was declared
at commit 55527df. The project's own pin-order check holds the top's final
layout to it.
