Release 3.1, first build and sign-off
=====================================

A fresh clone of commit ``6f632a3``, with ``build/`` linked to an empty
folder, ran ``make signoff-build`` on four threads: the partition and the
top from synthesis to GDS at the 90 MHz grade, on the table SRAM views of
run record "Table SRAM views, run 1". The sign-off command then ran with
``--record`` on each of the four configurations. This was meant as the
recording build ahead of the release run. The top failed sign-off at both
grades, so no release run was made, and release 3.1 is not signed off.

Routed ECO
----------

The first build stopped in the routed ECO step. With 0.15 ns of hold margin
on every path, hold repair at ff added 793 delay cells, and legalizing them
ran 239 sites short (DPL-0038). The lane guides of lanes 0 to 3 hold the
input stages above their pins, and the lane 3 guide was 94% full after
global routing (6,108 um2 of cells in 6,520 um2), so the cells that the
repairs sized up there had nowhere to go::

  [INFO RSZ-0046] Found 1094 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 793 hold buffers.
  [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 239 sites short.

Commit ``5b89ecf`` keeps 0.11 ns on every path and 0.15 ns on paths from the
ports (the lane inputs, where sign-off had read -0.007 ns), and drops the
guides at the start of the ECO, since placement is done by then. The route
was started again from the global route database (the stages before it do
not read the ECO script, so their databases were kept). Hold repair then
added 315 and 60 cells, and the top was routed and finished in 48 minutes.

Sign-off
--------

::

  SIGNOFF PASS hdn_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS hdn_quadrant_90: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF FAIL hdn_top (not signed off): 28 passed; failed: slack, goals; not applicable: frozen, rebuilt, faults, record
  SIGNOFF FAIL hdn_top_90 (not signed off): 28 passed; failed: slack, goals; not applicable: frozen, rebuilt, faults, record

With the misses below as rows of ``tb/pending``, a second run of each top
configuration on the same layout read::

  SIGNOFF OPEN hdn_top (not signed off): 29 passed; open: slack, goals; not applicable: frozen, rebuilt, faults
  SIGNOFF OPEN hdn_top_90 (not signed off): 29 passed; open: slack, goals; not applicable: frozen, rebuilt, faults

The top's misses:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 80 MHz
     - 90 MHz
     - release 3.0, 80 / 90 MHz
   * - setup at ss
     - +0.616 ns
     - -0.293 ns, 12 endpoints, all lane 3 inputs (``hit_data[88]`` to
       ``tag_q[3]``)
     - +1.292 / +0.273 ns
   * - hold at tt and ff
     - -0.064 ns at ff, -0.037 at tt (``hit_data[90]`` to lane 3's
       ``gen_entry[0].data_q[6]``)
     - the same
     - +0.042 ns
   * - top cell area (goal 285,000 um2)
     - 285,397 um2
     - the same layout
     - 269,970 um2
   * - top own-cell power (goal 24.0 and 27.0 mW)
     - 25.98 mW
     - 29.23 mW
     - 22.71 / 25.54 mW
   * - power, sustained workload (goal 150 and 168 mW)
     - 149.35 mW
     - 167.99 mW
     - 146.08 / 164.32 mW
   * - SRAM pulse width slack at ss
     - +1.387 ns (``clk0``)
     - +0.692 ns
     - met

Everything else passed at both grades: DRC, LVS, antennas, routing, IR
drop (0.35% on VPWR), slew and capacitance, port skew (0.475 ns against
0.5 at ss), the bench's eight runs (latency 11, rate 8.0), equivalence,
crossings, mutants (27 of 30, 19 of 20) and coverage (97.4% of lines,
93.3% of branches).

Open items keyed to their items
-------------------------------

The first rows of ``tb/pending`` for the top's hold misses were keyed
``slack:hold/*``, so they covered every mode and corner. To key them to
the items that fail, the layout was built again on another machine with
the same tool versions, from the design files of commit ``62f3155`` (the
same as ``5b89ecf``'s for every stage), and signed off. The partitions'
record checks passed 16 of 16 items, and the tops' figures equal those
above. The tops' reports name four hold items, on one path::

  fail hold/shift/tt_025C_1v80: -0.03666 ns (at least 0), hit_data[90] to gen_lane[3].u_lane_in.gen_entry[0].data_q[6]$_DFF_P_/D
  fail hold/shift/ff_n40C_1v95: -0.063849 ns (at least 0), hit_data[90] to gen_lane[3].u_lane_in.gen_entry[0].data_q[6]$_DFF_P_/D
  fail hold/func/tt_025C_1v80: -0.03666 ns (at least 0), hit_data[90] to gen_lane[3].u_lane_in.gen_entry[0].data_q[6]$_DFF_P_/D
  fail hold/func/ff_n40C_1v95: -0.063849 ns (at least 0), hit_data[90] to gen_lane[3].u_lane_in.gen_entry[0].data_q[6]$_DFF_P_/D

With rows for the two ``func`` items alone, both tops read SIGNOFF FAIL
on the ``shift`` items, which the ``*`` had covered without naming them.
Each grade now has a row for each of the four items. The setup row at
90 MHz already named ``setup/func/ss_100C_1v60``. The goal rows name a
figure, which has no mode or corner. A second sign-off of the four
configurations at commit ``f65b11b`` read::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS hdn_quadrant_90: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF OPEN hdn_top (not signed off): 29 passed; open: slack, goals; not applicable: frozen, rebuilt, faults
  SIGNOFF OPEN hdn_top_90 (not signed off): 29 passed; open: slack, goals; not applicable: frozen, rebuilt, faults

A top run between the two failed the levels check, since a comment changed
in ``rtl/hdn_pkg.sv`` after the partitions' sign-off. The partitions were
signed off again before the runs above.

Path classes
------------

Worst slack of each class at ss (setup) and ff (hold), read from the top's
routed database with sign-off's parasitics and its effective constraints of
each grade (a scratch script, not part of the repository):

=============================================  =========  =========  =========
path class                                     80 MHz     90 MHz     hold, ff
=============================================  =========  =========  =========
lookup read, ``dout1`` to the span register      +1.021     +0.326     +1.549
span register to the level-1 FIFO                > +6       +5.608     +0.109
read address and enable into the SRAM            +4.007     +2.618     +0.141
AXI write into the SRAM's port 0                 +2.433     +1.044     +0.094
lane inputs into the lane stage                  +0.615     -0.294     -0.064
level-1 node to level 2                          +1.279     -0.110     +0.131
level-1 pop back to the lane buffer              +1.982     +0.593     +0.088
level-2 node to the feed stage                   +2.300     +0.911     +0.105
=============================================  =========  =========  =========

Against release 3.0 (run record "Release run 3.0"), the lookup read at 90 MHz
went from +1.637 ns on the derated kit view to +0.326 ns on the measured
views, through the span register, and the AXI write from +0.340 to
+1.044 ns. The lane inputs and the level-1 to level-2 hop lost 0.54 and
0.94 ns at 90 MHz on this layout.

Power
-----

By instance group against release 3.0's top, at 80 MHz on the same
workload (sign-off's instance power):

================================  =======  =======
group                             3.0 mW   3.1 mW
================================  =======  =======
span registers (400 flops)          0.00     1.61
clock tree buffers (not leaves)     2.78     4.23
clock tree leaves                   3.67     4.07
clock delay cells                   0.57     0.83
repair buffers                      3.51     3.16
level-1 and level-2 nodes           3.02     2.73
================================  =======  =======

The span registers and the clock tree account for 3.7 of the 3.3 mW that
the own cells grew by; the repair buffers and nodes gave back 0.65 mW.

Causes
------

* The hold miss is on a port path, which the ECO now repairs to 0.15 ns on
  its own extraction. Sign-off reads 0.21 ns less on the same path, more
  than the 0.12 ns that the ECO's margin was raised for. It was not
  diagnosed further.
* The lane 3 inputs and the level-1 hop lost slack on this layout, whose
  lane 3 guide was 94% full after global routing. This was not diagnosed
  further.
* Area and own-cell power grew with the span registers, their taps and the
  hold cells. The span registers would go with the planned change of the
  specification's section "Planned change: table SRAM ports at half rate".

These misses were not fixed in this release, because the layout-extracted
SRAM netlist showed that the half-cycle read itself fails at ss (run record
"Table SRAM views, run 1", section Layout-extracted netlist), so the lookup
must change before the top is built again.

Not run
-------

The release run (``make signoff`` from a clean checkout) was not made. The
project's own checks ran on this build with ``make -k checks``; their result
is given in the README.
