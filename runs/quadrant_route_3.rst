hdn_quadrant routing, run 3
===========================

This is the partition's final layout at ``NODE_FIFO_DEPTH`` = 3. It takes
the fixes of runs 1 and 2 and one more found by the first whole sign-off run.

* Each scan chain reaches its ``scan_out`` pin through a ``buf_2`` of its
  own.
* The clock root is padded up to the insertion-delay target of 2.25 ns at
  ss. One ``clkbuf_2`` was needed (2.175 ns at placement for an aim of
  2.20 ns).
* Tree cells and clock gates are sized up after repair wherever the
  placement estimate passes 80% of the 0.23 ns clock slew limit (63 cells).
* No metal fill. The first whole sign-off run failed LVS on it::

      FAIL  lvs          8 of 9 items passed, 124 s
              fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which
              belongs on layer 41/28, met3 fill, ... met5 fill, which belongs on layer 59/28

  The platform's fill rules write layer numbers that sky130's GDS map does
  not use, so the fill never reached the GDS. They also fill met5, where the
  top runs its straps over the partition. Metal fill is left to the top.

Layout
------

The tree has 452 buffers from the tree builder, a skew of 128 ps at
placement, and 122 clock gates, each with a built branch. Repair added 77
hold buffers after the tree and 38 after global routing. Global routing
ended without overflow, antenna repair added 3 diodes and 2 repeaters, and
detailed routing ended with no violations.

Sign-off
--------

Two whole sign-off runs were made on this layout. The first passed every
check but ``record``, because ``runs/signoff.csv`` had no row for the
partition yet::

    PASS  lvs          9 of 9 items passed, 140 s
    PASS  drc          3 of 3 items passed, 244 s
            note: density was not checked
    PASS  slack        30 of 30 items passed, 298 s
    PASS  clocks       10 of 10 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 466 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hdn_quadrant: run once with --record, and commit it

The second ran with ``--record``, which wrote the figures and compared
nothing::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hdn_quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Sign-off's slacks, with its own extraction:

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   ss      +1.843      +0.348
func   tt      +4.064      +0.190
func   ff      +4.308      +0.128
shift  ss      +17.274     +0.348
shift  tt      +19.589     +0.190
shift  ff      +20.499     +0.128
=====  ======  ==========  =========

TNS is zero in every mode and corner. The mean clock arrival is 2.224 ns at
ss, 1.241 ns at tt and 0.835 ns at ff, with 0.228 ns of skew and 0.139 ns
of port skew. Utilization is 49.2% with 12,387 placed cells and 178,319 um2.
The static drop is 0.006% against the partition's 1.0%, fed over its met4
pins.

Own checks
----------

=================================  ======================================
check                              result
=================================  ======================================
clock slew, every tree pin, ss     0.221 ns worst against 0.23 ns
clock slew, tt and ff              0.132 ns and 0.097 ns
insertion delay, ss, routed        2.211 ns against 2.25 +- 0.10 ns
clock gates on the tree            122 of 122
scan shift, four chains            1,197, 1,198, 1,197 and 1,198 flops
=================================  ======================================

The clock check fails on a slew limit of 0.1 ns and a target of 1.0 ns
(``make clock-check-fails``), and the scan simulation fails on a netlist
with one chain cut (``make scan-fails``).

Views
-----

``make quadrant-views`` writes ``build/quadrant/views/``: the abstract
``hdn_quadrant.lef``, ``hdn_quadrant.gds`` (pin shapes also on datatype
20), the final netlist ``hdn_quadrant.v``, and for each of slow
(ss_100C_1v60), typical (tt_025C_1v80) and fast (ff_n40C_1v95) a Liberty
view and SPEF, each from a session with that corner alone. The views'
constraints drive no pin, so no driver's delay enters the arcs. The abstract
already carries an antenna gate area on every one of its 115 inputs, so the
top needs no run-time copy with added values.

Not checked
-----------

* Flat timing across both levels, which is run at the top.
* Metal density, which sign-off's DRC did not check, and metal fill.
* The drop with the top's own feed points. The partition's figure is fed
  over all of its met4 pins.
* Equivalence and the RTL check in shift mode. Shift is covered by our own
  scan simulation only.
