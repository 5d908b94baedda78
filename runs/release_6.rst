Release run 2.0, second
=======================

``make signoff`` from a clean checkout: a fresh clone of commit ``f62586e``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and the top from synthesis to GDS, ran the sign-off command on
both, then the project's own checks, and exited 2 after 29 minutes (1,755 s).
This run replaces the release run at ``0022cd3`` (runs/release_5.rst): the
spare groups now stand at fixed places, the routed ECO checks the clock
drivers again, and the bench holds the alignment's enable-edge cases.

Verdicts::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL hdn_top (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, faults
    fail power_mw: 148.01 (at most 146) [open]
    fail cell_area_um2: 2.7732e+05 (at most 2.7e+05) [open]
    fail top_cells_power_mw: 24.73 (at most 22.7) [open]
    fail cell_area_um2: 2.7732e+05, recorded as 2.5207e+05 (within 5.04e+03)
    fail synth_cells: 14207, recorded as 12740 (within 255)
    fail top_cells_power_mw: 24.73, recorded as 22.368 (within 0.447)
    fail wire_length_um: 2.2944e+06, recorded as 2.1152e+06 (within 4.23e+04)

The goals are the three pending rows of ``signoff/pending``, so sign-off
reports them open. The ``record`` check compared the top with release 1.2's
recorded figures, which the release 2.0 RTL and spares move by design; the
figures were then recorded from this run's layouts (below). Every other check
of the top passed: the bench (12 runs), coverage, mutants, gate simulation,
setup, hold, electrical, DRC, LVS, antennas, routing, power grid and IR drop.

Figures
-------

=======================================  ============  ============  ============
figure                                   2.0 at        2.0 at        1.3 at
                                         ``f62586e``   ``0022cd3``   ``a8365cc``
=======================================  ============  ============  ============
top setup slack at ss (ns)               +0.574        +1.096        +0.405
top hold slack, worst corner (ns)        +0.048        +0.043        +0.045
top cell area, spares included (um2)     277,321       284,326       253,977
top own-cell power (mW)                  24.73         24.56         22.54
top clock power (mW)                     10.67         10.27
power, sustained workload (mW)           148.01        147.83        145.82
synthesized top cells                    14,207        14,207        12,870
top wire length (mm)                     2,294         2,310
flat skew ss / tt / ff (ns)              0.646 /       0.457 /       0.547 /
                                         0.412 /       0.272 /       0.323 /
                                         0.298         0.195         0.207
clock delay cells on the top's clocks    101           98            91
worst clock slew at ss (ns)              0.214         0.214         0.229
spare cells, farthest flop (um)          988, 179.8    988, 206.1
=======================================  ============  ============  ============

The partition is release 1.2's and reads the same in all three runs: setup
+0.156 ns, hold +0.138 ns, 181,090 um2 of cells, 5.93 mW.

Flat skew grew from 0.457 to 0.646 ns at ss with the new places of the spare
groups. The earliest register is a level-1 FIFO entry of node 0 (5.556 ns)
and the latest pin the clock pin of lane 6's table SRAM (6.202 ns). It stays
within the specification's 0.8 ns.

Own checks
----------

========================  ==================================================  ======
check                     result                                              status
========================  ==================================================  ======
flat timing               func and shift, ss and ff; budget set met by        pass
                          every copy (least margin 0.029 ns, eng_data
                          minimum at ff)
flat skew                 0.646 ns at ss, 0.412 at tt, 0.298 at ff            pass
clock delay cells         101 on the top's clock networks (limit 150)         pass
clock slew                worst 0.214 ns at ss (limit 0.23), 31,994 pins      pass
north-edge order,         1,984 pins in order; four copies as the abstract    pass
partition pins
four-state check          0 unknown in 1,881 samples, RTL and netlist         pass
stacked IR drop           at most 0.129% against 3%                           pass
scan shift                21 chains, 23,783 flops, every bit checked          pass
spare cells               988 cells in 52 groups, 1.92% of 51,564 cells;      pass
                          farthest flop 179.8 um, widest group 19.1 um
========================  ==================================================  ======

Record, hand-off and failing inputs
-----------------------------------

Then, on the same layouts, ``signoff run --record`` wrote each level's
figures to ``runs/signoff.csv``::

  SIGNOFF PASS hdn_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN hdn_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

``make handoff`` collected the 24 hand-off views of both levels with their
checksums. The partition's views are release 1.2's: every file has release
1.2's checksum but the GDS, whose records differ only in their dates (the
final DEF is the same byte for byte). The top's views::

  47147dfaa4697418832a229bece5a0b572a6ae0189a283a953bce8b248a97b90  hdn_top/hdn_top.gds
  fa87fb17aa08f1bc9a44db11bf5866847a1c1ff2dcc8c123a7e949500c763292  hdn_top/hdn_top.lef
  7fceb29d6e4f3a08b148db41b3d361491df314354a7d52a3726145a47820ea50  hdn_top/hdn_top.v
  c6f26dbe24aad7d8e8d01be1ed560ce635091daf81f2eaea9314d7c1966ff10f  hdn_top/hdn_top_slow.lib
  1606006a224d355396f208c9f458cfccd011d64048d20360e877d3d38da03189  hdn_top/hdn_top_typical.lib
  6c96d0fdf92860cbfa44920282055b85d4705cf4f8449d31eb27e3e4f0a73e0f  hdn_top/hdn_top_fast.lib

``make -k checks-fail`` exited 0: each own check failed on its
bad input (a cut scan chain at each level, a moved partition pin, a hand-off
netlist with a tap cell, tightened constraints or limits for flat timing,
skew, clock delay cells and clock slew, swapped engine pins, a lane ready
that resets to an unknown, a stacked drop limit, a cut spare group).
CI (``.ci/run`` with an empty HOME, a fresh clone of ``a7ae699``) passed in
10.8 minutes, beside the record runs and ``make model`` on the same machine.
``make model`` passed at ``a7ae699``: five runs of the enable rules in 108 to
173 s each, and five counterexample runs that fail as they must.

The first clean run of this release's flow
------------------------------------------

A clean ``make signoff`` at ``e008500`` (27 minutes) gave the same verdicts,
but the own clock slew check failed at ss: 9 pins at up to 0.252 ns behind
the lane-mouth trunk tap and one of the ECO's own clock buffers, each a
``clkbuf_16`` driving 0.15 pF of routed load. The ECO's buffering had skipped
the trunk taps and did not look at its own buffers again. Commit ``f62586e``
checks the clock drivers once more on the routed wires, taps and the ECO's
buffers included, and ends the ECO with one more slew round after the antenna
rounds, because the first fix left one rerouted flop net at 1.09 ns.
