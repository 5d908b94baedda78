Release run 2.0, third
======================

``make signoff`` from a clean checkout: a fresh clone of commit ``86f5b1c``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and the top from synthesis to GDS, ran the sign-off command on
both, then the project's own checks, and exited 0 after 22 minutes (1,343 s).
This run replaces the release run at ``f62586e`` (runs/release_6.rst). It
holds the fifth attempt at the top's goals (runs/top_power_3.rst): the data
slew limit, the SRAM input limit, the partitions' clock offset, named tree
cells, the smaller delay step and the counters' clock gates, with the bench
cases of the counters and of two alignment corners.

Verdicts::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in the same run.

Figures
-------

=======================================  ============  ============  ============
figure                                   2.0 at        2.0 at        1.3 at
                                         ``86f5b1c``   ``f62586e``   ``a8365cc``
=======================================  ============  ============  ============
top setup slack at ss (ns)               +0.144        +0.574        +0.405
top hold slack, worst corner (ns)        +0.092        +0.048        +0.045
top cell area, spares included (um2)     259,725       277,321       253,977
top own-cell power (mW)                  22.59         24.73         22.54
power, sustained workload (mW)           145.84        148.01        145.82
synthesized top cells                    14,041        14,207        12,870
top wire length (mm)                     2,278         2,294
flat skew ss / tt / ff (ns)              0.573 /       0.646 /       0.547 /
                                         0.346 /       0.412 /       0.323 /
                                         0.245         0.298         0.207
clock delay cells on the top's clocks    99            101           91
worst clock slew at ss (ns)              0.222         0.214         0.229
worst SRAM input slew at ss (ns)         0.371
spare cells, farthest flop (um)          988, 179.0    988, 179.8
=======================================  ============  ============  ============

The partition is release 1.2's and reads the same: setup +0.156 ns, hold
+0.138 ns, 181,090 um2 of cells, 5.93 mW.

The top's worst setup path is now a lane input, ``hit_data[85]`` into lane
3's ``tag_q[3]`` (+0.144 ns at ss), since the lane inputs' fan-out sees the
slower edges that the 1.5 ns data slew limit allows. The worst hold is a lane
4 input at ff, as in every release.

Own checks
----------

========================  ==================================================  ======
check                     result                                              status
========================  ==================================================  ======
flat timing               func and shift, ss and ff; budget set met by        pass
                          every copy (least margin 0.011 ns, eng_data
                          minimum at ff; least maximum 0.756 ns,
                          lane_ready at ss)
flat skew                 0.573 ns at ss, 0.346 at tt, 0.245 at ff            pass
clock delay cells         99 on the top's clock networks (limit 150)          pass
clock slew                worst 0.222 ns at ss (limit 0.23), 32,212 pins;     pass
                          SRAM inputs worst 0.371 ns (limit 0.75), 456 pins
north-edge order,         1,984 pins in order; four copies as the abstract    pass
partition pins
four-state check          0 unknown in 1,881 samples, RTL and netlist         pass
stacked IR drop           at most 0.129% against 3%                           pass
scan shift                21 chains, 23,783 flops, every bit checked          pass
spare cells               988 cells in 52 groups, 2.01% of 49,243 cells;      pass
                          farthest flop 179.0 um, widest group 20.2 um
========================  ==================================================  ======

Hand-off and failing inputs
---------------------------

``make handoff`` collected the 24 hand-off views with their checksums. The
partition's views are release 1.2's (every checksum but the GDS, whose
records differ only in their dates). The top's views::

  93d2f5a119e2c7bedda1177b94f153bbb78d189fb71263fa34d75418e979efe1  hdn_top/hdn_top.gds
  55d710a87d6fde067e0147c57a7417312862de2388a52bef2dededc85dab7726  hdn_top/hdn_top.lef
  e9172de3e40598df6cdd6747b24dceab00940eab7a7c355e74d93f189f557a02  hdn_top/hdn_top.v
  6984fc8991189e73582cae5320072b922ee9d9a86e212b1f08a127f7d53b9420  hdn_top/hdn_top_slow.lib
  50521b27b095a3c53b932112f57ca21514974de50971fdf629b26f935414d93f  hdn_top/hdn_top_typical.lib
  9ae05c36434167b591ecbebb33f1019e2e4bf91ca0b310498d4978243f9adfac  hdn_top/hdn_top_fast.lib

``make -k checks-fail`` exited 0: each own check failed on its bad input,
the SRAM input item of the clock slew check at a limit of 0.1 ns among them
(445 of 456 pins over).

The runs before it
------------------

The first clean run of the new flow, at ``127f52e`` (22 minutes), failed
the top's LVS on one short::

  fail shorts: 1 shorts: clknet_leaf_1_gen_lane_4__u_lane_in__002_
    [clkbuf_leaf_1_gen_lane_4__u_lane_in__002_/X (696.44, 417.52)]
    with the inside of clkbuf_leaf_1_gen_lane_4__u_lane_in__002_ (a_361_47#)

The cell was ``sky130_fd_sc_hd__probe_p_8``, which the tree builder had taken
for a gated tree's leaf buffer although the platform bars it, and whose metal
lies on every layer. The tree passes now name their cells (commit
``183dbf9``). That run met the area goal and missed the power goals (23.705
mW of own cells, 146.96 mW), which the counters' clock gates and the smaller
delay step then met.

The second, at ``fcb49d7`` (24 minutes), passed every check of both levels
but two of the top: ``goals``, because the three rows of ``signoff/pending``
had nothing left under them and sign-off asks for such rows to be removed,
and ``record``, against release 2.0's first recorded figures. The rows were
removed, and ``signoff run --record`` on that run's layouts renewed
``runs/signoff.csv`` (both levels SIGNOFF PASS). This run, at the commit
that holds both, rebuilt the same layouts: its figures equal the recorded
ones.

On the same clone, ``make model`` passed in 15 minutes: six runs found no
error in 27 to 140 s each, and the five counterexample runs failed as they
must. ``make sim`` and ``make sim-verilator`` passed all 12 bench runs in
each simulator, and the counter wrap run in both. CI (``.ci/run`` with an
empty HOME, a fresh clone of ``86f5b1c``) passed in 8.8 minutes.
