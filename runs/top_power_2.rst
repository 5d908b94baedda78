hdn_top power, area and spare reach, run 2
==========================================

The release run of release 2.0 (commit ``0022cd3``, runs/release_5.rst) missed
the top's area and power goals and failed the spare reach check on one flop.
These runs decided the third attempt at the goals and the fix of the spare
reach. Each trial started from that release run's databases: the partition's
views unchanged, the top rerun from its placement (or from its floorplan where
placement changed) to the final layout, on four threads.

Method
------

* Area at global route and on the final layout: the standard cells without
  fill and taps, read from the database.
* Power at global route: the flow's own power report at tt on global-route
  estimates, with every input toggling at 0.1 a clock. It serves only to
  compare trials; the sign-off figure takes the workload's activity.
* Sign-off power (``signoff run --only power``) on the final layouts of the
  two trials kept for the choice, and a whole sign-off of the top on the
  chosen one.

Trials
------

Setup and hold are the flow's figures at global route (ss and ff).

.. list-table:: Trials on the top
   :header-rows: 1

   * - run
     - change
     - area at global route (um2)
     - power estimate (mW)
     - setup (ns)
     - hold (ns)
     - final area (um2)
     - sign-off own-cell power (mW)
   * - base
     - release run of release 2.0
     - 282,652
     - 18.42
     - +0.463
     - +0.003
     - 284,326
     - 24.56
   * - V1
     - setup repair after the tree limited to changes of a few cells on failing paths
     - 284,833
     - 18.58
     -
     -
     -
     -
   * - V2
     - setup slack beyond the target given to area and power, from placement on
     - 283,552
     - 16.63
     - -3.221
     - +0.041
     - 285,852
     -
   * - V2b
     - as V2, from the clock tree on only
     - 277,811
     - 18.16
     - +0.125
     - +0.004
     - 279,427
     -
   * - V3
     - spare groups fixed at legal places
     - 275,383
     - 18.70
     - +0.392
     - -0.005
     - 277,221
     - 24.69
   * - V4
     - V3 with V2b
     - 276,718
     - 18.51
     - +0.258
     - +0.004
     - 278,692
     - 24.57
   * - V7
     - the release flow of ``f62586e`` with the timing-driven placement's
       repair not kept (``GPL_KEEP_OVERFLOW = 0``)
     - 273,781
     - 16.73
     - +0.319
     - +0.052
     - 275,738
     - 24.40

V1 left one path of a level-1 FIFO 12.4 ns short after the tree (the repair
that sizes all cells together had closed it in the base run) and grew the
area; it was stopped at global route.

V2 gave slack to area and power in timing-driven placement too. The lane 0
input buffers then stood far from their pins: ``hit_data[4]`` drove 0.63 pF
with a 4.7 ns slew, and the lane's ready path missed by 3.2 ns. Its power
estimate (-1.8 mW) is that of a layout that fails timing.

V2b, the same from the clock tree on, saved 4,900 um2 of area and 0.26 mW by
the estimate, within the spread that other trials show without it: V3, whose
only change is the spares' places, saved 7,100 um2. V4 against V3 gave
-0.12 mW of own-cell power at sign-off and +1,470 um2. The setting was not
kept: its gain is smaller than the spread between placements.

V7 came after the release run of ``f62586e`` (runs/release_6.rst). Timing-driven
placement had kept the buffers and sizes of its own repair passes, 36,838 um2
(+24.9%) in its first pass, and these were most of the 6,000 ``rebuffer``
cells. With them left out, the repair after placement inserted 3,469 buffers
where they were needed. The whole sign-off of the top on V7 passed its 29
checks (setup +0.262 ns, hold +0.070 ns, own-cell power 24.40 mW, cell area
275,738 um2), but two own checks failed: the budget set's minimum at ss on
``u_quadrant_0``'s engine outputs (-0.010 ns on ``eng_data``, ``eng_eoe``
and ``eng_valid``), and the spare reach (two flops of lane 5's lookup up to
253.3 um from a whole group, since the flops moved after the groups were
placed). It gained 0.33 mW and 1,600 um2 against the release run, neither
near the goals, and was not taken into the release.

Spare reach
-----------

In the release run legalization spread spare group g03 to 69.9 um about its
site, and one flop ended 206.1 um from a whole group. From V3 on each group
is laid out in three rows at free legal places (clear of the taps, a site
free either side of the tie cell) and fixed there. On V3's final layout
``make check-spares`` passes: the widest group spans 19.1 um about its site
and the farthest flop is 179.8 um from a whole group
(``gen_lane[2].u_lookup.flight_hit_q[10]``).

Whole sign-off of V3 (the flow of commit ``f2ef909``): 29 checks pass, among
them bench, coverage, mutants, gate simulation, DRC, LVS, antennas and IR;
setup +0.576 ns, hold +0.048 ns (goal +0.030 met), cell area 277,221 um2,
own-cell power 24.69 mW, power 147.97 mW. The goals stay open (pending) and
``record`` fails against release 1.2's recorded figures.

Where the power goes
--------------------

Sign-off's power run of V3, grouped by instance name:

==========================================  =====  =====
group                                       cells  mW
==========================================  =====  =====
tree cells below the taps (not leaves)        421   3.89
trunk cells, ``clkbuf_16``                     75   1.89
tree leaves (buffers and inverters)           661   3.42
clock delay cells                             101   0.79
clock gates                                   224   0.63
==========================================  =====  =====

The clock network is 10.6 mW of the 24.7 mW. On the release run's layout,
3,584 of the top's 4,623 registers sit behind clock gates; the other 1,039
are the lane stages' and lookups' (464), the AXI slave's (284, at half the
rate), the alignment's (157), the nodes' and feed stages' control (128) and
the reset synchronizers (6). Gating them is an RTL change with its own
review, bench and proof, and was not tried.

Conclusion
----------

The third attempt at the area and power goals (slack given to area and
power) gained less than the run-to-run spread and was not kept. A fourth,
after the release run (V7), gained 0.33 mW and 1,600 um2 but failed two own
checks and was not taken. The goals
stay open with their best figures (area 274,540 um2 in v17, 277,221 um2 in
V3; own-cell power 23.76 mW in v17) in signoff/pending. The spare reach fix
is kept (commit ``f2ef909``).
