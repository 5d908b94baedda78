hdn_top sign-off, run 1
=======================

The routed top of the clock tree and routing run was signed off, first with
``--only timing,layout`` while the layout was still changing, then whole. The
partition's own whole run had passed on the same GDS (the levels check read
its report). The configuration is that of commits 3680c74 and 4eb1949.

Runs and fixes
--------------

============================  ==================================================  =====================================
run                           failed                                              fix
============================  ==================================================  =====================================
timing, layout (1)            antenna: ``u_quadrant_1/scan_in[2]`` (807 for       diodes and buffers at the partition
                              400); electrical: SRAM read pins up to 40 fF for    pins, lane stages out of the SRAM
                              27.56; slack: -0.045 ns at ss into                  read pins' area, setup repair in the
                              ``gen_lane[6]``'s ready; power and ir: a netlist    ECO, one name for each trunk cell and
                              with a cell and a net both named ``axi_clock_1``    another for its net
timing, layout (2)            clocks: port skew 0.94 ns at ss against 0.5,        a tap of its own for each area's
                              366 of 606 port registers over                      clock gates, then each gate balanced
timing, layout (3)            power and ir only, because the partition's          none needed
                              whole run was being redone and had no report
whole (1), stopped after     structure: response bit 0 always low, address      ``[[allow]]`` entries with the
equiv                         bits 1:0 unread; equiv: port-0 clocks of two        register map's reasons; SRAM clocks
                              SRAMs on the AXI clock's tree                       on ``clk`` leaves only
whole (2)                     antenna: ``u_quadrant_0/scan_in[2]`` met3 side      two diodes at each partition scan
                              area 3,593 for 3,308; drc and lvs: metal fill       input; metal fill left out; a run
                              missing from the GDS; record: no row yet            with ``--record``
whole (3)                     antenna: the same pin, 3,593 for 3,482              four diodes at each scan input
whole (4)                     nothing: SIGNOFF PASS, 30 checks                    --
============================  ==================================================  =====================================

The ratio on ``scan_in[2]`` did not move between runs: its met3 side area is
the partition's own, 75 um2 before the pin's first gate, as the partition's
abstract states, and the top's wire adds almost nothing. Each diode beside
the pin raises the allowed ratio by about 5%. A buffer at the pin inside the
partition would remove the need for them.

The equivalence check found a real fault that timing could not: the leaf
filter for the SRAMs' clocks took any net whose name held ``clock_tap``, and
the AXI clock's tap is named that way too, so ``clk0`` of the lane 1 and lane 3
SRAMs ran on ``s_axi_aclk``.

Excerpts
--------

Whole run (4), on the final layout::

    PASS  antenna      1 of 1 items passed, 340 s
    PASS  lvs          11 of 11 items passed, 528 s
    PASS  electrical   19 of 19 items passed, 574 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  clocks       16 of 16 items passed, 660 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  drc          3 of 3 items passed, 828 s
    SIGNOFF PASS hdn_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    figures: setup_slack_ns=1.0303 (func, ss) hold_slack_ns=0.035975 (ff) clock_skew_ns=0.814
             port_skew_ns=0.621 clock_slew_ps=101.7 ir_drop_pct=0.344 power_mw=149.32
             placed_cells=33059 all_levels_cells=53854

Sign-off's clock skew, 0.81 ns, counts only the top's own registers, with
early and late derates apart. The partitions' registers are not in it.

Whole run (2)::

    FAIL  antenna      0 of 1 items passed, 337 s
            fail nets: 1 nets break an antenna rule: net16661 on met3 at u_quadrant_0/scan_in[2]
            (ratio 3593.46, at most 3308.48)
    FAIL  drc          2 of 3 items passed, 818 s
            fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs
            on layer 36/28, ...
    PASS  slack        36 of 36 items passed, 422 s
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed, 724 s
    SIGNOFF FAIL hdn_top (not signed off): 27 passed; failed: antenna, drc, lvs, record

    figures: bench_lane_rate=8 bench_latency_cycles=10 synth_cells=12651 power_mw=149.32
             setup_slack_ns=1.0303 hold_slack_ns=0.035975

Not checked
-----------

* The project's own clock check (``make top-clock-slew``) fails at ss on four
  clock pins of the final layout (worst 0.31 ns on a delay cell in front of a
  lane clock gate, against the constraints' 0.23 ns). Sign-off's slew limits
  pass.
* Flat timing across both levels was not run. The flat skew, about 0.71 ns at
  ss, is estimated from the top's register arrivals (6.95 to 7.66 ns) and the
  partition's pin arrivals (5.01 to 5.16 ns) plus its own tree (2.03 to
  2.26 ns).
* Metal density was not checked, and the top carries no metal fill.
