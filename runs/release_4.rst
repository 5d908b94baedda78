Release run 1.3
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``a8365cc``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and release 1.2's top from synthesis to GDS, then the lane enable
ECO on that top's routed database, ran the sign-off command on the
partition, the released top and the ECO, then the project's own checks on
the ECO's layout, and exited 0. It took 50 minutes.

Verdicts::

    SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN hdn_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

The ECO is open on one goal of its own, which stands in ``signoff/pending``::

    goals nets_rerouted fail 1116 (at most 1000)

Every other check of the ECO passes, its frozen comparison with the base
included (pins, outline, pin order, placement and clock tree unchanged but
for the listed exceptions), and its equivalence and RTL checks against the
changed RTL. The released top gives the same figures as in release 1.2, and
both record checks passed on 18 figures (the ECO's against figures recorded
from a build of the same scripts before its last slew round). CI
(``.ci/run`` with an empty ``HOME``, in a second clone of ``a8365cc``)
passed in 25 minutes.

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - figure
     - release 1.2 (``hdn_top``)
     - release 1.3 (``hdn_top_eco``)
   * - setup slack, worst over modes and corners
     - +0.409 ns
     - +0.405 ns
   * - hold slack, worst over modes and corners
     - +0.015 ns (``hit_data[125]``, lane 4, ff)
     - +0.045 ns (``hit_data[137]``, lane 4, ff)
   * - port skew at ss
     - 0.358 ns of 0.5 (``clk``), 0.109 ns of 0.75 (``s_axi_aclk``)
     - 0.357 ns of 0.5 (``clk``), 0.102 ns of 0.75 (``s_axi_aclk``)
   * - standard-cell area, goal 270,000 um2
     - 252,067 um2
     - 253,977 um2
   * - power on the workload at tt, goal 146 mW
     - 145.65 mW
     - 145.82 mW
   * - the top's own cells, goal 22.7 mW
     - 22.37 mW
     - 22.54 mW
   * - wire length
     - 2.115 m
     - 2.160 m
   * - static drop
     - 0.336% VPWR, 0.325% VGND
     - 0.336% VPWR, 0.326% VGND
   * - mutants, all and control; coverage
     - 27 of 30, 19 of 20; 100%
     - 27 of 30, 19 of 20; 100% (263 lines, 109 branches)
   * - routing rules, DRC, LVS, antennas
     - clean
     - clean

.. list-table:: The ECO's own figures (frozen check)
   :header-rows: 1

   * - figure
     - target
     - release 1.3
   * - base cells moved, resized
     - 0
     - 0, 0
   * - cells added (patch 174, repair 123)
     - 300 or fewer
     - 297
   * - cells removed
     -
     - 81
   * - nets rerouted
     - 1,000 or fewer
     - 1,116 (missed)

The patch created 142 gates and 32 scan flops, moved 57 register inputs to
new cones, reused 29 nets of the base and removed 81 cells that nothing read
any more. Repair added 123 cells: 18 hold cells and 98 slew and load
buffers in its first round, 5 buffers in the last slew round, and the
antenna repair's diodes (2 left in the count).

Own checks on the ECO's layout (``make checks``), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - flat setup, hold (ss, ff)
     - +0.413 ns, +0.029 ns
     - +0.413 ns, +0.057 ns
   * - budget set, least margin of a maximum, of a minimum
     - 1.17 ns, 0.035 ns
     - 1.17 ns (``eng_ready``, ss), 0.035 ns (``eng_data``, ff)
   * - flat clock skew at ss, tt, ff
     - 0.544, 0.322, 0.206 ns
     - 0.547, 0.323, 0.207 ns
   * - delay cells on the top's clock networks
     - 91
     - 91
   * - clock slew at every clock pin, worst at ss
     - 0.214 ns
     - 0.229 ns of 0.23 (a new lane 7 entry flop)
   * - scan: top chains 16 to 20, all flops
     - 1,105, 1,105, 1,105, 1,106, 108; 23,689
     - 1,107, 1,116, 1,115, 1,107, 116; 23,721
   * - stacked drop, worst copy
     - 0.129%
     - 0.129%
   * - four-state check, RTL and netlist; north pins; partition pins
     - pass
     - pass

What got worse
--------------

* Clock slew: the new flop of lane 7's entry 1 sits about 140 um from its
  gate's other sinks, and its pin reads 0.229 ns at ss against the
  constraints' 0.23 ns (sign-off's own clock slew at tt: 134 ps of 150).
  The other sinks on that gate arrive 0.15 ns later at ss than in release
  1.2 (``make eco-clock-report``).
* Flat skew grew by 3 ps at ss; the latest sink is still a lane 5 entry.
* Power rose by 0.17 mW, all in the top's own cells, leaving 0.16 mW of the
  own-cell goal and 0.18 mW of the power goal.

Hold at the lane inputs improved, from +0.015 to +0.045 ns, because the
ECO's hold repair to 0.08 ns on our extraction reached the thin lane 4 ends.

After the run, on the same build: ``make checks-fail`` exited 0 (every own
check fails on its bad input, the clock delay-cell count at a limit of 10
included); ``make handoff`` wrote the 24 hand-off views, the top's from the
ECO, and the ECO's abstract passed the notch and outline check; the
partition pin check passed on the ECO's layout; and ``make sim`` with the
ECO's design description passed all twelve bench runs and the counter wrap
run in the project's simulator (sign-off ran them in Verilator).

Then sign-off ran once more on the ECO with ``--record`` on the same
layouts and renewed its rows of ``runs/signoff.csv`` (the same verdict, 30
checks passed and the net target open).

Not run in this release: gate-level simulation of the bench beyond
sign-off's own ``gatesim``, and metal fill (as before).
