==============================
Bromyard-HDN integration notes
==============================

Bromyard-HDN is placed on the track-trigger chip as one hardened block,
``hdn_top``, with its south-west corner cut out for the link receiver block.
These notes say what the chip needs to know to place, connect, time and
start it. Pin lists, handshakes and the register map are in the Bromyard-HDN
interface specification, and the design itself in the Bromyard-HDN
specification.

Hand-off views
==============

``make handoff``, which ``make`` runs too, builds every view of both levels
from the repository and the installed tools, and collects them in
``build/handoff/hdn_top`` and ``build/handoff/hdn_quadrant`` with a list of
their checksums (``SHA256SUMS``). The views are never committed. They come
from release 3.0's one layout of each level, which serves both speed grades,
80 MHz and 90 MHz. The cells and timing views are the same for both grades,
and only the constraints differ. The partition's views are needed only to
read the top with its partitions as blocks, for example in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the top merged with the eight SRAMs and four instances of the
       partition's cell, and the partition alone, with pin shapes on the
       drawing and the pin datatype
   * - LEF abstract
     - the L-shaped outline, pins, and obstructions inside the die polygon
       only, so that the notch carries no obstruction on any layer; the
       partition's abstract is the one that the top is built on
   * - Liberty
     - ``_slow`` (ss_100C_1v60), ``_typical`` (tt_025C_1v80) and ``_fast``
       (ff_n40C_1v95), each written in a session of its own
   * - netlist
     - the final netlist of each level, with its scan chains and without
       physical-only cells (taps, fill, decaps and antenna diodes); the top
       holds the partitions as four instances of the ``hdn_quadrant`` macro
   * - SPEF
     - each level at the same three corners; the partition's is read with
       ``-path u_quadrant_N`` for each copy
   * - SDC
     - ``func_80`` and ``func_90``, the functional sign-off constraints of
       each grade (the partition's hold its budget set of that grade),
       ``shift``, the same at both grades, and ``view_80`` and ``view_90``,
       the constraints that the timing views were written with (no drivers
       and no source latency), each written from the final database at the
       slow corner with every variable resolved

The port delays in every SDC count from the clock arrival at one register
inside the block (``-reference_pin``), so that they follow the mean clock
arrival at the registers. They therefore read only with the level's netlist,
not with its timing view alone.

Floorplan at the chip
=====================

* The notch (a quarter of the width, a third of the height) is free for the
  link receiver block. Every hit lane pin lies along the notch's two inner
  edges, lanes 0 to 3 on its north edge and lanes 4 to 7 on its east edge,
  and each pin shape touches the edge, so the receiver's router meets it at
  the boundary. Apart from the pin shapes, the block's metal stays at least
  each layer's spacing to wide metal from the notch edges (0.28 um on met1
  and met2, 0.4 um on met3 and met4), so the receiver can bring its own metal
  up to the edges between the pins.
* The 64 engine ports leave along the north edge in port order, port 0 at
  the west end and port 63 at the east end, with the 31 signals of one port
  together. Port t serves the 4x4-cell tile at tile column c and tile row r
  of the 32x32 parameter grid, where t = {c[2], r[2], c[1], r[1], c[0], r[0]}
  in bits. The engine array must be placed in the same order. This is the
  order published at RTL freeze.

  .. list-table:: Port serving each tile (tile row 7 at the top)
     :header-rows: 1
     :stub-columns: 1

     * - row \\ column
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
       - 6
       - 7
     * - 7
       - 21
       - 23
       - 29
       - 31
       - 53
       - 55
       - 61
       - 63
     * - 6
       - 20
       - 22
       - 28
       - 30
       - 52
       - 54
       - 60
       - 62
     * - 5
       - 17
       - 19
       - 25
       - 27
       - 49
       - 51
       - 57
       - 59
     * - 4
       - 16
       - 18
       - 24
       - 26
       - 48
       - 50
       - 56
       - 58
     * - 3
       - 5
       - 7
       - 13
       - 15
       - 37
       - 39
       - 45
       - 47
     * - 2
       - 4
       - 6
       - 12
       - 14
       - 36
       - 38
       - 44
       - 46
     * - 1
       - 1
       - 3
       - 9
       - 11
       - 33
       - 35
       - 41
       - 43
     * - 0
       - 0
       - 2
       - 8
       - 10
       - 32
       - 34
       - 40
       - 42
* AXI4-Lite, both clocks, both resets and the scan pins enter on the east
  edge.
* The block routes signals on met1 to met5. Its supply straps are met4 and
  met5, and the chip grid joins the met5 straps at their east and west ends.

Clocks and resets
=================

* ``s_axi_aclk`` must be ``clk`` divided by two outside the block, with
  rising edges aligned at the pins. The constraints create both clocks at
  their pins with rising edges at 0, and the only allowance between them is
  the 0.375 ns setup and 0.05 ns hold uncertainty that every path has.
  Crossings run in both directions, each with a hold check, so the rising
  edge of ``s_axi_aclk`` at its pin must be within 0.05 ns of that of
  ``clk``, early or late.
* Every port delay counts from the mean arrival of its clock at the block's
  registers, so the engine array, the link receivers and the AXI master are
  clocked to that arrival, not to the edge at the pin. The arrivals below
  are ranges over every register of both levels and every SRAM clock pin
  for ``clk``, and over every register for ``s_axi_aclk``, flat and
  extracted, on release 3.0's layout (run record "Release run 3.0"). They
  are the same at both grades, since the clock tree is one. The partitions'
  registers, which drive the engine ports, arrive at 5.66 to 5.99 ns at ss.

  .. list-table::
     :header-rows: 1

     * - corner
       - ``clk`` arrival at registers and SRAMs (ns)
       - mean (ns)
       - ``s_axi_aclk`` arrival at registers (ns)
       - mean (ns)
     * - ss_100C_1v60
       - 5.48 to 6.03
       - 5.80
       - 5.58 to 5.75
       - 5.67
     * - tt_025C_1v80
       - 3.06 to 3.39
       - 3.23
       - 3.07 to 3.14
       - 3.10
     * - ff_n40C_1v95
       - 2.04 to 2.27
       - 2.16
       - 2.04 to 2.09
       - 2.06

* Port budgets at the pins, from that arrival, each at most and with a
  minimum of 0.0 ns:

  .. list-table::
     :header-rows: 1

     * - ports
       - 80 MHz (12.5 ns)
       - 90 MHz (11.111 ns)
     * - hit lanes in, ``hit_ready`` out
       - 4.4 ns
       - 3.92 ns
     * - engine ports out, ``eng_ready`` in
       - 5.0 ns
       - 4.45 ns
     * - AXI4-Lite in and out, against ``s_axi_aclk``
       - 11.3 ns of 25
       - 10.05 ns of 22.222
     * - other ports in ``func``
       - 5.0 ns
       - 4.45 ns
     * - every port in ``shift``
       - 16 ns of 40
       - 16 ns of 40

* Both resets are synchronized inside the block, and they may be asserted
  and released in any order, each alone or both together. ``rst_n`` must be
  low for at least 4 ``clk`` cycles and ``s_axi_aresetn`` for at least 2
  ``s_axi_aclk`` cycles.
* The AXI master must hold its valids low while ``s_axi_aresetn`` is low,
  as AXI4 requires.

Start-up and use
================

* The tables are undefined after power-up and keep their contents through
  every reset. Software writes all eight before hits are sent.
* After every core reset each enabled lane's first event is used only to
  align the lanes, and no traffic flows until every enabled lane has sent a
  marker. A link
  receiver should send a lone marker on every lane after each core reset.
* Senders keep their event tags in sequence, each marker one more than the
  last, modulo 32. One skipped or repeated tag is tolerated and the lanes
  come back in step, but a lane that skips three or more tags while it is
  already 12 or 13 events ahead of another lane can reach 17 ahead, and the
  network then stops.
* A core reset must not be repeated before every lane has sent a marker
  since the last one. The block cannot detect a breach of this rule, and
  the lanes may then stay stopped until a reset that follows the rule.

Slow control
------------

The lane enable register at 0x4024 lets the slow control take a noisy or
dead layer out of the network while the trigger runs. Release 2.0 changes
what a disabled lane does: its link is ignored altogether, so a link that
stops or sends corrupt tags no longer stops the network once its lane is
disabled. Nothing changes for the engine team: the ports, their order and
their timing stay as in release 1.2, and every port still sees one marker
per event, in order.

* Bit n enables lane n, and the AXI reset sets all eight. Apply the AXI
  reset at power-up before any traffic, because the register is undefined
  until then. A core reset keeps it.
* To take a layer out, clear its bit. From the third ``clk`` edge after the
  write's AW and W handshakes the lane accepts and discards everything its
  link sends, with ``hit_ready`` high, and its hit counter still counts the
  hits. The network carries on with the other lanes, and the disabled lane
  closes each event in step with them.
* To bring a layer back, set its bit. The lane joins at an event boundary:
  it discards its link's traffic up to a marker level with or ahead of the
  network, waits until the other lanes have reached that event, and its
  first event into the network is the next one. Until then it holds up no
  other lane. The interface specification's Lane enable gives the exact
  event for a link that is behind, level or ahead.
* After every AXI reset write the register again before relying on the
  ports, because the reset enables every lane, and a lane whose link sends
  noise can join on a noisy marker. A lane with a dead link only seeks and
  does no harm.
* An enabled lane whose link is dead holds the alignment after a core
  reset. Disable it before the core reset, or after it, and the alignment
  completes with the other lanes. With every lane disabled, nothing enters
  the network.
* The rate with a lane disabled is not a stated figure: a disabled lane
  closes each event three or more cycles after the oldest enabled lane, so
  short events run a little slower.
* Enabled links must keep their tags in sequence. A joined lane discards a
  repeated or older tag, and the hits after it go into the next event.

The lane status register at 0x4028 (since release 2.1) shows the lane modes. Bit n reads 1 while
lane n is joined, and 0 while it is off, seeks or waits for its joining
marker, or aligns after a core reset. A read returns the lane modes as they
stood after the ``clk`` edge of its AR handshake, or 0 in every bit if the
core reset begins at the next edge (the interface specification's Lane
status gives the edges). We suggest the procedures below. Events are counted
as the network closes them: while the joined lanes' hit counters rise, the
network is moving.

After an AXI reset, and after every write that sets an enable bit:

* After an AXI reset, first write the enable register back to the lanes
  that should run, because the reset enables all eight.
* Wait until the network has closed 17 events, then read 0x4028. A lane
  whose link is level with the network joins at its next marker, and one
  whose link is 1 to 15 events ahead joins once the network has reached
  that event, so every such lane reads 1 by then.
* If no lane reads 1 at all, the alignment after a core reset has not
  started, and the step for a core reset below applies. Never clear every
  enable because every bit reads 0.
* Otherwise, a lane that reads 0 while its enable is set has a link that
  sent no marker from the network's event to 15 events ahead of it: the link
  is dead, behind the network by 1 to 16 events (its tags are older, so it
  never joins while the links run at the same pace), or 16 or more events
  ahead. Clear its enable bit and report the layer. A seeking lane does no
  harm, but a dead link that comes back with noise could join on a noisy
  marker. Tags are compared modulo 32, so a link 17 to 31 events behind
  reads as ahead and joins, and a 1 shows that the lane joined, not that its
  link is in step beyond that.

After a core reset:

* Every bit reads 0 until the alignment has started, and then every lane of
  the alignment set reads 1 from the same edge. A lane enabled late in the
  alignment stays out of the set, seeks from the edge after the start and
  joins as above.
* A lane whose first marker is older than the target may need up to 31
  events of its link to reach it. If every bit still reads 0 after 32
  events of the links, an enabled link sends no marker and holds the
  alignment. The register cannot show which one, and the hit counters cannot
  either, because lanes that have their first marker hold ``hit_ready`` low.
  Write 0x00 to the enable register, then enable one lane. A set of one lane
  starts at that lane's next marker, so its bit reads 1 soon after; if it
  stays 0, try another lane. Once a bit reads 1, write the intended enables
  and treat the other lanes as after an enable write. Use separate writes:
  the edges at which a lane that leaves and one that joins in the same
  write enter the alignment are not stated.

While the network runs:

* A lane read as 1 stays joined until its enable is cleared or the core is
  reset. Reads cost nothing in the network and may be repeated at any rate.
* A joined lane whose link stops holds the whole network once the other
  lanes reach the lead limit, and its bit still reads 1. When the joined
  lanes' hit counters all stand still while the links are known to be
  sending, read the counters repeatedly: the lane whose counter stopped
  first is the one whose link stopped. Clear its enable, and the network
  runs on with the other lanes.

Scan
====

There are 21 chains. ``scan_in[4q+3:4q]`` and ``scan_out[4q+3:4q]`` run
through partition copy ``u_quadrant_q``, ``scan_in[19:16]`` through the
top's ``clk`` flops and ``scan_in[20]`` through its ``s_axi_aclk`` flops.
Shift runs at 40 ns on both clocks with ``scan_en`` high. No chain mixes
clocks, so both clocks must run during shift.


Power
=====

``VPWR`` and ``VGND`` run on met4 straps up the block and met5 straps across
it. The chip grid joins the met5 straps at their east and west ends, and the
block's static drop was computed with its sources only there. The figures
below are from the sign-off runs of release 3.0's layout at each grade. The
3% drop limit per rail is shared as 2.0% for the top and 1.0% for the
partition, because their drops add. Sign-off counts each SRAM at its Liberty
power on the workload plus an allowance of 8 mW at 80 MHz and 9 mW at
90 MHz, so the block's figure is made of the top's own cells, the SRAMs'
Liberty power, the allowance and the four partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - 80 MHz
     - 90 MHz
     - source
   * - power on the sustained workload, whole block
     - 146.1 mW (145.9 mW in release 2.1)
     - 164.3 mW
     - sign-off power of the top, with each partition copy's own run
   * - the top's own cells
     - 22.71 mW
     - 25.54 mW
     - sign-off power of the top less its macros
   * - SRAMs, Liberty power and allowance
     - 35.52 + 8 x 8 mW
     - 39.94 + 8 x 9 mW
     - sign-off power of the top
   * - one partition copy
     - 5.96 mW
     - 6.71 mW
     - sign-off power of the partition
   * - static drop of the top
     - 0.35% on VPWR, 0.31% on VGND, against 2.0%
     - 0.39% on VPWR
     - sign-off IR of the top
   * - stacked drop at each partition's supply pins
     - at most 0.130%, against 3%
     - at most 0.146%
     - the project's stacked drop check

Table SRAM timing
=================

The eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` tables are timed on the
views in ``sram/views``, one for each sign-off corner, written by the
generator of ``make sram-views`` from the measurements of run record "Table
SRAM views, run 1" (``make sram-views`` itself was not run to its end). The
kit's view has only a typical corner, from an analytical model.

.. list-table:: Table SRAM figures before the views' margins (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - read, clk1 falling edge to dout1, 5 fF and 60 fF
     - 3.46, 4.92
     - 2.28, 3.15
     - 2.11, 4.92
   * - read on the layout-extracted netlist, one read at 5 fF (low phase)
     - 9.05 (16 ns); none read in 6.25 ns
     - 5.89 (6.25 ns); late in 5.556 ns
     - 4.11 (5.556 ns)
   * - end of the valid window after the next rising edge, smallest
     - 3.57
     - 2.60
     - 1.94
   * - setup, largest pin
     - 0.30
     - 0.30
     - 0.30
   * - hold, largest pin
     - 0.56
     - 0.40 (csb1 falling: 0.56, from ss)
     - 0.30
   * - shortest clk1 low, high phase
     - 4.26, 2.76
     - 2.64, 1.96
     - 4.26, 2.76
   * - shortest clk0 low, high phase
     - 4.42, 2.76
     - 2.96, 1.96
     - 4.42, 2.76
   * - input capacitance, clocks and others (fF)
     - 1.75, 4.75
     - 1.84, 4.87
     - 1.90, 4.80

The figures come from the kit's schematic netlist, reduced; setup, hold and
pulse widths are the smallest passing trials of searches that were stopped,
and the ff and tt corners take the ss figure where their own search had no
passing trial (setup at tt and ff, the ff pulse widths, the falling edge of
csb1's hold at tt, where every trial failed on the held word and not on the
hold); the ff read at 20 and 60 fF is the ss figure too (the views' headers
list each such figure). At ss the SRAM's inputs fail to hold at 0.24 ns and
hold at 0.56 ns after the clock edge, where the kit's typical view gives
-0.056 ns.

The lookup read is the first risk of the requirements. On release 3.1's
first layout it has +1.021 ns of setup slack at ss at 80 MHz and +0.326 ns at
90 MHz on these views, from the ``clk1`` falling edge to the span register
beside the SRAM (run record "Release 3.1, first build and sign-off"). The
views are optimistic, though. The same reads on the layout-extracted netlist
come about 2.5 times later at tt, and at ss the macro reads no word within
the 80 MHz low phase (run record "Table SRAM views, run 1", section
Layout-extracted netlist). As laid out, the SRAM cannot serve the half-cycle
read at ss at either grade, and the block is not fit for a chip until the
lookup changes as the specification's section "Planned change: table SRAM
ports at half rate" plans.

Left to the chip
================

* Metal fill. The flow's fill rules write layers that the kit's GDS layer
  map lacks, so fill drawn by the flow would be lost from the GDS, and
  density was not checked at either level. The chip fills the block with the
  rest of the die.
* The L-shaped outline in the LEF abstract stands on the OVERLAP layer, which
  the sky130 technology LEF does not define, so tools that read it skip
  those shapes. The chip must take the outline from the abstract's notch,
  which carries no obstruction, or from the GDS.
* The SRAM timing rests on the project's own views of the table SRAM,
  measured in the simulator on the kit's schematic netlist reduced to the
  accessed rows and columns, with the word and bit lines' resistance as an
  allowance. The layout-extracted netlist was simulated only for single
  reads, which show the views optimistic and the half-cycle read failing at
  ss (Table SRAM timing).
