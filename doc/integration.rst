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
their checksums (``SHA256SUMS``). The views are never committed. The
partition's views are needed only to read the top with its partitions as
blocks, for example in flat timing.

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
     - ``func`` and ``shift``, the sign-off constraints of each mode, and
       ``view``, the constraints that the timing views were written with
       (no drivers and no source latency), each written from the final
       database at the slow corner with every variable resolved

The port delays in every SDC count from the clock arrival at one register
inside the block (``-reference_pin``), so that they follow the mean clock
arrival at the registers. They therefore read only with the level's netlist,
not with its timing view alone.

Floorplan at the chip
=====================

* The notch (a quarter of the width, a third of the height) is free for the
  link receiver block. Every hit lane pin lies along the notch's two inner
  edges: lanes 0 to 3 on its north edge and lanes 4 to 7 on its east edge.
  Each pin stands just inside the die (0.28 um on met2, 0.4 um on met3), so
  that the block's own wiring keeps its spacing to the notch, and the
  receiver's wires reach the pin across that gap.
* The 64 engine ports leave along the north edge in port order, west to
  east, with the 31 signals of one port together. The engine array must be
  placed in the same order. The order is the Morton order of the tiles given
  in the interface specification.
* AXI4-Lite, both clocks, both resets and the scan pins enter on the east
  edge.
* The block routes signals on met1 to met5. Its supply straps are met4 and
  met5, and the chip grid joins the met5 straps at their east and west ends.

Clocks and resets
=================

* ``s_axi_aclk`` must be ``clk`` divided by two outside the block, with
  rising edges aligned at the pins. The two clocks are timed together, so
  the chip's clock tree must keep that alignment within the skew that the
  block's constraints assume.
* Both resets are synchronized inside the block. ``rst_n`` must be low for
  at least 4 ``clk`` cycles and ``s_axi_aresetn`` for at least 2
  ``s_axi_aclk`` cycles.
* The AXI master must hold its valids low while ``s_axi_aresetn`` is low,
  as AXI4 requires.

Start-up and use
================

* The tables are undefined after power-up and keep their contents through
  every reset. Software writes all eight before hits are sent.
* After every core reset each lane's first event is used only to align the
  lanes, and no traffic flows until every lane has sent a marker. A link
  receiver should send a lone marker on every lane after each core reset.
* Senders keep their event tags in sequence, each marker one more than the
  last, modulo 32.
* A core reset must not be repeated before every lane has sent a marker
  since the last one. The block cannot detect a breach of this rule, and
  the lanes may then stay stopped until a reset that follows the rule.

Scan
====

There are 21 chains. ``scan_in[4q+3:4q]`` and ``scan_out[4q+3:4q]`` run
through partition copy ``u_quadrant_q``, ``scan_in[19:16]`` through the
top's ``clk`` flops and ``scan_in[20]`` through its ``s_axi_aclk`` flops.
Shift runs at 40 ns on both clocks with ``scan_en`` high. No chain mixes
clocks, so both clocks must run during shift.
