Testbench mutants and coverage, run 1
=====================================

We ran the sign-off mutant and coverage checks of both levels on the
testbench at commit f7829c5, gave each surviving mutant a test or a written
reason, and ran lock, design, bench, coverage and mutants again on the
changed testbench (commit dfa8a99). Every check used four threads. The first
``hdn_top`` runs read the committed sign-off configuration from a scratch
copy, because the working one then included a power file that did not exist
yet. The final runs read both configurations as they stand.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 14 14

   * - run
     - level
     - checks
     - result
     - time (s)
   * - before
     - ``hdn_top``
     - mutants
     - PASS
     - 293
   * - before
     - ``hdn_quadrant``
     - mutants
     - PASS
     - 108
   * - before
     - ``hdn_top``
     - coverage
     - PASS
     - 67
   * - before
     - ``hdn_quadrant``
     - coverage
     - PASS
     - 75
   * - final
     - ``hdn_top``
     - lock, design, bench, coverage, mutants
     - PARTIAL, 5 passed
     - 367
   * - final
     - ``hdn_quadrant``
     - lock, design, bench, coverage, mutants
     - PARTIAL, 5 passed
     - 192

PARTIAL only means that the other groups were left out. The final runs
reported::

    hdn_top       mutants all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    hdn_top       mutants control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    hdn_quadrant  mutants all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    hdn_quadrant  mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Every one of the twelve runs passed in Verilator (``make sim-verilator``)
and in the four-state simulator (``make sim``). The figures stayed at
``bench_lane_rate`` 8 and ``bench_latency_cycles`` 10.

Mutant verdicts
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - draw
     - ``hdn_top`` before
     - ``hdn_top`` after
     - ``hdn_quadrant`` before
     - ``hdn_quadrant`` after
   * - all (30)
     - 26 caught
     - 27 caught
     - 28 caught
     - 29 caught
   * - control (20)
     - 19 caught
     - 19 caught
     - 20 caught
     - 20 caught
   * - survivors
     - 3, 17, 22, 27, 105
     - 17, 22, 27, 105
     - 3, 28
     - 3

Both levels drew the same mutants before and after, since the draw depends
only on the RTL.

Tests added
-----------

* ``+test=single_lane`` sends 100 hits back to back on each lane with a
  span of the whole grid, after the bursts on random entries. Such a hit
  passes every FIFO of its lane's tree at once, and no two lanes share a
  node output, so each lane must still take one hit per cycle. A FIFO that
  takes one entry every second cycle anywhere in the tree halves the burst.
  This caught ``hdn_quadrant`` mutant 28, which made the level-5 FIFO of
  splitter 3, quadrant lane 0, report full at a count of 1.
* ``+test=unequal`` walks each lane in turn through all 32 tags as the
  slowest lane. The lane sends one marker at a time, and before each one the
  other seven must stand exactly 15 markers ahead. Every lane's bit of the
  lead-limit tag mask is then needed once to stop the others. This caught
  ``hdn_top`` mutant 3, in which lane 4's copy of tag 20 was missing from the
  mask. The earlier sweep stalled a different lane at each tag and reached
  lane 4 only at tags 0, 8, 16 and 24.

The twelve runs take 5.4 s together in Verilator on one thread, against
4.8 s before. ``+test=unequal`` grew from 5,128 to 9,272 cycles and
``+test=single_lane`` from 1,646 to 2,705.

Mutant survivors
----------------

No test at the pins of ``hdn_top`` can catch the four equivalent mutants
below. The sign-off proof did not decide them within its time, so they stay
listed as survivors.

* ``hdn_top`` 22, the level-2 node E0 clipping row_lo bit 1 to zero on its
  high output. Row bits 1 and 0 lie inside one 4x4 tile. Every later
  decision reads row bit 3 (level 4) or bit 2 (level 6), and a lower row_lo
  cannot make a non-empty span empty, so no port sees a different hit.
* ``hdn_top`` 27, entry 2's write enable of one level-5 FIFO ignoring
  write_ptr bit 0. The change differs only at write_ptr = 3, and the pointer
  wraps from 2 to 0 at a depth of 3.
* ``hdn_top`` 105, the column test of span_empty stuck at 0 in one level-6
  node, and ``hdn_quadrant`` 3, col_hi bit 1 forced high in the column test
  of level 3, quadrant lane 0. Level 1 drops every hit with an empty span,
  and the clipping at each node keeps a non-empty span non-empty, so no hit
  with an empty column span reaches level 3 or 6. The partition's lane pins
  are driven only by the top's feed stages, and its bench is the top's
  testbench, so an empty span never arrives there.

One survivor changes an output only where the interface leaves it free.

* ``hdn_top`` 17, the head-entry clock gate of port 8 not opening in reset.
  ``eng_eoe`` of that port then keeps its last value (high after a marker)
  through a core reset instead of going low, until the port's next offer.
  ``eng_valid`` is low all that time, and the interface gives no value for
  ``eng_eoe`` or ``eng_data`` without ``eng_valid``, so the testbench does
  not check them. A test would need a stated reset value of ``eng_eoe`` in
  the interface specification first.

Coverage
--------

Both levels reached 100% of lines and branches before the change and after
it (``hdn_top`` 246 of 246 lines and 103 of 103 branches, ``hdn_quadrant``
43 of 43 and 32 of 32). ``coverage/uncovered.txt`` was empty at both levels,
so no ``[[coverage.exclude]]`` entry was added. Sign-off rejects an
exclusion that matches nothing.

Not covered
-----------

* The 32-bit lane hit counters never wrap in any run. At eight hits per
  cycle a wrap takes about 5.4 x 10^8 cycles, while all twelve runs together
  take about 43,000, and a counter can only be cleared, never loaded. The
  wrap is untested.
* The value of ``eng_eoe`` while ``eng_valid`` is low is unchecked, as
  given for mutant 17.
* The partition is tested only inside the top, so lane inputs that the top
  never sends (empty spans, spans at level 3 that level 1 would drop) are
  untested at its pins.
