Release run 1.2
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``235c2c8``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and the top from synthesis to GDS, ran the sign-off command on
each level, then the project's own checks, and exited 0. It took 36 minutes.

Verdicts::

    SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.2 changes the top's clock balance and its repair margins (see
hdn_top power and area, run 1). The partition is built from the same files as
in release 1.1, and its views and sign-off figures are the same. Before this
run, sign-off was run with ``--record`` on a build of the same commit's
scripts, which renewed ``runs/signoff.csv``. The release run gave the same
top DEF, and its record check passed on all 17 figures.

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - figure
     - release 1.1 (``bc0ecb4``)
     - release 1.2 (``235c2c8``)
   * - setup slack, worst over modes and corners
     - +0.729 ns
     - +0.409 ns
   * - hold slack, worst over modes and corners
     - +0.098 ns
     - +0.015 ns (a lane input at ff)
   * - port skew at ss
     - 0.276 ns of 0.5 (``clk``), 0.585 ns of 0.75 (``s_axi_aclk``)
     - 0.358 ns of 0.5 (``clk``), 0.109 ns of 0.75 (``s_axi_aclk``)
   * - standard-cell area (``cell_area_um2``), goal 270,000 um2
     - 296,831 um2
     - 252,067 um2
   * - power on the workload at tt, goal 146 mW
     - 151.4 mW
     - 145.6 mW
   * - the top's own cells, goal 22.7 mW
     - 28.1 mW
     - 22.37 mW
   * - wire length
     - 2.164 m
     - 2.115 m
   * - static drop
     - 0.350% VPWR, 0.333% VGND
     - 0.336% VPWR, 0.325% VGND
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - routing rules, DRC, LVS, antennas
     - clean
     - clean

The power figure is made of the top's own cells (22.37 mW), the SRAMs'
Liberty power on the workload (35.55 mW), sign-off's allowance of 8 mW for
each SRAM on top of that (64 mW), and the four partitions (4 x 5.93 mW).
The partition's figures are those of release 1.1: setup +0.156 ns, hold
+0.138 ns, 5.93 mW.

Own checks, ``make -k checks`` in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - clock delay cells on the top's clock networks, target 150
     - 772 (counted afterwards by the same check)
     - 91, pass
   * - flat clock skew, SRAM pins counted, limit 0.8 ns
     - 0.519 / 0.326 / 0.244 ns at ss / tt / ff
     - 0.544 / 0.322 / 0.206 ns, pass
   * - mean clock arrival at ss / tt / ff
     - 5.915 / 3.301 / 2.209 ns
     - 5.435 / 3.033 / 2.032 ns
   * - flat clock slew, every clock pin, 0.23 ns
     - at most 0.214 / 0.137 / 0.104 ns
     - at most 0.214 / 0.137 / 0.104 ns (a partition pin), pass
   * - flat timing, func and shift, ss and ff
     - setup +0.719 ns (ss), hold +0.098 ns (ff)
     - setup +0.413 ns (ss), hold +0.029 ns (ff), pass
   * - budget set, every group in every copy
     - least margins 0.354 ns (``eng_data`` maximum, ss), 0.066 ns
       (``lane_valid`` minimum, ff)
     - least margins 1.17 ns (``eng_ready`` maximum, ss), 0.035 ns
       (``eng_data`` minimum, ff), 0.14 ns on inputs (``eng_ready``
       minimum, ff), pass
   * - partition clock, top scan (21 chains, 23,689 flops), north-edge
       order, partition pins, four-state outputs
     - pass
     - pass
   * - stacked static drop
     - at most 0.134%
     - at most 0.129%, pass

In the release clone, ``make handoff`` collected 24 views of both levels,
``make top-routed-timing`` gave the lookup read slack (2.18 ns at ss, an
estimate on the typical-only SRAM model), and the layout pictures of the
README were drawn from this run's GDS and DEF. In the same clone afterwards,
``make checks-fail`` saw every check fail on its bad input (the new delay-cell
count among them, at a limit of 10), and the abstract check passed on the
release abstract (248 lane pin shapes touch the notch edges).

Lines of the top's sign-off run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
          port_skew/func/ss_100C_1v60/clk         0.35819 ns (at most 0.5), mean 5.438
          port_skew/func/ss_100C_1v60/s_axi_aclk  0.10914 ns (at most 0.75)
    PASS  ir           2 of 2 items passed
          drop/VPWR  0.336 % (at most 2)
          drop/VGND  0.32533 % (at most 2)
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    figures: cell_area_um2=2.5207e+05 power_mw=145.65 setup_slack_ns=0.40868
             hold_slack_ns=0.015467 top_cells_power_mw=22.368

What got worse, within the limits: setup slack at the top (+0.729 to
+0.409 ns), hold slack (+0.098 to +0.015 ns, at the lane 4 inputs, whose
registers arrive after the register that the port budgets count from), the
``clk`` port skew (0.276 to 0.358 ns), flat skew at ss (0.519 to
0.544 ns) and the least minimum margin of the budget set (0.066 to
0.035 ns, now on an output). The power goal is met by 0.33 mW.

Not run in this release run: ``make model`` (outside CI by design), the
typical corner in flat timing, and metal fill, so density was not checked.
