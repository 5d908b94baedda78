hdn_top clock tree and routing, run 1
=====================================

The top of placement run 2 was taken through the designed clock trunk,
global and detailed routing, an ECO on the routed design, fill, the merged
GDS and the hand-off views. The RTL is that of commit 55527df (the FIFO head
is selected only among real entries), and the partition views are those
written at 00:16. Every figure of the SRAM's read paths rests on its
typical-only view with the measured derates, and is an estimate.

Clock trunk
-----------

The trunk runs from a root at the ``clk`` pin west along the band past every
partition clock pin, with a tap under each, and to a hub at the street's north
end. From the hub, runs with a repeater at least every 250 um feed the taps of
the feed band, both street halves, the lane stages and the AXI strip. Each
area has a second tap for its clock gates. The tree builder works below the
taps only. The SRAMs' clocks are driven from the nearest free-running leaf by
a run of their own, and ``s_axi_aclk`` has a root and one tap in the AXI strip.

After the tree every tap, every clock gate and each partition (clock pin plus
its Liberty view's insertion delay, 2.15 ns at ss) is measured at the slow
corner, and delay cells go in front of the early ones, first on the shared
hub or partition spine, then on each tap. The first tries showed what this
needs:

* With one tap per area the tap means agreed within 0.12 ns, but the
  registers of the top spread from 5.2 to 7.7 ns. Gated trees ran up to twelve
  levels deep, because a FIFO entry's registers can lie in two groups 700 um
  apart, by the SRAM data and by the lane stage. Sign-off's port skew at ss
  was 0.94 ns against 0.5.
* With a tap of its own for the gates of each area, port skew passed sign-off.
* With every gate balanced as a tap of its own, the top's registers span 6.95
  to 7.66 ns at ss in the final layout, and the partitions' registers, from
  their pins at 5.01 to 5.16 ns and their own 2.03 to 2.26 ns of tree, fall
  inside that range. The flat skew across both levels is therefore about
  0.71 ns, within the specification's 0.8 ns and over our target of 0.4 ns.

Routing
-------

The first detailed route left 248 shorts: every lane pin touched a notch
edge, which the router counts as a wide obstruction. The lane pins now stand
0.28 um (met2) and 0.4 um (met3) inside the notch's edges, and detailed
routing ends with no violation.

Global routing after the tree leaves 597 gcell edges over their adjusted
capacity by 786 tracks, all with free tracks, at the notch strip and the
channel mouths. We started detailed routing there, since no edge lacked a
physical track and timing was met.

Slews after routing
-------------------

Routing added up to half again to the estimated clock slews. The tree now aims
at 0.14 ns, runs no wire over 150 um, takes no wider spacing (one gated net
had gone 2.4 mm round a 0.3 mm gap), and its cells are sized up after repair
wherever the estimate passes 70% of the 0.23 ns limit. Repairs keep half of
every data slew limit in hand (``SLEW_MARGIN`` 50), because the antenna diodes
added after global routing loaded the long nets again.

The ECO on the routed design (before filler cells) reads the constraints
again, extracts with the slow rules, sizes or buffers the clock drivers still
near the limit, buffers the SRAM read data pins and the long partition
inputs, puts a diode beside each partition scan input, repairs hold where it
fails and slew and load with a fifth in hand, and repairs setup, then routes
the changes and repairs antennas with 15% margin. A hold margin of 0.1 ns
there added 963 delay cells that broke the slew limit, and a 50% antenna
margin took one net to 3.6 ns of slew, so both were set back.

Results
-------

Timing with parasitics extracted by the views step, worst over each mode:

=======  ==========  ==========  ==========  ==========
mode     corner      setup WNS   TNS         hold WNS
=======  ==========  ==========  ==========  ==========
func     ss          +0.873      0.000       +0.461
func     tt          +3.232      0.000       +0.126
func     ff          +3.893      0.000       +0.022
shift    ss          +3.007      0.000       +0.461
shift    tt          +3.933      0.000       +0.126
shift    ff          +4.303      0.000       +0.022
=======  ==========  ==========  ==========  ==========

Along the flow, in ``func`` at ss (setup and hold) and at ff (hold):

=================  =========  =========  =========
stage              setup ss   hold ss    hold ff
=================  =========  =========  =========
placement (ideal)  +0.418     +0.289     +0.049
clock tree         +0.149     +0.255     +0.004
global route       +0.734     +0.511     +0.119
routed, extracted  +0.873     +0.461     +0.022
=================  =========  =========  =========

The final layout, after the fixes that sign-off asked for (the SRAMs' port-0
clocks on ``clk`` leaves only, no metal fill, four diodes at each partition
scan input), holds 33,027 standard cells (4,529 flops, 84 clock gates) and 12
macros, 372,556 um2 with taps. Detailed routing and the ECO end with no DRC
marker, and global routing with no edge short of a free track.

Four clock pins (delay cells in front of the lane 4 and 7 clock gates) stay
at up to 0.31 ns at ss, over the constraints' 0.23 ns. No data pin breaks a
limit in our own check. The top's registers arrive between 6.95 and 7.66 ns
at ss, and the partitions' between about 7.04 and 7.42 ns, so the flat skew
is about 0.71 ns.

Not checked
-----------

Flat timing across both levels was estimated from the top's arrivals and the
partition's own latency report, not run as one netlist.
