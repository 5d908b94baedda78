Release run 1.1
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``bc0ecb4``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and the top from synthesis to GDS, ran the sign-off command on
each level, then the project's own checks, and exited 0. It took
35 minutes, with the record runs below beside it.

Verdicts::

    SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 (see Release run 1.0) left the top's routing check open on 17
spacing items at the notch edges. They were wires of ours within wide-metal
spacing of the notch, and commit ``92d9205`` routes the top so that every
wire keeps that spacing while the lane pins still touch the notch edges
(see hdn_top routing at the notch edges, run 1). A clean run at ``92d9205`` (25 minutes) gave the
same two verdicts, the same top DEF and the same sign-off figures as this one,
apart from simulation times. Commit ``bc0ecb4`` then changed
only the testbench's final drain, which lets ``+test=random +seed=2`` pass
and leaves the seed that sign-off runs unchanged.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``hdn_quadrant``
     - ``hdn_top``
   * - setup slack, worst over modes and corners
     - +0.156 ns
     - +0.729 ns
   * - hold slack, worst over modes and corners
     - +0.138 ns
     - +0.098 ns
   * - port skew at ss
     - 0.105 ns of 0.3
     - 0.276 ns of 0.5 (``clk``), 0.585 ns of 0.75 (``s_axi_aclk``)
   * - utilization
     - 50.0%
     -
   * - cells after synthesis
     - 10,171
     - 12,740
   * - power, workload at tt
     - 5.93 mW
     - 151.4 mW, partitions included
   * - static drop
     - 0.005%
     - 0.350% VPWR, 0.333% VGND
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - routing rules
     - clean
     - clean (17 items at the notch edges in release 1.0)

Own checks, ``make -k checks`` in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition clock (slew, gates, insertion)
     - pass, insertion 2.329 ns at ss against 2.25 +- 0.1
   * - partition scan, 4 chains
     - pass
   * - top scan, 21 chains through the flat netlist
     - pass, 23,689 flops
   * - flat timing, func and shift, ss and ff
     - pass: setup and hold everywhere (func ss +0.719 / +0.456 ns, ff hold
       +0.098 ns), and every group of the budget set met by every copy
       (least margins 0.354 ns on the ``eng_data`` maximum at ss and
       0.066 ns on the ``lane_valid`` minimum at ff)
   * - flat clock skew, SRAM pins counted
     - pass: 0.519 ns at ss, 0.326 ns at tt, 0.244 ns at ff
   * - flat clock slew, every clock pin
     - pass: at most 0.214 ns at ss, 0.137 ns at tt, 0.104 ns at ff
   * - north-edge order
     - pass, 1,984 pins in the published order
   * - partition pins of the four copies
     - pass, identical and under the top's engine pins
   * - four-state control outputs
     - pass on the RTL and on the flat netlist
   * - stacked static drop
     - pass, at most 0.134% of 3%

In the clone of ``92d9205``, ``make checks-fail`` saw every check fail on
its bad input, ``make handoff`` collected 24 views of both levels, and the
abstract check passed on the release abstract (248 lane pin shapes touch the
notch edges) and failed on the unclipped one, as it must. Sign-off was then
run with ``--record`` on that clone's layouts, which renewed
``runs/signoff.csv``, and ``make top-routed-timing`` gave the lookup read
slack of the specification (2.13 ns at ss, an estimate). The layout pictures
of the README were drawn from this run's GDS and DEF.

Lines of the top's sign-off run, with the items read from its report::

    PASS  slack        36 of 36 items passed, 421 s
    PASS  routing      6 of 6 items passed, 462 s
    PASS  clocks       16 of 16 items passed, 511 s
          port_skew/func/ss_100C_1v60/clk         0.27612 ns (at most 0.5)
          port_skew/func/ss_100C_1v60/s_axi_aclk  0.58457 ns (at most 0.75)
    PASS  mutants      2 of 2 items passed, 666 s
          all      90 % (at least 85), 27 of 30 caught
          control  95 % (at least 70), 19 of 20 caught
    PASS  ir           2 of 2 items passed, 870 s
          drop/VPWR  0.35 % (at most 2)
          drop/VGND  0.33283 % (at most 2)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Not run in this release run: ``make model`` (outside CI by design), the
typical corner in flat timing, and metal fill, so density was not checked.
