==========================
Bromyard-HDN specification
==========================

Bromyard-HDN is the hit dispatcher network of the track-trigger chip. It
takes hits from eight link receiver lanes, one lane per detector layer, looks
each hit up in its layer's table, and sends it through a six-level tree of
splitter-router nodes to every engine port whose tile its span reaches. There
are 64 engine ports, one for each 4x4-cell tile of the 32x32 parameter grid.
End-of-event markers reach every port, behind all hits of their event.

The block is built in sky130hd at 80 MHz as two levels:

* ``hdn_top`` holds the lane input stages, the eight table SRAMs with their
  lookup stages, network levels 1 and 2, the feed stages and the AXI4-Lite
  registers.
* Four copies of the hardened partition ``hdn_quadrant``
  (``u_quadrant_0`` to ``u_quadrant_3``, west to east) hold levels 3 to 6 and
  16 engine ports each. The copies are one netlist and have no position
  input.

Port lists, register map, handshakes and reset behaviour at the pins are
given in the Bromyard-HDN interface specification. This document gives the
rules inside the block, the floorplan, clocking and budgets.


Words and the parameter grid
============================

A lane transfer with ``hit_eoe`` low carries a hit. A transfer with
``hit_eoe`` high is an end-of-event marker whose tag is in data bits 4:0.

.. list-table:: Hit word (28 bits)
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - 27:25
     - layer
     - carried, not used for routing
   * - 24:15
     - x
     - x[9:5] forms the table index
   * - 14:5
     - y
     - y[9:6] forms the table index
   * - 4:0
     - tag
     - event tag

The table index is {x[9:5], y[9:6]}, nine bits. Lane n always reads table n,
whatever its layer field holds.

.. list-table:: Table word (32 bits)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 4:0
     - col_lo
   * - 9:5
     - col_hi
   * - 14:10
     - row_lo
   * - 19:15
     - row_hi
   * - 31:20
     - stored, not used

The four bounds give the span of grid cells that a hit can reach. A span with
lo > hi on either axis is empty. Such a hit reaches no port. It is counted as
accepted on its lane and dropped at the first node.

The lane input stage keeps only the tag of a marker. A marker therefore
leaves an engine port with ``eng_data[27:5]`` = 0 and ``eng_data[4:0]`` equal
to its tag. A hit leaves every port it reaches with its 28-bit word
unchanged.

Grid cell (col, row) lies in tile column c = col[4:2] and tile row
r = row[4:2]. The tile's port index is the Morton order
t = {c[2], r[2], c[1], r[1], c[0], r[0]}. The quadrant is q = t[5:4] and the
port inside the quadrant is p = t[3:0]. The order follows the tree, so each
partition owns 16 consecutive ports, and ports rise from west to east along
the north edge.


Network
=======

Each level splits one axis at one bit of the grid coordinate.

.. list-table:: Levels
   :header-rows: 1
   :widths: 10 15 15 60

   * - level
     - split
     - where
     - nodes
   * - 1
     - col bit 4
     - top
     - four 2x2 nodes, node k takes lane 2k on input 0 and lane 2k+1 on
       input 1
   * - 2
     - row bit 4
     - top
     - four 2x2 nodes W0, W1, E0, E1
   * - 3
     - col bit 3
     - partition
     - one dual splitter
   * - 4
     - row bit 3
     - partition
     - two dual splitters
   * - 5
     - col bit 2
     - partition
     - four dual splitters
   * - 6
     - row bit 2
     - partition
     - eight 2x2 nodes, one per 4x8-cell region

Level 2 takes the low (west) outputs of level-1 nodes 0 and 1 into W0 and of
nodes 2 and 3 into W1. E0 and E1 take the high (east) outputs in the same way.
The level-2 outputs feed the partitions as follows.

.. list-table:: Level 2 to the partitions
   :header-rows: 1
   :widths: 30 35 35

   * - partition
     - quadrant lane 0
     - quadrant lane 1
   * - ``u_quadrant_0``
     - W0 low
     - W1 low
   * - ``u_quadrant_1``
     - W0 high
     - W1 high
   * - ``u_quadrant_2``
     - E0 low
     - E1 low
   * - ``u_quadrant_3``
     - E0 high
     - E1 high

Quadrant lane 0 of every partition carries hit lanes 0 to 3, and quadrant
lane 1 carries hit lanes 4 to 7. Inside the partition the two lanes stay
apart through levels 3 to 5. Each level-6 node takes quadrant lane 0 on
input 0 and quadrant lane 1 on input 1, and its outputs are the two tile
ports of its region (row bit 2 low, then high).


Node rules
==========

Split and clip
--------------

A node with split bit b on its axis sends a hit to its low output when
lo[b] = 0 and to its high output when hi[b] = 1. On the low output a high
bound with hi[b] = 1 is clipped to all ones below bit b. On the high output a
low bound with lo[b] = 0 is clipped to zero below bit b. Bit b is then dropped
from the bounds that are passed on, so the partition receives 4-bit bounds
relative to its quadrant. Every node drops a hit whose span is empty on
either axis.

2x2 nodes (levels 1, 2 and 6)
-----------------------------

A 2x2 node has two input FIFOs of ``NODE_FIFO_DEPTH`` entries and two
outputs.

* A hit at a FIFO head needs the set of outputs that its span reaches. It
  moves only when every output in that set can take it in this cycle, and
  then it is written to all of them at once (atomic multicast).
* Two hit heads whose sets are disjoint move in the same cycle.
* Two hit heads whose sets share an output are arbitrated round robin among
  the heads that are able to move. The pointer passes to the other input
  only after a real contest, in which both heads could move and they share
  an output. A head that cannot move never blocks the other, and the pointer
  then stays where it is. The pointer's value after reset is not specified.
* A node decides from its FIFO heads and writes the next level's FIFOs in the
  same cycle.

Markers at a 2x2 node follow three rules.

* A marker head waits while the other input's head is a hit, and the hit
  moves as usual. A marker head also waits while the other FIFO is empty.
* When both heads are markers with equal tags, both are popped in one cycle
  and one marker is written to both outputs. This needs both outputs able to
  take it.
* When both heads are markers with different tags, the older one is popped
  and dropped. With d = (tag1 - tag0) mod 32, input 0's marker is older for d
  from 1 to 16 and input 1's marker is older for d from 17 to 31. Assigning a
  difference of 16 to input 0 means that no pair of tags can hang a node.

Every port therefore sees one marker per event, behind every hit of that
event from all eight lanes.

Dual splitters (levels 3 to 5)
------------------------------

A dual splitter carries the two quadrant lanes side by side, with one input
FIFO per lane, and never mixes them. Each lane copies a hit to every half
that its span reaches, atomically as above, and copies a marker to both
halves of its own lane. A quadrant therefore keeps two hits per cycle down to
level 6.

FIFOs, buffers and engine ports
-------------------------------

Every FIFO and buffer, the lane buffer and feed stage included, holds two
entries at least, and its ready (not full) depends on its own state only.
Each engine port has a two-entry output buffer. ``eng_valid``, ``eng_eoe``
and ``eng_data`` come straight from flops, and ``eng_ready`` reaches only
control flops.


Lane input stage
================

Each lane has a two-entry input buffer with a registered ``hit_ready``.
In normal operation it passes hits and markers to its lookup stage in order.

Each lane has a position, the tag of the last marker that it has written
into its lane buffer. A joined lane writes the hits that it accepts and the
markers whose tag is 1 to 15 ahead of its position, and discards other
markers. A repeated or older tag would otherwise hold its position, and with
it every lane that follows the network (see Lane enable below). Dropped at
the first node, as such a marker was before, it gives the ports the same
events. A lane that is not joined writes markers of its own, so every lane
delivers one marker stream into the network whatever its link does.

Lead limit
----------

Lane i holds ``hit_ready`` low while, for some lane j, (p_i - p_j) mod 32 is
15, where p is the position, and also while it is 16 where lane i's own
accepted marker made that distance. The ready flop is computed from the
next-state positions, so a lane never accepts a marker that would put it 16
or more events ahead of another lane. The second clause keeps one skipped tag
from opening the window, and because a distance of 16 reads the same from
both lanes, only the lane that moved is held, so the two lanes cannot hold
each other. No two positions are then more than 15 events apart at the
inputs or inside the block, so every marker pair at a node stays within the
range where the modulo-32 age test is correct.

Only joined lanes are held. The positions of the other lanes count too,
because they follow the oldest joined lane and never pass the network
position that they see (see Lane enable), so a lane that joins is inside the
window of every joined lane. A disabled lane's link enters no position.

The limit reads the other lanes' positions from the registered copies that
also form the network position. A marker that lane j accepts at edge E is
in the copy that the other lanes' ready flops read at edge E+3, so a lane
that only lane j holds can take its next transfer at E+4. A lane that is
not joined writes its marker for an event at E+3 at the earliest, where E
is the edge at which the oldest joined lane accepted that marker, and one
edge later for each marker that waits in its full lane buffer. Its copy
then takes another three edges, so a joined lane that such a position holds
can take its next transfer at E+7 at the earliest.

The window is read for the tag of every marker that a joined lane accepts,
written or dropped, because the test whether it is written comes too late on
the path to the ready flop. A dropped older tag can therefore release a held
lane for one marker, which the limit then holds 16 ahead, as after a skipped
tag.

The limit follows tags, not counts. A sender that skips or repeats a tag
therefore skews it only until the node drop rule has put the lanes back in
step. A count of markers passed would instead stay skewed until the next core
reset, and would let the two-entry lane buffer carry a lane 16 or more events
ahead at its input.

Alignment after a core reset
----------------------------

After every core reset, power-up included, the enabled lanes are brought
into step before any traffic enters the network. The lanes that take part
are the alignment set: every lane whose enable is 1, until the target is
fixed. A lane that is disabled leaves the set at once. A lane that is
enabled again before the target is fixed starts again at step 1 with its
next marker, because its link has moved on. A lane that is enabled after
the target is fixed stays out and seeks from the edge after the start, as
under Lane enable.

#. Each lane of the set accepts and discards every transfer up to and
   including its first marker. That marker's tag is the lane's alignment
   position a.
#. When every lane of the set has its alignment position, and the set is not
   empty, the target T is fixed: the newest a_i, the one for which
   (a_i - a_j) mod 32 is 0 to 15 for every j of the set. If no position
   qualifies, the lowest-numbered lane's position is used so that the block
   cannot hang. The lead limit rules this out for lanes that were joined
   before the reset, but links that were disabled can be far apart, so it
   can happen when such lanes are enabled. T does not change after that.
#. A lane whose alignment position is older than T keeps accepting and
   discarding every transfer up to and including the first marker whose tag
   is T or newer ((tag - T) mod 32 in 0 to 15). A lane whose position is
   newer than T, which the fallback or a lane that joins the set at A+1 or
   A+2 gives, does the same up to the first marker whose tag is T itself,
   which can take up to 31 events of its link.
#. A lane that has reached T holds ``hit_ready`` low. When every lane of the
   set has reached T, or the set has become empty after T was fixed, the
   start is given. Every lane of the set becomes
   joined and raises ``hit_ready`` at the same edge, and every lane's
   position, in the set or not, starts at T.

The edges of the set follow the enable as a lane transfer sees it (a lane
is enabled at edge X if a transfer at X is handled with the enable set). Let
A be the edge at which the last lane of the set accepts its first marker.
The target is fixed at edge A+2, at the earliest seven edges after the first
edge that samples ``rst_n`` high again, from the alignment positions of the lanes that are
enabled at edge A+1. A lane that is disabled at A+1 or earlier has no say in
T. A lane that is enabled at A+1 or A+2 joins the set without a say in T
and holds up the start until it has reached T by step 3. A lane that is
enabled at A+3 or later stays out and seeks from J+1. The lanes of
the set become joined at edge J, three edges after the last lane of the set
has reached T, and their ``hit_ready`` is high from edge J+1. A lane reaches T
at A+3 if its alignment position is T, at the edge after its first marker if
that marker is T and comes after A+2 (a lane that joined the set late), and
otherwise at the edge L at which it accepts marker T while it catches up,
which is A+4 or later. So J is L+3 when the last lane to reach T caught up,
and A+6 when every lane's first marker was T. Where the set is completed by
its last lane leaving it, L (short of T) or A (without a position) is the
edge before that lane's first transfer that is handled with its enable
cleared (edge C+2 of the write, as the Bromyard-HDN interface specification
counts it under Lane enable), and J is L+3. During the
alignment, a lane whose enable rises at edge X discards the transfer at X
whatever it is, and its alignment position is the tag of its first marker
after X.

Every joined lane's first event into the network is then T+1, and no hit of
an older event enters it. Because no lane passes traffic while another is
still discarding, a second reset during alignment finds the lanes no further
apart than the first did, so repeated resets cannot widen the gap.

A lane outside the set accepts and discards every transfer during the
alignment. It discards its transfer at J too, and an enabled one seeks from
J+1. With every lane disabled, the alignment waits, and no traffic
enters the network. An enabled lane whose link is dead holds the alignment
until it is disabled.

Each lane's first event after a core reset is used only for alignment, so a
sender that wants no loss sends a lone marker first.

Lane enable
-----------

The enables are AXI-domain flops (see Tables and AXI4-Lite). Each lane
stage reads its enable in every cycle, and a lane transfer at a ``clk`` edge
is handled with the enable of the cycle before that edge. After the
alignment each lane is in one of four modes.

.. list-table:: Lane modes after the alignment
   :header-rows: 1
   :widths: 15 20 65

   * - mode
     - ``hit_ready``
     - what the lane does
   * - joined
     - as above
     - Enabled. Writes every accepted hit and marker into its buffer. Held
       by a full buffer and by the lead limit.
   * - off
     - high
     - Disabled. Discards every transfer, counts its hits, and follows the
       network with markers of its own.
   * - seeking
     - high, low for one cycle after each accepted marker
     - Enabled, not joined. Discards every transfer and follows the
       network, and looks for its joining marker.
   * - waiting
     - low
     - Enabled, has seen its joining marker with tag m, and follows the
       network up to m.

A joined lane whose enable falls goes off at that edge, and the transfer
at that edge is discarded. An off lane whose enable rises seeks from that
edge, so the transfer at that edge can already be its joining marker. A
seeking or waiting lane whose enable falls goes off.

The network position R is the oldest position among the joined lanes,
the p_i for which (p_j - p_i) mod 32 is 0 to 15 for every joined j. With no
lane joined, R is the newest position among all lanes. Both are found by a
tree of pairwise choices, which is exact while every position lies within 15
of the others. For the one step in which the lead limit lets two joined
lanes stand 16 apart, either of the two may be taken. Lanes that follow R
still write every tag in sequence, so none of their markers can be newer
than a joined lane's next marker by a skipped tag.

R and the flag that some lane is joined are formed from registered copies of
every lane's position and mode, and reach the lanes through a second
register stage, because the lanes are spread over the die. The lane logic
that loads a lane's mode, position and ready flops at edge X reads R and the
flag as formed from the positions and modes after edge X-3. We call this the
lane's tests at edge X. The first register stage of the modes, which holds
at edge X+1 whether each lane is joined after edge X, is also the lane status
register that the slow control reads. It is not forced at the start: it
shows the lanes of the set as joined from J+1, the edge after the start.

* A marker that the oldest joined lane accepts at edge E is in R for the
  tests at edge E+3.
* A lane that becomes joined at edge J, at the start or at its joining
  marker, counts as joined in R and in the flag for the tests from J+3 on.
* A lane that goes off at edge D counts as joined for the tests up to D+2.
* A seeking lane that accepts a marker at edge X tests it at X+1, against R
  as formed from the positions after edge X-2.

The lead limit reads the same registered copies of the positions as R. A
limit that read newer copies than R could let a lane go off 15 ahead of the
oldest joined lane while R still stood older, and its own next marker would
put it 16 ahead (a finding of the protocol models).

A lane that is not joined follows the network. At each edge at which its
buffer is not full and (R - p) mod 32 is 1 to 15, it writes a marker with tag
p+1 into its buffer, so its position rises by one. A pop in the same cycle
does not count as room, which keeps the lookup's pop off this path. A waiting lane stops at
p = m. With no lane joined, a waiting lane also moves towards m on its own,
at most one marker per cycle while the lead limit allows. These markers carry only
their tag, like every marker, and pass the lookup and the nodes as markers
from the link would. Because such a lane writes every tag in sequence and
never passes the R that it sees, a node never drops a joined lane's marker
against it. A waiting lane writes its marker m at E+3 at the earliest, where
E is the edge at which the last of the joined lanes accepted m, and joins at
the next edge, so its first transfer is at E+5 at the earliest.

A seeking lane looks at each marker that it accepts. It keeps the marker's
tag and tests it in the next cycle, with ``hit_ready`` low and without
writing a marker of its own, so that the test stays off the path from the
lane port to the ready flop. A marker accepted at edge X is tested at X+1,
where the lane becomes waiting if the marker is its joining marker, and a
waiting lane joins at the edge after the one at which its position reaches
m. A lane whose position is already m therefore joins at X+2. A marker with tag m for which (m - R) mod 32 and
(m - p) mod 32 are both 0 to 15 is its joining marker. The second test
matters after R has fallen back, when a lane that joined behind R has become
the oldest while the seeking lane's own position had already followed the
newer R. The lane then waits, with ``hit_ready`` low, until its position is
m, and then joins. Its first event in the network is m+1. Other markers are
discarded with the rest.

* A link that is level with the network sends m = R. The lane joins within
  a few cycles.
* A link that is behind sends older tags. They are discarded until the first
  marker from R to R+15.
* A link that is ahead by 1 to 15 events sends m = R + k. The lane waits
  until the oldest joined lane has accepted its marker m, and the events up
  to m are closed without this lane's hits. A lane that went off while it
  was ahead keeps its own position p, since it follows R only upwards; if its
  link then sends m = p, its position is already m and it joins without
  waiting.
* A link ahead by 16 or more reads as behind and is discarded until its tags
  come round.
* A lane that is enabled while every other lane is disabled joins by the same
  rule with R the newest position. If its link is ahead, it writes the
  markers R+1 to m itself, and each reaches every port as an event without
  hits.

Lanes whose modes change at the same edge see each other only through R,
and therefore only from the tests three edges later.

* Lanes that test their joining markers at the same edge test them against
  the same R, and none of them counts another as joined. Each joins when its
  own position reaches its own marker m, and its first event is m+1. Lanes
  with equal markers and equal positions join at the same edge.
* With no lane joined, such lanes move towards their markers on their own.
  The first of them to join, at edge J, stops the own moves of the others
  from the tests at J+3 on, so a lane whose marker lies further on can stand
  up to three positions past the first lane's marker. It then waits, with
  ``hit_ready`` low, until the first lane has accepted its marker. The block
  itself closes the events up to the first lane's marker, as for a single
  lane, and the links of the joined lanes close the later events.
* A lane that tests its joining marker at D+2 or earlier, where D is the
  edge at which another joined lane goes off, is judged against an R that
  still counts that lane. It joins at its marker m even if the remaining
  joined lanes have moved further on. If it joins at J = D, R changes once,
  for the tests at J+3. If it joins later, R counts neither lane for the
  tests from D+3 to J+2, so the lanes that follow the network move towards
  the remaining joined lanes, and R falls back to m for the tests at J+3 if
  m is the oldest joined position. The lanes that moved keep their newer
  positions, which is the case that the test against a seeking lane's own
  position covers.

In each of these cases every port receives every event once and in order.
A joining lane's hits arrive from its event m+1 on, and a lane that goes off
at edge D adds its transfers up to D-1, as when it goes off alone.

When the last joined lane is disabled, R becomes the newest position, and
every lane follows it. Every event up to R then reaches every port with its
marker. Hits accepted before the disable in the event after R reach their
ports, and their marker comes with the next lane that joins. With every lane
disabled, nothing more enters the network.

Each lane's link therefore enters the network only while the lane is
joined, and only between its joining marker and the edge at which it goes
off. Nothing that a disabled lane's link sends (silence, noise, corrupt or
repeated tags, or full rate) changes its position, R or any ready of another
lane. A lane that seeks without finding a joining marker holds no other
lane.

A lane that follows the network writes its marker for an event three or
more edges after the oldest joined lane accepted that event's marker, so its
marker reaches its level-1 node that much after a joined partner's. With
equal event lengths the partner's next hits then wait behind its marker at
that node for those edges, once per event. The workload run measures the
rate with every lane enabled. The rate with a lane disabled is not a stated
figure.


Lookup and credit rule
======================

The lookup stage of lane n reads table n through SRAM port 1. A span
register beside the SRAM takes the read data at the edge after the read, and
the hit with its bounds is written into the lane's level-1 FIFO one cycle
later. A marker needs no read and takes the same slot as a read would. Two
reads can therefore be in flight, one in the SRAM and one in the span
register (release 3.1; see Lookup read for why).

The lookup issues only when its level-1 FIFO will have a free entry when the
read lands:

   occupancy + reads in flight - pop by the level-1 node in this cycle
   < ``NODE_FIFO_DEPTH``

With three entries this sustains one hit per cycle: in steady flow the
occupancy is 1 at the start of a cycle, two reads are in flight and one entry
is popped, and 1 + 2 - 1 < 3. At two entries the same rule would issue two
cycles in three, which the node model's case ``case_flight2_depth2`` shows,
so the level-1 FIFO needs the depth of 3 that every node has. A stalled lane
never loses a bound. This pop-to-issue path is the only place where a ready
depends on the next level's decision. It is not local to one street row: it
starts at the level-2 FIFO state in the feed band and ends at the lane
buffer's ready flop at the notch, and its budget is given below.

The lookup does not issue in a cycle in which an AXI write takes port 0 of
its table, so port 1 never reads a word that port 0 is writing. A hit that
finds that cycle taken waits one cycle, which is contention for the port: its
latency is then one cycle more than the table below.

Latency
=======

Latency is counted in core clock edges from the edge of the lane transfer
(E0), with no other traffic and every engine ready.

.. list-table:: Latency of one hit
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - E0
     - hit in the lane input buffer
   * - E1
     - SRAM port 1 takes the address
   * - E2
     - span register beside the SRAM takes the bounds (read data valid after
       the falling edge between E1 and E2)
   * - E3
     - hit and bounds written into the level-1 FIFO
   * - E4
     - level-2 FIFO
   * - E5
     - feed stage
   * - E6
     - level-3 FIFO
   * - E7
     - level-4 FIFO
   * - E8
     - level-5 FIFO
   * - E9
     - level-6 FIFO
   * - E10
     - port output register, ``eng_valid`` high
   * - E11
     - port transfer

That is 11 cycles, the specification's limit. The feed stage carries each
lane across the die to its partition, and the span register gives the SRAM's
read data a cycle of its own to reach the level-1 FIFO (release 3.1; it was
10 cycles before). The testbench prints ``FIGURE latency_cycles N``, the
largest latency counted this way over hits sent into an empty network, and
the limit holds it at 11 or less.


Rate
====

With no two hits on one node output, the network accepts eight lane
transfers per cycle and each engine port delivers at most one per cycle.
Because a node holds a lane behind its marker until the partner lane's marker
arrives, each event runs at the pace of its longest lane. The rate claim is
therefore made for equal per-lane event lengths.

The workload run of the testbench prints ``FIGURE lane_rate R``. R is the
number of lane transfers per cycle summed over the eight lanes, markers
included, over a window of at least 1,000 cycles, with equal per-lane event
lengths and no two hits on one node output. The limit holds R at 7.9 or
more.


Buffering and event skew
========================

Node FIFO depth sets burst tolerance, not rate. Ahead of the first marker
merge, a lane can run ahead of its partner by its lane buffer (2 entries),
its reads in flight (2) and its level-1 FIFO (``NODE_FIFO_DEPTH``), which is 7
entries at depth 3. When per-lane event lengths differ by more than that
slack, the shorter lane stalls at its marker and the total rate falls below
eight per cycle. Order and delivery stay correct at any skew. A lane that is
stalled keeps its hit in the lane buffer for as long as the engines stall.


Tables and AXI4-Lite
====================

The eight tables are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros behind the
wrapper ``hdn_table_ram``. Port 1 serves the lookup and port 0 serves AXI
writes. Tables are written over AXI and never read back over it, because
read-back would add 256 wires through the SRAM channels for no function that
the trigger needs. The tables keep their contents through every reset and
are undefined after power-up.

The AXI4-Lite slave (``hdn_axi_regs``) handles one access at a time. It
writes table words, reads the eight 32-bit lane hit counters and clears them,
holds the lane enable register and reads the lane status register (release
2.1). The enables are AXI-domain flops, reset
to 0xFF by the AXI reset only, and reach the lane buffers as timed paths
between the related clocks, like the counters in the other direction.
Each counter counts hits (not markers) accepted on its lane, and wraps. The
status register returns the alignment's registered copies of the lane modes
(see Lane enable), which reach the slave as timed paths too. Both are
sampled one ``s_axi_aclk`` cycle after the AR handshake. The
register map and the outcome of every access that meets a lookup or a count
are given in the Bromyard-HDN interface specification.


Clocking
========

The block has two related clocks and no asynchronous clock.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - use
   * - ``clk``
     - 12.5 ns
     - core, every network register and the SRAMs
   * - ``s_axi_aclk``
     - 25 ns
     - AXI4-Lite slave, ``clk`` divided by two outside the block, rising
       edges aligned at the pins

Every ``s_axi_aclk`` rising edge is also a ``clk`` rising edge. The two
domains are timed together, so crossings are timed paths without
synchronizers. Table write requests and clear requests cross with a
four-phase request and done handshake. Counter and status reads sample the
core registers directly, one ``s_axi_aclk`` cycle after the AR handshake. A crossing path in either
direction is timed over one ``clk`` period of 12.5 ns, which is its worst
case. In shift mode both clocks run at 40 ns.

The top clock is a designed structure, not the stock tree. Its insertion
delay is set by the run from the ``clk`` pin on the east edge to the clock
pin of ``u_quadrant_0`` at the west end, 2.1 mm, and by the partition's own
tree behind that pin. Everything else is brought to that arrival.

* A root buffer at the ``clk`` pin drives a run to a centre buffer at the
  north end of the lookup street. Five runs leave the centre, each through a
  head buffer of its own: the partition spine west and east under the
  partitions, the street run down the lookup street, the lane run west along
  the band and down the notch strip, and the AXI run east and down the AXI
  strip.
* Runs are repeated with ``clkbuf_16`` every 400 um. At ss_100C_1v60 the
  ``clkbuf_16`` output slew grows by about 1.4 ns a pF, while a mm of met3 has
  157 ohm against 215 fF, so the driver sets both delay and slew. A 400 um
  step loads a repeater with about 0.094 pF, which gives about 0.17 ns of slew
  against the 0.23 ns limit and about 0.85 ns a mm. The lane run shares the
  strip beside the notch with the lane wiring, where its routed segments
  came out half again as long as drawn (when the strip was 70 um wide), so it
  is repeated every 300 um.
* Every sink of ``clk`` belongs to an area: the band under each partition,
  each row of the street, the west arm (lanes 0 to 3), the notch corner
  (lanes 6 and 7), the row-0 channel mouth (lanes 4 and 5) and the AXI strip.
  In the two lane areas below the arm, the strip beside the notch and the
  channel east of it are areas of their own, so that no tree net runs round
  an SRAM corner.
  Each area has one tap for its registers and one for its clock gates, at the
  centre of its sinks. Each SRAM clock pin (``clk0`` and ``clk1`` of every
  SRAM, 16 in all) is a sink of the register tap of the area where it lies,
  and each partition clock pin has a tap of its own beside it. The span
  registers of the lookups whose SRAMs' ``clk1`` lies in an area form a tap
  of their own in that area (release 3.1). A tap within
  30 um of its run takes the run's net there, and a tap further off is fed by
  a branch buffer on the run, so no run drives a stub.
* A clock gate whose registers span more than 250 um is copied beside each
  group of them, with the same enable and test enable. The registers of one
  FIFO entry sit beside the data that they take, which can be the lane stage
  in the west arm and the street 700 um away, and one gated tree over both
  groups ran twelve levels deep.
* The tree builder works only below the taps. It builds every gated clock
  first, from buffers alone, and then the tree of each tap, which it
  balances against the time behind each gate. The gated registers of a gate
  tap then arrive together without a delay cell at any gate.
* After the tree, at ss_100C_1v60, every tap is brought to the latest
  arrival before any delay was added: the mean over each tap's registers,
  through the gates for a gate tap, and over each partition's registers (its
  pin plus the mean insertion delay of its slow timing view). Delay cells go
  first in front of a run's head for the delay that every tap behind it
  lacks, and then in front of each tap. Each delay cell sits beside the pin
  that it drives, so no delay cell drives a long wire. The partitions aim
  0.1 ns past that arrival. The budget set lets a partition's outputs change
  at the partition's mean clock arrival, and the engine outputs cross the top
  to its ports with no register, so the set's minimum at those outputs holds
  only while no partition is clocked earlier than the top's registers by
  more than that short path. The balance's 0.1 ns tolerance and its 0.24 ns
  smallest delay cell had left one partition 0.13 ns early, which failed the
  minimum by 0.024 ns at ss. The span taps aim ``SPAN_CLOCK_LAG`` (0.5 ns)
  past that arrival, for the reason given below. The taps are balanced
  again after the tree cells are sized for slew, and once more in the flow's
  routed ECO step, on extracted parasitics, because routing and that step's
  clock buffers moved single taps by up to 0.6 ns. That step balances the
  taps before it repairs hold. It sizes up every tree cell, trunk tap or
  clock gate that drives a pin over 90% of the clock slew limit, gives one
  at its largest size two buffers for its loads, and checks them all once
  more on the routed wires. The lane enable ECO balances nothing: it adds
  sinks to existing clock nets and measures the skew.
* The ``s_axi_aclk`` tree in the AXI strip is built to the arrival of the
  strip's ``clk`` tap, because the crossing paths assume aligned edges.

The SRAMs are clocked at the registers' arrival like any other sink. The
lookup register launches the address at the rising edge at that arrival,
``clk1`` takes it at the same arrival within the skew, and read data follows
the falling edge at ``clk1``'s arrival. The span register beside the SRAM
captures it at the next rising edge at its own arrival, so the read has half
a period less the skew between the SRAM pin and the span register. Every
non-inverting clock buffer passes a falling edge later than a rising one
(about 0.04 ns for a ``clkbuf_16`` at ss), so the falling edge reaches the
SRAM about 0.8 ns later than the rising edge would, through the trunk and the
tap's tree. The span taps' lag of 0.5 ns gives back part of that within the
skew limit: the span registers are then the latest sinks, and the flat skew
stays under 0.8 ns (see the run record "Lookup read on measured SRAM figures,
run 1"). The table write through ``clk0`` is timed the same way over a whole
period.

The skew target is 0.4 ns across both levels and every SRAM clock pin,
against the specification's limit of 0.8 ns. The project's flat timing
script measures it at every corner.

The latest arrival before balancing is set by the gated trees of the lane
stages, at the far end of the lane run: 5.25 to 5.52 ns at ss_100C_1v60 on
placement parasitics, against 4.12 to 4.88 ns for the partitions and 2.24
to 4.79 ns for the other taps. Every other tap is delayed to that arrival.

The partition's own tree is built to a fixed insertion delay, so that the
top's trunk can lead the partition taps by a known figure. Its padding does
not raise the top's arrival, since the partitions are not the latest sinks.
Without it the top would add the same delay at the partition taps.

* The target is 2.25 ns, the mean clock arrival at the partition's registers
  at ss_100C_1v60, routed and extracted, with a tolerance of 0.1 ns. The
  tree builder alone gave 1.8 to 2.1 ns from one placement to the next, so
  the clock root is padded with clock buffers up to the target.
* Clock slews in the partition are limited to 0.23 ns by the constraints.
  The limit binds at the slow corner and keeps the typical corner under
  150 ps. The tree aims at 0.15 ns at the registers, because routing adds
  about 15% to the slews at placement.


Resets
======

Both resets are active low and synchronous in assertion and release.

* ``rst_n`` passes through ``hdn_reset_sync`` (two plain flops, no
  asynchronous pin) and then two pipeline flops, four stages in all. Every
  core register at the top and the ``rst_n`` of all four partitions take the
  last stage, so the whole core domain enters and leaves reset at the same
  edge. The partitions use their ``rst_n`` without further registering.
* ``s_axi_aresetn`` passes through its own ``hdn_reset_sync`` of two flops
  in the ``s_axi_aclk`` domain and reaches the AXI registers directly.

No asynchronous clear can then land in a setup window, and a value shifted
into a synchronizer during scan shift clears nothing. Each domain sees the
other's reset state only through timed paths. Only control state takes a
reset. Data flops have none.

A core reset empties every FIFO and buffer, clears the counters and restarts
lane alignment. An AXI access that has already been accepted is kept through
a core reset. The edge counts, the minimum lengths and the behaviour of each
reset alone at the pins are given in the Bromyard-HDN interface
specification.


Clock gating and scan
=====================

Every FIFO entry and buffer entry (lane buffer, level-1 and level-2 FIFOs,
feed stage, partition FIFOs and engine port buffer) and every AXI holding
register is written through its own clock gate. The gate is
``hdn_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_2``, and its test enable
is ``scan_en``. The upper 28 bits of each lane hit counter are written
through a clock gate of their own, which opens when the lower four bits
carry (a hit accepted with those bits at 15), when the counters are cleared
and during a core reset. At each gated edge the upper bits load 0 on a clear
or in reset, and their value plus one otherwise, so the gate's enable is the
only condition on them. Under a sustained workload the lower bits count on
almost every edge, while the upper bits load once in 16 hits, and the 224
upper flops were the largest group of ungated registers left at the top.
Pointers, the counters' lower bits and state machines are plain flops.
Registers otherwise have no enable muxes. The one exception is the lane
enable register, which loads through a multiplexer on ``s_axi_aclk``, as
release 1.3's layout ECO built it, when a gate of its own would have added a
clock net to the routed layout that the ECO patched. It is eight flops at
half the core rate and was left so.

The block has full scan. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. Scan
shift bypasses the synchronous resets through the scan input of each flop,
so no reset needs a test bypass. No chain mixes clocks, so no lockup latch is
needed. The SRAMs are not in the chains, and their write enable is not held
off in scan shift, so shifting can write table words. The tables must be
loaded again after a scan test.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - count
     - pins at the top
   * - each partition
     - ``clk``
     - 4
     - ``scan_in``/``scan_out`` [4q+3:4q] for ``u_quadrant_q``
   * - top core
     - ``clk``
     - 4
     - [19:16]
   * - top AXI
     - ``s_axi_aclk``
     - 1
     - [20]
   * - total at the top
     -
     - 21
     - [20:0]

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clocks at 40 ns).


Floorplan
=========

The sizes below are in um, as built with the 560 x 693.68 partition. The die
height follows from the partition row, the feed band and the SRAM rows below
them.

Die and notch
-------------

The die bounding box is 2,400 x 2,760. The link receiver block takes the
south-west notch, x below 600 and y below 920, which is a quarter of the
width and a third of the height. The die is the notched polygon with corners
(600, 0), (2400, 0), (2400, 2760), (0, 2760), (0, 920) and (600, 920). The
floorplan is initialized with that polygon as the die area, and the core lies
10 inside it.

The height is built up from the south edge:

* the four SRAM rows end at 1,884.5 (see below),
* the feed band takes the next 138.5, up to the partition row at 2,023,
* the partition row is 693.68 high, up to 2,716.68,
* a band of 33.32 above it holds the engine ports' buffers, up to the core's
  top at 2,750, and the core lies 10 inside the die.

The partition row's bottom is the core top less the port band of 30 and the
partition height, rounded down to the 3.4 pitch of met5, which leaves the band
its 138.5. We chose 2,760 because it keeps the band as wide as in the first
layout (about 140) and divides by three, so the notch ends at 920.

Partition row
-------------

The partition is 560 wide because its north edge carries 16 ports of 31
signals, 496 pins at about 1.13 um pitch. Its height comes from the cell area
after the scan swap, with taps, the clock tree and repair buffers added, so
that the final placed utilization is 50%. At a ``NODE_FIFO_DEPTH`` of 3
synthesis gives 133,860 um2 and 4,790 flops, or 163,841 um2 after the scan
swap. With 9.1 um2 of taps per um of height and 10% for the tree and repair,
the core needs 251 rows, and the partition is 560 x 693.68. The partition
row below must take that height.

The four partitions stand in one row along the north edge, all in R0 so that
one pin order serves every position.

.. list-table:: Partition positions
   :header-rows: 1
   :widths: 30 35 35

   * - instance
     - x
     - y
   * - ``u_quadrant_0``
     - 10.12 to 570.12
     - 2,023.0 to 2,716.68
   * - ``u_quadrant_1``
     - 599.84 to 1,159.84
     - 2,023.0 to 2,716.68
   * - ``u_quadrant_2``
     - 1,189.56 to 1,749.56
     - 2,023.0 to 2,716.68
   * - ``u_quadrant_3``
     - 1,779.28 to 2,339.28
     - 2,023.0 to 2,716.68

The origins lie on the 0.92 pitch of met4, so the channels between partitions
are 29.72 wide, within the specification's limit of 30. The row starts at the
core's west edge, which leaves 60.72 at the east edge for the clock and reset
pins' buffers. Engine pins sit on the partition's north edge in port order, on met2
and met4, and each top-level engine pin lies directly above its partition
pin. The lane pins sit on the partition's south edge.

SRAM columns and rows
---------------------

The SRAM is 683.1 x 416.54. The eight SRAMs form two columns of four.

* The west column spans x from 710 to 1,393.1 in R0. The east column spans
  x from 1,593 to 2,276.1 and is mirrored (MY). The port-1 side of every SRAM
  then faces the lookup street between the columns, which is 199.9 wide.
* Release 2.0 moved both columns 30 east. The lane stages of lanes 4 to 7
  grew by half with the lane enable logic, and in the 65 wide strip beside
  the notch global routing found 626 to 714 nets that had to leave the strip
  against 480 to 560 tracks, in six placements with different guides. The
  strip is now 95 wide (runs/top_place_3.rst).
* The rows are 483 apart (70 times 6.9) starting at y = 18.96. Every SRAM
  north edge is then 0.8 above a multiple of the 6.9 routing grid, an offset
  that routed cleanly, while offsets of 2.5 and 3.6 overflowed (the sign-off
  tool's notes on closing, section sky130hd at size). A pitch of exactly
  70 grid steps keeps the offset equal in every row.
* The channels between rows are 66.46 high.

.. list-table:: SRAM rows
   :header-rows: 1
   :widths: 15 25 20 40

   * - row
     - y
     - north edge
     - lanes served
   * - 0
     - 18.96 to 435.50
     - 63 x 6.9 + 0.8
     - 4 and 5
   * - 1
     - 501.96 to 918.50
     - 133 x 6.9 + 0.8
     - 6 and 7
   * - 2
     - 984.96 to 1,401.50
     - 203 x 6.9 + 0.8
     - 0 and 1
   * - 3
     - 1,467.96 to 1,884.50
     - 273 x 6.9 + 0.8
     - 2 and 3

Each row holds the two tables of one lane pair, one in each column.

Lookup street and feed band
---------------------------

The street (x from 1,393.1 to 1,593) holds, row by row, the lookup stages and
the level-1 node of the row's lane pair. Port-1 read data leaves each SRAM's
north edge and is taken by the lane's span register in a 12 um strip right
above the read data pins (``dout1[0]`` to ``dout1[19]``, 133 to 390 um from
the macro's west edge, mirrored in the east column). A placement guide holds
the span register there, and the channel's soft blockage leaves that strip
open. The registered bounds then run along the channel above the row into the
street.

The feed band (y from 1,884.5 to 2,023) lies across the north end of the
street and below the partition row. It holds the four level-2 nodes and the eight
feed stages. The street then carries only the level-1 outputs north, eight
outputs of 49 nets (28 hit bits, 18 bound bits, valid, end of event and
ready), 392 nets in all. Its met2 (0.46 pitch) and met4 (0.92 pitch) give
about 650 vertical tracks over 200. Each feed runs registered along the band
to its partition's south-edge pins, up to 1.2 mm for ``u_quadrant_0``.

Lane entry and the west arm
---------------------------

Hits enter on the notch's two inner edges. Lanes 0 to 3 enter on the notch's
north edge and lanes 4 to 7 on its east edge. Each lane pair reaches the
street through the channel above its own row, so no channel carries more
than one pair.

* Lanes 4 and 5 are captured beside their pins, in the 110 wide strip between
  the notch's east edge and the west SRAM column and in the first 140 of
  channel 0/1, through which they run.
* Lanes 6 and 7 are captured in the same way beside their pins and in the
  first 140 of channel 1/2, next to the notch's inner corner.
* Lanes 0 to 3 are captured in the west arm right above their pins. Lanes 0
  and 1 run through channel 2/3, and lanes 2 and 3 along the feed band.
* The alignment sits at the notch's inner corner, above the lane 0 stage, since
  its tag mask and start go to all eight lanes.

Placement guides, found by instance name, hold each lane stage and the
alignment in its box. Each lane 4 to 7 stage takes only 50 of the strip's
height, because the strip must also carry the alignment wires to lanes 4 and
5 and the write bus to the bottom edge of the row-0 SRAM, which can be reached
only from the strip or from the street.

Each lane pin shape touches its notch edge. All other metal, the pins' own
wiring included, stays at least each layer's spacing to wide metal from the
notch (0.28 on met1 and met2, 0.4 on met3 and met4), because the receiver
block may bring wide metal up to the edge. The router reports a pin that
touches the notch obstruction as a short, so the lane pins are cut back from
the edge by that spacing for detailed routing, with the obstruction flush with
the edges, and are given their full length once the routed ECO is done.

The west arm (x below 710, y from 920 to the feed band) holds only the lane
input stages of lanes 0 to 3 and the alignment. The rest of it has soft
blockages, because the placer otherwise fills it with the street's and band's
logic. Its remaining area is the cost of the notch's proportions against 683
wide SRAMs, and we leave it free for later changes. Spare cell groups may
stand in it where no other site reaches the lane stages.

AXI strip
---------

The AXI strip is 123.9 wide, from x = 2,276.1 to the east edge, east of the
SRAMs. It holds the AXI slave, the counters (fed by one accept pulse per
lane) and the port-0 write bus, which runs to the SRAMs through the channels
between rows. AXI4-Lite, ``clk``, ``rst_n``, ``s_axi_aclk``,
``s_axi_aresetn`` and the scan pins enter on the east edge.

Spare cells
-----------

The top holds 56 groups of spare cells, so that a later change of up to
about 20 gates and 2 flops anywhere in the top's own logic can be made in
metal only. Each group has 19 cells.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 25 15 60

   * - cell
     - count
     - use
   * - ``inv_2``
     - 3
     -
   * - ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``
     - 2 each
     -
   * - ``mux2_1``, ``xor2_1``
     - 1 each
     -
   * - ``buf_4``
     - 2
     - drives a few hundred um of new wire
   * - ``sdlclkp_1``
     - 1
     - clock gate of the two flops, every input tied low
   * - ``sdfxtp_1``
     - 2
     - the scan flop that the scan swap uses
   * - ``conb_1``
     - 1
     - ties every input of the group

The 1,064 cells are about 2.2% of the top's placed standard cells, fill
excluded. Release 2.0 had 52 groups, 2% of release 1.2's routed top.
Release 2.1's status register took 19 gates from the three groups of the AXI
strip, which left the AXI slave's flops about 1,094 um from a whole group.
Release 3.0 therefore sites groups until every AXI slave flop has four whole
groups within reach, so that a change of that size there leaves one. On the
placement that this was first run on, 40 groups covered the flops, 13 were
added for the AXI slave (most in the east strip beside the SRAM columns,
three in the street beside an AXI flop that the placer put there) and 3 went
where flops are densest. Groups are made after the first global placement, each
in three rows about its site at free legal places (clear of the taps, with a
site free either side of the tie cell), and fixed there, so that no later
legalization spreads a group. Every top flop must have a whole group within
200 along x plus y. Sites are picked greedily within 160 of the flops that
they serve, and the remaining groups go where flops are dense and few groups
reach; a group spans about 20 about its site, which leaves the flops some
20 to move after placement. No group stands in the notch or in a channel
between macros, except where global placement leaves a flop in a channel
that nothing else reaches, nor in a lane stage's guide unless no other site
reaches. A group in a guide joins no group of the guide, since the guides
are inclusive and fixed cells stay where they are put. In the first release run of
release 2.0 the groups were still legalized with the rest: one group spread
to 70 about its site and left one flop 206 from a whole group.

Logic spares have their inputs tied, their outputs open, and dont_touch on
the cells and their tie nets. The clock gate and the flops are not
dont_touch, because the tree builder stops on a dont_touch flop. Every input
of the clock gate, its clock included, is tied low, and the flops take their
clock from it, with D, scan data and scan enable tied low. The flops
therefore take no clock edge in any mode, the clock tree does not reach them,
and they stay out of the scan chains. On the tree, as sinks of their areas'
taps with the gate's enable on ``scan_en``, the 52 gates cost 1.5 mW of
clock power in the workload, against the top's own-cell power goal (runs/top_place_3.rst).
A change that uses a spare flop connects the gate's clock to the nearest
leaf net of its clock, ties the gate's enable high, connects D and Q, and
stitches the flop into that clock's chain, all in metal. Until then the
spare flops are not tested by scan.
The own check ``make
check-spares`` reads the final layout and fails below 1.8% of the cells, on
an incomplete, unplaced or untied group, on a logic spare that drives a net,
on a top flop with no whole group within 200, or on an AXI slave flop with
fewer than four whole groups within 200. A group counts as whole only when
every one of its cells is present, placed, tied and open. Cells are named
``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_0``).

Routing layers
--------------

.. list-table:: Layers
   :header-rows: 1
   :widths: 25 35 40

   * - level
     - signals
     - power
   * - ``hdn_quadrant``
     - met1 to met4
     - met1 rails, met4 straps (the supply pins)
   * - ``hdn_top``
     - met1 to met5
     - met4 straps up and met5 straps across

Power grid and IR drop
----------------------

At the top, met4 straps run up and met5 straps run across over the
standard-cell areas, and only met5 runs over the SRAMs and the partitions.
Over an SRAM the met5 straps meet its met4 supply stripes. Over a partition
they meet the partition's met4 straps, which are its supply pins. The top is
fed at the ends of its met5 straps on the east and west edges, where the chip
grid joins, and not over every strap. South of y = 920 the straps begin at
the notch's east edge.

The static drop limit of 3% per rail is shared out between the levels,
because their drops add.

.. list-table:: IR drop split
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - run
   * - ``hdn_top``
     - 2.0%
     - top grid, with the power of the top's cells, the SRAMs (their
       Liberty power on the workload plus 8 mW each) and the four
       partitions
   * - ``hdn_quadrant``
     - 1.0%
     - partition grid from its met4 pins

The partitions' current flows through the top's met5 straps, so the top's
drop run counts the partitions' power as well as its own.


Budgets
=======

Every port delay at the top counts from the mean clock arrival at the top's
registers, not from the edge at the ``clk`` pin, so the insertion delay of
about 5.5 ns at ss_100C_1v60 does not enter the budgets. The chip clocks the
engine array and the link receivers to that same arrival, which the
integration notes give for each corner.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 25 75

   * - item
     - budget
   * - core period
     - 12.5 ns at ss_100C_1v60, 0.375 ns setup and 0.05 ns hold
       uncertainty, 5% derate, hold also at ff_n40C_1v95
   * - hit lanes
     - 4.4 ns input delay, 4.4 ns output delay on ``hit_ready``
   * - engine ports
     - 5.0 ns output delay, 5.0 ns input delay on ``eng_ready``
   * - AXI4-Lite
     - 11.3 ns input and output delay against 25 ns
   * - other ports
     - 5.0 ns in ``func``, 16 ns of 40 ns in ``shift``
   * - drivers and loads
     - ``sky130_fd_sc_hd__buf_2`` on inputs, 10 fF on outputs
   * - node hop
     - about 5 ns for the node's logic (see below)
   * - lookup read
     - the SRAM's low phase for the read and the span register's setup, on
       the measured views; a whole cycle from the span register to the
       level-1 FIFO (see below)
   * - pop-to-issue
     - about 2.5 mm of wire (1.2 ns) and about 4 ns of logic, from a level-2
       FIFO's state through the level-1 decision, the credit compare and the
       lane buffer pop to ``hit_ready`` (see below)
   * - partition ports
     - one budget set for all four copies (see below)

Node hop
--------

A hop reads the FIFO heads, decides, clips, muxes and writes the next
level's FIFO in one cycle. The longest hop runs from level 1 in row 0 to
level 2 in the feed band, about 2 mm one way. Buffered met3 costs about
0.5 ns a mm at the slow corner, so the ready coming back and the data going
out cost about 1 ns each. We budget about 5 ns for the node's logic. The rest
of the period covers clock-to-output, setup, uncertainty and the 5% derate
with margin for repair.

Pop-to-issue path
-----------------

The level-1 node's pop depends on whether the level-2 FIFOs in the feed band
can take its head, and the lookup's issue and the lane buffer's ready depend
on that pop. For lanes 4 and 5 the path runs from the band (y above 1,890 um)
down the street to row 0 and along the row-0 channel to the notch strip,
about 2.2 to 2.5 mm. For lanes 2 and 3 it runs along the band to the west arm
and down to the lane stage, about 2 to 2.4 mm. At 0.5 ns a mm the wire costs
about 1.2 ns, and the logic (level-1 decision, credit compare, buffer pop and
ready) about 4 ns, which fits in the 12.5 ns period with the clock-to-output,
setup, uncertainty and derate. The path is read at placement.

Lookup read
-----------

The SRAM takes the address and ``csb1`` at its ``clk1`` rising edge (E1),
reads while ``clk1`` is low and drives ``dout1`` after the falling edge. The
lane's span register beside the SRAM takes the bounds at E2, and the level-1
FIFO is written at E3. The SRAM's timing views (``sram/views``) are the
project's own, measured in the simulator at the sign-off corners (run record
"Table SRAM views, run 1"). Release 3.0 timed the macro on the kit's
typical-only view scaled by the standard cells' delay ratios, which gave
read data about 1.0 ns after the falling edge at ss. Measured, it takes
3.46 ns at 5 fF to 4.92 ns at 60 fF of load at ss, so the half-cycle read could no longer reach the FIFO in the
street: with about 1.2 to 1.5 ns of wire, gating and setup on that path, 90
MHz failed by 0.5 to 0.9 ns and 80 MHz had no margin.

The read now needs, at ss and 90 MHz, the read delay at the span register's
load (a few fF of wire and one flop input), the flop's setup behind the read
data's slow edge, the 0.375 ns uncertainty and the 5% OCV, within the
5.556 ns low phase at the SRAM pin. The low phase there is shorter than half
the period, because every non-inverting clock buffer passes the falling edge
later than the rising one, and the span taps' lag of 0.5 ns gives part of
that back (see Clocking). Sign-off times the path with propagated clocks.

The view carries the end of the valid window as a second arc from the
``clk1`` rising edge (timing type rising_edge), so the timer checks hold at
the span register against the edge after the read, a same-edge check:
``dout1`` leaves its read value 1.94 ns after that edge at ff, and on
release 3.1's first layout the timer reads +1.549 ns of hold slack on that
capture at ff (run record "Release 3.1, first build and sign-off"). In ``shift``
the span registers take their scan input, so that capture does not exist.

The table write into port 0 is timed over a whole period from the AXI
slave's holding registers. The measurements also found that the write's word
line pulse outlasts a short low phase of ``clk0``: with a 3 ns low phase at ss
the next cycle's data was written into the previous cycle's cell. At the
grades' half periods no word was corrupted, and the views' minimum pulse
widths of ``clk0`` bound the phase.

The views rest on the kit's schematic netlist, which has neither wiring nor
junction capacitance. The layout-extracted netlist reads about 2.5 times
later at tt, and at ss it reads no word within the 80 MHz low phase (run
record "Table SRAM views, run 1", section Layout-extracted netlist). The
half-cycle read therefore fails on the macro as laid out, at ss at both
grades, and the next section plans its replacement.


Planned change: table SRAM ports at half rate
=============================================

This section is a plan. Release 3.1 carries the half-cycle read described
under Lookup read, and nothing below is built.

Why
---

The views of release 3.1 were measured on the kit's schematic netlist of the
SRAM, which has neither wiring nor junction capacitance. The same reads on the
layout-extracted netlist (run record "Table SRAM views, run 1", section
Layout-extracted netlist) show the macro far slower:

.. list-table:: One read of word 508 after a write, 5 fF on ``dout1``
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock at the SRAM
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - 80 MHz, 6.25 ns low phase
     - no bit read
     - read, 5.9 ns after the falling edge
     - (not run; read within the shorter 90 MHz phase)
   * - 90 MHz, 5.556 ns low phase
     - (not run)
     - two of 32 bits by the next rising edge
     - read, 4.11 ns after the falling edge
   * - low phase of 12 to 16 ns
     - read, 9.05 ns after the falling edge (16 ns low)
     - (not run)
     - read, 4.11 ns after the falling edge (12 ns low)

The sense enable fires from the replica bit line, which the extracted
netlist's capacitance slows from 0.22 ns to 1.27 ns after the word line at
tt. At ss with the 80 MHz low phase the read had not sensed by the next
rising edge and returned no word, also after that edge. The read therefore
needs a low phase longer than half of either grade's period at ss, and no
placement of the capture register can help.

Scheme
------

Each SRAM port gets a clock of its own through a clock gate (the design's
``hdn_clock_gate``) that passes every second rising edge of ``clk``. The
parity that enables the gates follows the phase of ``s_axi_aclk``, which
runs at half the core rate, so that port 0's edges are the edges on which
the AXI slave's table writes land whatever the reset or a scan shift left.
Port 1's gate is enabled on the other edges and port 0's on these, so each
port sees one rising edge every two cycles, a high phase of half a period and a low
phase of one and a half periods: 18.75 ns at 80 MHz and 16.67 ns at 90 MHz.
The lookup issues in every cycle as now, on the port whose edge comes next,
so that a lane still reads once a cycle.

.. list-table:: A read issued to the port of edge E1
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - E0
     - hit in the lane input buffer; the lookup drives the port's address and
       chip select
   * - E1
     - the port takes the address (its gated edge)
   * - E1 + T/2
     - the port's clock falls and the read starts
   * - E3
     - the level-1 FIFO takes the hit with the bounds, through a 20-bit 2:1
       multiplexer beside the SRAM that the parity register selects

The FIFO is written at E3 as in release 3.1, so the latency stays at 11
cycles, and the span register, its strip and the span taps' lag go. Two reads
are in flight as now (one between E1 and E2 on one port, one between E2 and
E3 on the other), so the credit rule and the FIFO depth of 3 stay.

Port 0 is read and written. An AXI write takes port 0 at one of its own
edges, and its word line then overlaps the windows of the reads on port 1
issued one edge before and one edge after. The lookup therefore issues no
read in the three cycles around a table write (port 1 at the edges before
and after, port 0 at the write's own edge), so no read meets a write of the
same word. The read one edge before is decided two cycles ahead of the
write, so the core announces a write from the AXI request, with announce,
write and after states that each block issue. A hit that meets this waits
up to three cycles, which is contention for the port, as today's one cycle
is.

Timing
------

The read from the gated clock's falling edge to the level-1 FIFO has one and
a half periods. A generated clock on each gate's output with only the edges
that the gate passes lets the timer see the long low phase for the SRAM's
minimum pulse width. The path from the SRAM clock pins to the FIFO gets a
multicycle of 2 for setup and 1 for hold, which the testbench guards with an
assertion: the FIFO takes ``dout0`` only two edges after port 0's own edge and ``dout1`` only two edges
after port 1's. At ss and 90 MHz the budget is 16.67 ns for the read, the
multiplexer, about 1.5 ns of wire to the street, the FIFO's setup,
uncertainty and OCV, against a read of 9.05 ns after the falling edge at ss
on the extracted netlist (10.04 ns until every bit has settled). The end of
the valid window after the port's next rising edge (E3) stays a same-edge
hold check at the FIFO, as it is now at the span register.
Addresses and chip selects have a whole cycle to their port's edge, and each
port holds its address for two cycles. The AXI write keeps a whole cycle to
port 0's edge.

Cost
----

Sixteen clock gates and eight parity registers and the 20-bit
multiplexers come in, and the 160 flops of ``span_q`` and their taps go.
The hit, its end-of-event flag and its valid must still reach the FIFO at
E3, so their 240 flops stay, and at most about 0.64 mW of the span
registers' 1.61 mW is saved (release 3.1's top own-cell power at 80 MHz
was 25.98 mW against the goal of 24.0 mW). Port 0's pins stand on the
SRAM's other edges, 417 um from ``dout1``, so each SRAM adds 20 read data
nets of 0.7 to 1 mm, partly through row 0's south strip, and ``csb0``
lengthens the pop-to-issue path by about 0.35 ns. The gated branches join
the tree as the lane buffers' gated branches do.

To measure before building
--------------------------

* The extracted netlist's read and write with the gated clock's phases (half
  a period high, one and a half low) at ss and ff, with both ports active
  one cycle apart.
* The end of the valid window and the setups and holds on the extracted
  netlist, or a measured margin on the schematic figures, and for port 0
  the ``dout0`` read, its valid window and ``web0``'s setup and hold, which
  today's views leave out.
* Whether the macro's word line, held for the long low phase, disturbs the
  other port's read of another row in the same column, and two reads of one
  row one cycle apart on the two ports.
* A trial global route of the top with the port-0 nets, before building.

The plan's review is in the design review's section of the same name.


Partition budget set
====================

The partition's port budgets are derived from the top floorplan and the clock
plan. There is one budget set for all four copies, and every copy must meet
it in flat timing with extracted parasitics across both levels, in ``func``
and ``shift``, at ss_100C_1v60 and ff_n40C_1v95. Each budget is the time
spent outside the partition, counted from the mean clock arrival at the
partition's registers (midway between early and late), and it is built from
the terms below.

.. list-table:: Budget terms at the slow corner
   :header-rows: 1
   :widths: 30 15 55

   * - term
     - value
     - source
   * - clock
     - 0.6 ns
     - the 0.4 ns skew target, and 5% OCV on the 4.3 ns of clock path that a
       top register and a partition register do not share (from the centre
       buffer on)
   * - top register
     - 0.7 ns
     - clock to output of ``sdfxtp_1`` with a repair buffer
   * - top port buffer
     - 0.4 ns
     - the input or output buffer at the top's pin
   * - buffered run
     - 1.8 ns a mm
     - the top's signal runs as repair leaves them, ``buf_2`` and ``buf_4``
       on met1 and met2 in the crowded channels, read on the routed feed runs
   * - hold delay
     - 1.2 ns
     - the engine outputs' hold at ff. 5% OCV on the 2.2 ns insertion
       leaves an output about 0.1 ns against about 0.1 ns of clock to
       output, so hold repair puts a delay cell on about half of them. On
       the release 1.2 layout the port buffer and hold delay together take
       0.2 to 0.91 ns at ss, inside the 1.6 ns that this term and the port
       buffer's give. The set is kept as it stands, since tightening it
       would change the partition for no gain at the top

The distances come from the floorplan. Each partition takes the feed stage
of one lane from the band below it and the other from the street, where the
placer keeps it beside its level-2 node, up to 1.6 mm from the partition's
south pins. A guide that held both feeds in the band overflowed global
routing in the notch strip, so the placement is taken as it is. ``rst_n``
comes from the last reset stage at the east edge, and the scan pins from the
top's east pins, up to 2.4 mm from ``u_quadrant_0``. The engine ports run
43 um straight up to the top's north pins.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 24 19 19 38

   * - ports
     - ``func`` max / min (ns)
     - ``shift`` max / min (ns)
     - derivation of the ``func`` maximum
   * - ``lane_valid``, ``lane_eoe``, ``lane_hit``, ``lane_span`` (in)
     - 4.3 / -0.1
     - 17.6 / -0.1
     - clock 0.6, feed register 0.7, 1.6 mm 2.9
   * - ``lane_ready`` (out)
     - 4.5 / 0.0
     - 17.6 / 0.0
     - clock 0.6, 1.6 mm back 2.9, pop logic and ready 0.8, setup 0.2
   * - ``eng_valid``, ``eng_eoe``, ``eng_data`` (out)
     - 7.2 / 0.0
     - 18.2 / 0.0
     - port 5.0, clock 0.6, port buffer 0.4, hold delay 1.2
   * - ``eng_ready`` (in)
     - 7.2 / -0.1
     - 18.2 / -0.1
     - port 5.0, clock 0.6, port buffer 0.4, hold delay 1.2
   * - ``rst_n`` (in)
     - 5.6 / -0.1
     - 17.6 / -0.1
     - clock 0.6, last reset stage 0.7, 2.4 mm 4.3
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 10.3 / -0.1 and 10.3 / 0.0
     - 21.3 / -0.1 and 21.3 / 0.0
     - port 5.0, clock 0.6, port buffer 0.4, 2.4 mm 4.3

In ``shift`` the ports that reach the top's pins take the top's 16 ns of
40 ns plus the same shares, and the internal ports keep 17.6 ns, which is more
than they need. Each minimum input delay is the fast corner's clock to output
(0.25 ns) less its skew (0.25 ns) and OCV (0.1 ns), so a copy must hold its
own hold margin on every input. Outputs keep a minimum of 0.0 ns.

The partition's flow repairs hold to 0.15 ns (``HOLD_SLACK_MARGIN``), more
than the top's 0.05 ns, because a copy cannot be repaired from the top. The
margin covers two measured terms: the loss between the flow's parasitics and
sign-off's extraction (the flow's routed report at ff gave +0.147 ns in the
partition's first routed run, and sign-off gives +0.138 ns on release 1.2's
partition), and the copies' ports in flat
timing, where the top's registers drive them at their real arrival rather
than at the set's minimum (release 1.2: least minimum margin of any group
+0.035 ns, ``eng_data`` at ff). The rest is margin for a partition that four
positions share and that is not rebuilt for a top-level change. The
partition's configuration carries this reason as a comment.

The same figures stand in the partition's constraints and in its sign-off
configuration, and the project's flat timing check reads them from the
constraints.

The release run of release 1.2 measured every copy against the set
in flat timing, on sign-off's extracted parasitics of both levels. Maximums
are at ss in ``func``, minimums of inputs at ff and at ss, all in ns.

.. list-table:: Flat figures of each copy in the release run
   :header-rows: 1
   :widths: 22 12 30 36

   * - ports
     - budget
     - used by ``u_quadrant_0`` to ``_3``
     - minimum: budget, used at ff, used at ss
   * - lane inputs
     - 4.3
     - 2.79, 2.10, 2.13, 2.22
     - -0.1; 0.12, 0.08, 0.13, 0.19; 0.47, 0.33, 0.43, 0.59
   * - ``lane_ready``
     - 4.5
     - 3.17, 2.89, 2.48, 2.61
     - output, met
   * - engine outputs
     - 7.2
     - 5.60, 5.59, 5.98, 5.49
     - output, met
   * - ``eng_ready``
     - 7.2
     - 5.90, 5.93, 6.03, 5.96
     - -0.1; 0.04, 0.07, 0.11, 0.08; 0.20, 0.22, 0.32, 0.25
   * - ``rst_n``
     - 5.6
     - 3.72, 3.27, 2.74, 2.85
     - -0.1; 1.02, 0.87, 0.69, 0.74; 2.76, 2.31, 1.85, 1.99
   * - ``scan_in``
     - 10.3
     - 7.07, 6.64, 6.88, 6.44
     - -0.1; 0.30, 0.22, 0.25, 0.10; 0.86, 0.59, 0.72, 0.32
   * - ``scan_out``
     - 10.3
     - 6.67, 6.73, 6.20, 5.68
     - output, met

Every maximum and minimum is met by every copy, in ``shift`` too. The
``eng_ready`` pin is driven from the top's port, whose minimum is 0.0 ns from
the top's mean arrival, so at ss the OCV on the 5.4 to 6 ns insertion brought it
before the partition's mean, up to 0.07 ns past the budget. The top therefore
puts a delay cell (``clkdlybuf4s15_1``, about 0.35 ns at ss) beside each
partition's ``eng_ready`` pins, which costs nothing against the 1.2 ns left of
the maximum. Flat hold itself is met at ss (+0.28 ns) and ff (+0.029 ns).

The release run of release 1.3 measured the lane enable ECO's layout in the
same way. Every group is met by every copy in both modes at both corners,
with the least margin of a maximum 1.17 ns (``eng_ready`` at ss) and of a
minimum 0.035 ns (``eng_data`` at ff), as in release 1.2, and flat hold is
+0.271 ns at ss and +0.057 ns at ff.

The release run of release 2.0 (runs/release_6.rst) measured the rebuilt top
in the same way. Every group is met by every copy in both modes at both
corners, with the least margin of a maximum 0.412 ns (``lane_ready`` at ss,
where a chain of small repeaters on the long route to the feed stage's clock
gate in the street took 1.0 ns more than in the first release run) and of a
minimum 0.029 ns (``eng_data`` at ff), and flat hold is +0.401 ns at ss and
+0.048 ns at ff.

``rst_n`` shares its last stage with the top's 4,500 registers. Left to
repair, the partition pins hung at the far end of the fanout tree that it
builds for the registers, 17 inverters and buffers and 6.98 ns to
``u_quadrant_0``. The top therefore gives the four pins a run of their own
from the stage, up the street and along the band with a ``buf_16`` every
500 um, which repair does not touch. The pins then take ``rst_n`` at most
3.72 ns after the partitions' mean clock arrival at ss in ``func`` (release 1.2).


Data slew
---------

Data nets at the top are held to the cell library's own limit of 1.5 ns at
ss_100C_1v60, and the flow repairs them to 80% of it. The SRAM view limits
the address and mask slews to 0.04 ns, which no cell meets, and leaves the
other inputs without a limit. The flow therefore reads a copy of the view
that limits every SRAM input to 0.75 ns, sign-off names the address and mask
pins with that reason and holds them to the constraints' limit, and the
project's clock slew check measures every SRAM input against 0.75 ns at
every corner. Until release 2.0's fifth attempt at its area goal the
constraints held every net to 0.75 ns for the SRAMs' sake, which doubled
the repeaters on the long nets of the street, the channels and the feed band
(5,795 against 3,516 on the same placement, in the run record "hdn_top area
and power, run 3").


Speed grade 90 MHz
==================

Release 3.0 has one layout of each level, closed at 90 MHz and signed off on
the same files twice: at 80 MHz against the specification's limits
(``hdn_quadrant``, ``hdn_top``) and at 90 MHz against the grade's
(``hdn_quadrant_90``, ``hdn_top_90``). The constraints of each level are
written once, with the grade as a variable (``SPEED_GRADE``, 80 or 90), which
the flow and the project's checks take from the environment and sign-off
from each mode's variables. The layout is built at 90 MHz.

.. list-table:: The two grades
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 80 MHz
     - 90 MHz
   * - ``clk``
     - 12.5 ns
     - 11.111 ns, the same uncertainty and derates
   * - ``s_axi_aclk``, ``clk`` divided by two
     - 25 ns
     - 22.222 ns
   * - hit lanes in, ``hit_ready`` out
     - 4.4 ns
     - 3.92 ns
   * - engine ports, other functional ports
     - 5.0 ns
     - 4.45 ns
   * - AXI4-Lite in and out
     - 11.3 ns
     - 10.05 ns
   * - ``shift``
     - 16 ns of 40
     - 16 ns of 40
   * - SRAM power allowance
     - 8 mW
     - 9 mW

Latency (11 cycles against 11 since release 3.1), rate and the one-cycle node hop are counted
in cycles and do not change. Hold does not move with the period: it is
repaired once, and the budget sets' minimums are the same at both grades.

90 MHz partition budget set
---------------------------

The terms of the 80 MHz set are fixed nanoseconds, so at 90 MHz only the top
pin's own term would move, and the whole cut of 1.389 ns would fall inside
the partition, whose worst path is a port path. The 90 MHz set is therefore
the top's measured share of each port path on the 3.0 floorplan, plus a
margin of 0.25 ns for the next build's variation, rounded up to 0.05 ns. The
shares come from flat timing of the trial layout at ss (the run record "90
MHz trial of both levels", run t5).

One layout must meet both sets. For each port, with B80 and B90 its two
maximums and dE the drop of the top pin's own budget between the grades
(0.55 ns for the engine and scan ports, which are wired to top pins, and 0
for the rest), the sets keep

    B80 - 1.389 <= B90 <= B80 - dE.

The lower bound keeps the time inside the partition at 90 MHz no larger than
at 80 MHz, so a partition that meets B90 at 90 MHz meets B80 at 80 MHz. The
upper bound keeps the top's share within the 80 MHz set where the top pin's
own budget shrinks with the period. Where the measured share plus margin
falls below the bound, the set takes the bound, rounded up. In ``shift`` both
grades run at 40 ns, so the sets are equal. The project's flat timing check
prints the bound for every entry in every session, at both grades, and fails
outside it (``make check-flat-bound-fails`` shows it failing on a set with
the lane inputs at 2.8 ns). If the floorplan moves, both sets are derived
again.

.. list-table:: Partition port budgets, ``func`` maximums (ns)
   :header-rows: 1
   :widths: 28 12 14 16 14 16

   * - ports
     - 80 MHz set
     - top's share at 90 MHz
     - bound
     - 90 MHz set
     - inside at 90 MHz
   * - lane inputs (in)
     - 4.3
     - 3.753
     - 2.911 to 4.3
     - 4.0
     - 7.111
   * - ``lane_ready`` (out)
     - 4.5
     - 4.184
     - 3.111 to 4.5
     - 4.45
     - 6.661
   * - engine outputs (out)
     - 7.2
     - 5.027
     - 5.811 to 6.65
     - 5.85
     - 5.261
   * - ``eng_ready`` (in)
     - 7.2
     - 5.669
     - 5.811 to 6.65
     - 5.95
     - 5.161
   * - ``rst_n`` (in)
     - 5.6
     - 4.033
     - 4.211 to 5.6
     - 4.3
     - 6.811
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 10.3
     - 7.419, 6.910
     - 8.911 to 9.75
     - 8.95
     - 2.161

The minimums and the ``shift`` maximums are those of the 80 MHz set. Of the
1.389 ns cut, the top takes 1.3 ns on ``rst_n`` and 0.7 to 0.8 ns on the
engine and scan paths beyond their pins' own 0.55 ns, where its share had
room, and the partition takes 1.1 to 1.3 ns on the lane paths and under
0.14 ns on the rest, which its repair at 11.111 ns takes up.

``scan_en`` switches only in ``shift``. The partition's flow gives it an input
delay of zero and bounds it from the pin by the 18.7 ns that the shift
budget leaves inside (``set_max_delay``, in the flow's constraints only), so
it gets hold repair but no functional setup target. A first trial that
counted the shift budget into the functional period as a negative input
delay made the timer take it for the early arrival too, and the tree's hold
repair saw -6.96 ns on every scan enable pin.

Changes for the grade
---------------------

The trial's worst paths and the plan of fixes are in the run record "90 MHz
trial of both levels". Of the path classes read there, only the lane inputs
failed at 90 MHz on release 2.1's layout (-0.839 ns) and on the first
global route of the new top (-0.178 ns).

.. list-table:: Changes and their gains
   :header-rows: 1
   :widths: 30 45 25

   * - change
     - reason
     - gain
   * - lane input stage: the tag tests as bit masks from registered values,
       the pass decision of the next state from registered values, the
       buffer count selected among precomputed counts
     - the lane inputs' paths ran a five-bit subtraction (1.4 ns at ss) and
       the tag tests after the port's 3.92 ns, behind a hold cell that the
       input's shortest paths need at ff
     - global route at ss from -0.178 to +0.145 ns (with the next fix),
       flat routed +0.344 ns on the trial
   * - every kept input port buffer at the row nearest its pin, after global
       placement
     - the placer had pulled a lane pin's buffer into the notch, and
       legalizing moved it 140 um round the corner (0.57 pF on the external
       driver, 3.06 ns)
     - global route from -3.209 to +0.145 ns on the same netlist
   * - four spare groups within reach of every AXI slave flop
     - release 2.1 used up the AXI strip's groups
     - see Spare cells
   * - the partition's 90 MHz budget set and ``scan_en`` bound
     - see above
     - the partition closes at 90 MHz with the released scripts

The SRAM columns, feed stages, clock balance and slew limits are unchanged,
since no path class called for them. On the release layout the worst flat
path at 90 MHz is a lane input into a buffer entry's clock gate, +0.246 ns
at ss, and the top's own worst runs from the alignment's target register to
lane 3's ready flop, +0.273 ns. The release record gives every class.


Planned size
============

We planned 15,000 cells per level, from which the limits set ``cells`` to
30,000 because synthesis settings alone move the count by half and the size
check allows 1.5 times the setting. The first synthesis of the partition gave
7,448 cells at ``NODE_FIFO_DEPTH`` = 2 and 10,333 at 3. Depth 3 comes nearer
the plan, and it adds one entry of burst tolerance to every node, so we set
it to 3 for every node. The corrected planned size is about 10,300 cells per
partition and 12,700 at the top, before taps, tree and repair.

.. list-table:: Size
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - planned
     - depth 2
     - depth 3 (chosen)
   * - ``hdn_quadrant`` cells after synthesis
     - 15,000
     - 7,448
     - 10,333 (10,308 after the FIFO head change)
   * - ``hdn_quadrant`` flops
     -
     - 3,516
     - 4,790
   * - ``hdn_top`` cells after synthesis, partitions and SRAMs as macros
     - 15,000
     - 9,940
     - 12,651

RTL freeze
==========

The RTL was frozen at commit 55527df, the last change to ``rtl/``. From then on
every RTL change needs a reason from a report, a review or a failing test.
The engine-port order published in the Bromyard-HDN interface specification
is the one given to the engine team at this freeze.

.. list-table:: Outlines at freeze
   :header-rows: 1
   :widths: 25 45 30

   * - level
     - outline (um)
     - die area (um2)
   * - ``hdn_quadrant``
     - 560 x 693.68 rectangle
     - 388,460
   * - ``hdn_top``
     - 2,400 x 2,760 with the 600 x 920 notch cut out
     - 6,624,000 as sign-off measures it (the bounding box); the polygon
       covers 6,072,000

These areas are meant to join the specification's limits as
``die_area_um2`` goals.

.. list-table:: RTL changes after freeze
   :header-rows: 1
   :widths: 20 40 40

   * - change
     - reason
     - where
   * - lane enable register at 0x4024 (release 1.3)
     - slow control must switch off a noisy or dead layer while the trigger
       runs, without 512 table writes per layer
     - release 1.3 made it as patches on the frozen RTL and bench and a
       layout ECO on release 1.2's routed top (commit a8365cc)
   * - a disabled lane leaves the marker rules (release 2.0)
     - review findings E1 and E2: a disabled lane's dead or noisy link still
       stopped or skewed the network, because its markers still took part in
       alignment, the lead limit and the marker merge
     - ``rtl/`` and ``tb/``, the change of release 1.3 included; the top is
       rebuilt by the release flow, the partition's RTL is unchanged
   * - the lane hit counters' upper 28 bits behind a clock gate each
       (release 2.0)
     - sign-off's power report of the release run at ``f62586e``: the top's
       own cells took 24.73 mW against the 22.7 mW goal, and the 256 counter
       flops, clocked on every edge, took 0.85 mW of it with their share of
       the AXI strip's tap tree
     - ``rtl/hdn_axi_regs.sv`` before the release run of release 2.0; the
       top is rebuilt by the release flow
   * - the lane status register at 0x4028 (release 2.1)
     - after an AXI reset every lane is enabled, and the slow control could
       not see a lane that seeks for good on a dead link, nor when a lane
       that it enabled has joined
     - a patch in ``eco/`` on release 2.0's RTL and bench, and a metal-only
       layout ECO on release 2.0's routed top from its spare cells (see Lane
       status change)
   * - the lane status register in ``rtl/`` (release 3.0)
     - release 2.1's function carried into a new layout
     - ``rtl/hdn_align.sv``, ``rtl/hdn_axi_regs.sv`` and ``rtl/hdn_top.sv``,
       in the read multiplexer's form (see Lane status change)
   * - lane input stage: tag tests as bit masks, the pass decision and the
       buffer count from registered values (release 3.0)
     - the 90 MHz grade's lane input paths: -0.839 ns on release 2.1's
       layout and -0.178 ns at the new top's first global route, the only
       failing class (see Speed grade 90 MHz)
     - ``rtl/hdn_lane_in.sv``, the same function in the same cycle, proved
       equal to the previous RTL; no pipeline stage and no port change
   * - a span register beside each table SRAM, the level-1 FIFO written at
       E3, the credit over two reads in flight (release 3.1)
     - the SRAM measured at the sign-off corners reads 3.4 to 4.9 ns after
       the falling edge at ss, so the half-cycle read into the street's FIFO
       failed 90 MHz and left no margin at 80 MHz (run record "Lookup read
       on measured SRAM figures, run 1")
     - ``rtl/hdn_lookup.sv``; latency 11 cycles, the limit; reviewed before
       it was built (design review, Y1 to Y8)


Lane enable change
==================

Release 1.3 added the lane enable register as a layout ECO, with a disabled
lane's hits turned into hits with an empty span and its markers handled as
before. The review of that change found that a disabled lane whose link
stops or sends corrupt tags still stops or skews the network (E1 and E2).
Release 2.0 fixes this in the RTL, as the sections on the lane input stage
and lane enable give. Release 1.3's ECO scripts placed new cells and are
retired; release 2.1's change is made from the spare cells (see Lane status
change).

RTL
---

Only ``hdn_lane_in``, ``hdn_align``, ``hdn_axi_regs`` and ``hdn_top`` change,
and ``hdn_lookup`` is release 1.2's again. Each lane stage gains its mode
(four states after the alignment besides the five of the alignment), a
joining tag, a flop for the lead-limit window of its own markers, the
comparisons against the network position and its own position, and a second
source for its buffer's write port. The alignment gains the alignment set,
the fixed target, the network position and the flag that any lane is joined,
with one subtraction per pair of lanes. The top's synthesis grew from 12,752
to 14,362 cells, 1,610 of them in these two units.

Two timing paths were kept as before. A lane's own markers wait for a free
buffer entry without counting the lookup's pop in the same cycle, and the pop
enters the ready flop's logic last, because the pop-to-issue path already
ends at the lane's ready flop (placement slack at ss went from -1.16 to
+0.04 ns with these two changes).

Layout
------

The top is rebuilt by the release flow from the changed RTL, with the SRAM
columns moved 30 east (see SRAM columns and rows) and the spare cells added
(see Spare cells). The partition is rebuilt by the same scripts and from the
same RTL as release 1.2, so its layout and views are those of release 1.2.

Lane status change
==================

Release 2.1 added the lane status register at 0x4028 as a metal-only change
of release 2.0's routed top, made from its spare cells, with the RTL and
bench changes as patches and a configuration of its own (``hdn_top_eco``).
Its method and figures are in the releases document, section Release 2.1,
and in the run record of that change. Release 3.0 lays the top out anew, so
the register is now written in ``rtl/`` as it would have been from the
start: ``hdn_align`` brings out its registered lane modes (``joined_q``),
``hdn_top`` passes them to ``hdn_axi_regs``, and the slave decodes 0x4028 in
its read data multiplexer and response decode like every other register.
No flop is added. The ECO stage, its patches, scripts and configuration are
retired, and ``tb/`` holds release 2.1's bench with the status tests.

Protocol models
===============

The marker merge, atomic multicast, backpressure, the alignment after a core
reset and the lane enable are the block's ordering rules. They are
model-checked in Murphi with ``make model``. A run fails on an error or after
five minutes on two threads. Each run is one of the two models below with
some of its constants replaced, as listed in ``model/model.mk``.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - run
     - size checked
     - states
     - time
   * - ``messages_enable``
     - 2 lanes, one 2x2 node, node and downstream FIFOs of 1, lane buffer 2,
       3 events after the start, any output set a hit, 3 enable changes
     - 3,994,925
     - 136 s
   * - ``messages_reset``
     - as above, 2 enable changes and one core reset anywhere
     - 3,413,628
     - 113 s
   * - ``messages_depth2``
     - as ``messages_enable`` with FIFOs of 2 and one enable change, which is
       a disable because every lane starts enabled, without the check that
       work can always finish
     - 6,373,785
     - 102 s
   * - ``lanes_three``
     - 3 lanes without the node, markers only, 6 events, 4 enable changes
       and one core reset
     - 2,677,528
     - 133 s
   * - ``lanes_tags8``
     - 3 lanes without the node, tags modulo 8 and a lead of 3, 5 events,
       2 enable changes
     - 2,404,515
     - 97 s
   * - ``node_cycle_depth2``
     - one 2x2 node cycle by cycle, lookup and credit count on input 0 with
       one read in flight (release 3.0's lookup), FIFOs of 2, free
       downstream readies and lane offers
     - 95,280
     - 25 s
   * - ``node_cycle_flight2``
     - as above with two reads in flight (the span register) and FIFOs of 3,
       input 1 offering markers only, without the drain check
     - 16,148
     - 1 s

Message model
-------------

The message model (``hdn_messages.m``) takes one transfer, one lane decision
or one node step at a time. It scales the tag arithmetic down: tags modulo 4,
a lead limit of 1 and a joining and following range of 0 to 1, so the limit
stays one below the node's age window as 15 is below 16 at full size. One run
uses tags modulo 8 with a lead of 3. Events are numbered from the target T of
the last alignment, so every item carries the event that it belongs to.

The environment does the following.

* An enabled link sends every tag in sequence. Where it starts is free: at
  power-up the links are up to one lead apart, and a lane that is enabled
  again starts from any tag.
* A disabled link is ignored, so its transfers change nothing at the lane and
  are not modelled. A lane that is not joined discards its hits, which are
  left out for the same reason.
* Enable changes come at any step, up to the run's bound. Two changes are at
  least four edges apart, because a write is answered at C+4 at the earliest,
  so the lanes' view of the positions at a change is newer than the previous
  change.
* A core reset comes at any step once every enabled lane has sent a marker
  since the last one, which is the user rule found earlier.

R and the lead limit read the other lanes through registered copies of the
positions and joined flags. In the model the copies lag for any number of
steps, but by three events at most, because a lane moves at most one event an
edge and the design's copies are three edges late. The lane's own position is
always the current one.

The model checks the following.

* Each output sees events in sequence from T+1, with one marker each.
* Every hit of a joined lane reaches exactly the outputs of its span, once,
  in the event in which it was sent. Hits that a lane wrote before it was
  disabled reach their outputs when every lane has gone quiet.
* Merged markers carry equal events, and no node drops a marker.
* No two positions are more than the lead limit apart.
* Only enabled lanes are joined, so nothing that a disabled link sends
  enters the network.
* Every lane of the alignment set starts with its link at T+1. A lane that
  joins later has its position at its joining marker m when it joins, so its
  first event is m+1, with m found against R as the lanes saw it.
* Every state with work pending can move, and from every state the network
  can drain with every joined lane at its last event. The second check asks
  for some way on, so a silent link, which may hold the alignment, is not an
  error.

In the three-lane runs, lanes leave the lane buffer without the node and send
markers only. These runs check the positions, R, the lead limit, the joining
rule and the alignment with a third lane, while the two-lane runs check the
node and the ports. The three-lane runs use the same checks on each lane's
marker sequence.

The model leaves out arbitration order (the cycle model covers it), the
lookup timing and the cycle in which a pop frees a buffer entry, table
writes, the counters, hits on more than two lanes, the network beyond one
node, senders that skip or repeat tags on a joined lane (a repeated or older
tag is discarded and changes nothing at the lane), and the lead limit's
clause for a distance of 16, which only a skipped tag reaches, with the
choice of R that it leaves free. It does not use the exact three-edge delay.
The lag is any number of steps of at most three events, which contains the
design's timing, so errors that need the lag were checked against the
three-edge delay by hand before they were taken as faults.

Cycle model
-----------

The cycle model (``hdn_node_cycle.m``) checks that no FIFO overflows, that the
lookup issues every cycle once the outputs are ready (the credit rule of the
first review's R1; with the older rule it issues in two cycles of three),
atomic multicast, that round robin refuses a head that could move at most one
cycle in a row, and that the node can always drain. It leaves out the cycles
in which a table write takes port 0, a lookup on input 1, reset, the drop rule
and the enables, which change nothing at the node. Depth 3 with input 1's
hits and the drain check ran past five minutes, so ``node_cycle_flight2``,
the design's lookup, leaves out hits on input 1 and the drain check, which
``node_cycle_depth2`` keeps at depth 2. The case ``case_flight2_depth2`` runs
two reads in flight at depth 2 and must stop on the full-rate check.

Decisions
---------

The models rest on the following readings of the lane rules.

* R and the lead limit read the same copies of the positions. A lead limit
  that compares with newer positions than R lets a lane go off 15 ahead of an
  R that is two events old, as finding 2 below shows.
* At the start every copy holds T and shows the lanes of the set as joined.
  A lane that is enabled after the target is fixed therefore seeks against
  T from the edge after the start and not against positions from before it.
* A lane that writes a hit before it is disabled and joins again in the same
  event adds its later hits to that event. Both belong to the event that its
  next marker closes.

Findings
--------

The models found five faults or gaps in the lane enable rules. For each, a
run in ``make model`` puts the earlier rule back and must fail with the error
named below, and the runs above check the rule that replaced it. Each
counterexample is a case of the testbench run ``+test=model_cases``.

.. list-table:: Counterexample runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - run
     - error
     - states
     - time
   * - ``case_seek_r``
     - waiting lane passes its joining marker
     - 45,534
     - 0 s
   * - ``case_lead_current``
     - positions within the lead limit
     - 780,575
     - 8 s
   * - ``case_empty_set``
     - work can always finish
     - 3,994,924
     - 133 s
   * - ``case_keep_place``
     - lane starts on another event than T+1
     - 198
     - 0 s
   * - ``case_align_newer``
     - lane starts on another event than T+1
     - 2,343
     - 0 s

A counterexample run stops at the first error that either thread reaches, so
its count varies from run to run.

#. A lane that is disabled while it is ahead of R keeps its position p. If
   its link, enabled again, sends a marker m that is 0 to 15 ahead of R but
   older than p, m became its joining marker, and the lane waited until its
   position came round to m by tag, 32 events later. Its link stayed held for
   31 events and its first event reached the ports 32 events late. A joining
   marker must now be 0 to 15 ahead of the lane's own position as well as of
   R (``case_seek_r``, "waiting lane passes its joining marker").
#. With a lead limit that compares the lane's own position with the current
   positions of the others, a lane that goes off right after its marker can
   stand 15 ahead of the oldest joined lane while the lanes still see R two
   or three events older. (R - p) mod 32 then reads 15 behind, the lane
   writes a marker of its own and ends 16 ahead, a distance that neither the
   age test nor the choice of R reads correctly. The lead limit now reads the
   same copies as R (``case_lead_current``, "positions within the lead
   limit").
#. The rules did not say whether the start is given when every lane of the
   set has been disabled after the target was fixed. If it waits, it waits
   for good, because a lane enabled after that point stays out of the set,
   and the network stays idle until the next core reset. The start is now
   given as soon as every lane left in the set has reached T, also when none
   is left (``case_empty_set``, "work can always finish").
#. The rules did not say where a lane starts that leaves the set and is
   enabled again before the target is fixed. If it keeps its old alignment
   position, although its link has moved on while it was disabled, T and its
   start come from a stale tag and its first event is labelled one event
   early. Such a lane now starts again at step 1 with its next marker
   (``case_keep_place``, "lane starts on another event than T+1").
#. With links more than 15 events apart, which seeking lanes and lanes
   enabled during the alignment allow, no position is newest and T falls
   back to the lowest-numbered lane. The rules said only what a lane older
   than T does. A lane whose alignment position is newer than that T, taken
   as at T or as catching up to "T or newer", starts with its link several
   events ahead of T+1. A lane newer than T now discards until its tags come
   round to T (``case_align_newer``, "lane starts on another event than
   T+1").

The first alignment rule had three faults, found by the message model at the
real sizes.

#. A core reset repeated before a stalled lane has sent its first marker
   moves the other lanes one further event ahead each time, because a lane
   cannot refuse its first marker with a registered ready. Two such resets
   leave the lanes 16 apart and every lane waits for good. The design does not
   prevent this, so it is a rule for users: a core reset must not be repeated
   until every enabled lane has sent a marker since the last one.
#. A lane at the target that started on its own ran up to 15 events ahead of
   a lane that was still discarding, and a reset then found the lanes 16 or
   more apart. Every lane now waits until all have reached the target.
#. Markers counted as they entered the network missed the two in the lane
   buffer, so a sender could get 17 events ahead. The lead limit now counts at
   the lane port.


Known risks
===========

* The lookup read rests on the project's own SRAM views, measured in the
  simulator (see Lookup read). They leave out the macro's own supply drop,
  coupling between neighbouring bit lines beyond what extraction gives, and
  mismatch.
* The channels between SRAM rows carry port-1 data, the port-0 write bus and
  one lane pair each. Global route must show no overflow there before
  detailed routing.
* The feed runs to ``u_quadrant_0`` and ``u_quadrant_3`` are the longest
  registered paths at the top. Since release 3.1 the latency bound has no
  spare cycle left: the feed stage and the span register each take one.
* The top's clock trunk must match the partitions' insertion delay for both
  skew and hold.
* 1,984 engine-port signals on the north edge and the lane feeds into each
  partition cross an L-shaped top area with SRAM blockages.
* A core reset costs each lane its first event, which is used for alignment.
