Release run 3.0
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``3057314``
with ``build/`` linked to an empty folder, on four threads. It built the
partition and the top once, at the 90 MHz grade, from synthesis to GDS, ran
the sign-off command on ``hdn_quadrant``, ``hdn_quadrant_90``, ``hdn_top``
and ``hdn_top_90``, then the project's own checks at both grades, and
exited 0 after 40 minutes (2,423 s).

Verdicts::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS hdn_quadrant_90: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS hdn_top_90: 31 passed; not applicable: frozen, rebuilt, faults

The run's record check compared every main figure with ``runs/signoff.csv``,
which was renewed with ``--record`` on the same design files before the run,
and every figure of the four reports equals that earlier run's (a build of
the same files gives the same DEF and netlists; only the GDS header dates
differ).

Every own check passed in the same run: scan shift of the partition's 4
chains and of the top's 21 chains (23,783 flops), the partition's clock
checks, flat timing at both grades in ``func`` and ``shift`` at ss and ff
with both budget sets and the bound between them, flat skew, clock slew and
delay cells, north-edge order, the four-state check on the RTL and the
netlists, the stacked drop at both grades, partition pins, and the spares.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 80 MHz
     - 90 MHz
     - 2.1 at 80 MHz
   * - partition setup at ss, hold at ff (ns)
     - +0.162, +0.122
     - +0.123, +0.122
     - +0.156, +0.138
   * - top setup at ss (ns)
     - +1.292
     - +0.273
     - +0.145
   * - top hold at ff (ns)
     - +0.042
     - +0.042
     - +0.092
   * - flat setup at ss (ns)
     - +1.155
     - +0.246
     - +0.070
   * - flat hold at ss, ff (ns)
     - +0.371, +0.065
     - +0.371, +0.065
     - +0.396, +0.092
   * - budget set, least margin of a maximum, of a minimum (ns)
     - 0.410, 0.050
     - 0.110, 0.050
     - 0.756, 0.021
   * - power on the workload (mW)
     - 146.08
     - 164.32
     - 145.87
   * - the top's own cells (mW)
     - 22.71
     - 25.54
     - 22.62
   * - one partition copy (mW)
     - 5.96
     - 6.71
     - 5.93
   * - top cell area (um2)
     - 269,970
     - the same layout
     - 259,725
   * - partition utilization
     - 49.4%
     - the same layout
     - 50.0%
   * - flat skew at ss, tt, ff (ns)
     - 0.558, 0.326, 0.233
     - the same tree
     - 0.574, 0.346, 0.246
   * - clock slew at ss (ns), clock delay cells
     - 0.215, 107
     - the same tree
     - 0.225, 99
   * - stacked drop
     - 0.130%
     - 0.146%
     - 0.129%
   * - mutants, coverage
     - 27 of 30, 19 of 20; 97.3% of lines, 93.3% of branches
     - not run
     - 27, 19; 97.3%, 93.1%

Path classes
------------

Flat timing at ss on sign-off's extracted parasitics of both levels, worst
path of each class that the grade's plan named (run record "90 MHz trial of
both levels"):

=============================================  =========  =========
path class                                     80 MHz     90 MHz
=============================================  =========  =========
lane inputs into the lane stage                  +1.155     +0.246
AXI slave into the SRAMs' write port             +1.729     +0.340
level-1 node to level 2                          +2.218     +0.829
node decisions inside the partition              +2.419     +1.030
level-2 node to the feed stage                   +2.562     +1.173
level-1 pop back to the lane buffer              +2.574     +1.185
lookup read, SRAM data to the level-1 FIFO       +2.331     +1.637
engine outputs                                   +4.616     +3.777
feed run into the partitions                     +5.589     +4.200
=============================================  =========  =========

Worst paths
-----------

``hdn_top_90``, setup at ss (sign-off's report, cut)::

  Startpoint: u_align.target_q[1]$_SDFFE_PP0P_
  Endpoint: gen_lane[3].u_lane_in.hit_ready_q$_SDFF_PP0_
       5.8814 ^ u_align.target_q[1]$_SDFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
       6.7281 ^ u_align.target_q[1]$_SDFFE_PP0P_/Q
       7.5627 ^ rebuffer2634/Y (sky130_fd_sc_hd__inv_4), fanout 9
       9.3595 ^ _08720_/X (sky130_fd_sc_hd__and2b_2), fanout 10
      12.3833 ^ _08732_/Y (sky130_fd_sc_hd__inv_2), fanout 6
      16.0759 ^ gen_lane[3].u_lane_in.hit_ready_q$_SDFF_PP0_/D
      0.2727   slack (MET)

The target reaches all eight lanes' catch-up masks, so its fan-out tree
takes most of the path. Flat at 90 MHz the worst is ``hit_data[112]`` into
lane 4's buffer entry gate (+0.246 ns), the lane's push decision.

``hdn_top``, setup at ss (sign-off's report, cut)::

  Startpoint: hit_data[112] (input port clocked by clk)
  Endpoint: gen_lane[4].u_lane_in.gen_entry[1].u_gate.u_cell
      10.3540 ^ input external delay (4.4 ns after the mean arrival)
      14.8054 v gen_lane[4].u_lane_in.gen_entry[1].u_gate.u_cell/GATE
      16.0972   data required time
      1.2919   slack (MET)

Hold at ff, both grades (sign-off's report)::

  Startpoint: hit_data[136] (input port clocked by clk)
  Endpoint: gen_lane[4].u_lane_in.gen_entry[1].data_q[24]$_DFF_P_
      0.0417   slack (MET)

The partition's worst setup at both grades is a ``scan_in`` port path in
``func`` into its first scan flop (+0.162 ns at 80 MHz, +0.123 ns at 90 MHz
against the 90 MHz set's 8.95 ns), and its worst hold an ``eng_ready`` pin
(+0.122 ns at ff).

Spare cells
-----------

The spare groups were sited anew (see the specification's Spare cells). On
the placement where the change was made:

======================================  ==================  ==================
figure                                  release 2.0 siting  release 3.0 siting
======================================  ==================  ==================
groups, cells                           52, 988             56, 1,064
farthest top flop from a whole group    183.2 um            175.3 um
whole groups by the worst AXI flop      1                   4
======================================  ==================  ==================

On the release layout ``make check-spares`` gives 56 groups, 1,064 cells,
2.06% of the cells, the farthest flop 174.5 um from a whole group, and four
whole groups within reach of every AXI slave flop.

Not run in this record
----------------------

Mutants and coverage at 90 MHz (the RTL and bench are the same as at
80 MHz). The hand-off (``make handoff``, 28 views, with ``func`` and ``view``
constraints at both grades) and ``make checks-fail`` (every check fails on
its bad input, the bound check on a 90 MHz lane input budget of 2.8 ns
included) ran after it in the same checkout and exited 0. CI (``.ci/run`` with an empty HOME)
passed at ``09ba0cf``, whose design files are the same, in 13.3 minutes
(799 s), and at ``b59cb31``, which records this run, in 10.6 minutes
(635 s).

AXI clock arrival
-----------------

The integration notes give the arrival of ``s_axi_aclk`` at its registers
beside that of ``clk``. Release 3.0's layout was built again for it: a
fresh clone of ``3057314`` on another machine with the same tool versions,
``make signoff-build`` on four threads (13 minutes), then the sign-off
command on ``hdn_quadrant`` and ``hdn_top``::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults

Their record checks passed 16 of 16 and 18 of 18 items against
``runs/signoff.csv``, so the layout is the release layout. The arrivals
were read with a scratch script, not part of the repository, that loads
the flat design as the clock skew check does (both netlists and
sign-off's parasitics of each corner, ``func``) and takes each register
clock pin's arrival midway between early and late:

============  ===========================  ===========================
corner        ``clk``, 23,683 pins (ns)    ``s_axi_aclk``, 116 pins (ns)
============  ===========================  ===========================
ss_100C_1v60  5.475 to 6.033, mean 5.801   5.576 to 5.748, mean 5.671
tt_025C_1v80  3.060 to 3.385, mean 3.232   3.067 to 3.141, mean 3.103
ff_n40C_1v95  2.037 to 2.270, mean 2.163   2.041 to 2.087, mean 2.062
============  ===========================  ===========================

The ``clk`` figures equal those that the integration notes already gave.
The 116 ``s_axi_aclk`` pins are the AXI slave's registers and its reset
synchronizer.
