Checks across the hierarchy, run 2
==================================

This run took the project's own checks to the signed-off layouts of both
levels: the partition of commit 1d7f5ad and the top of commit 12d53e5, each
read from sign-off's whole run (``layout/final.v``, ``layout/final.def``,
one SPEF for each corner and the ``ir`` reports). The checks ran as
``make -k checks`` with ``QUADRANT_SIGNOFF`` and ``TOP_SIGNOFF`` pointing at
those runs. Every SRAM figure rests on the typical-only model with the
constraints' derates and is an estimate.

We then tried three fixes on top of it: a budget set re-derived from the
flat figures, a post-route round that sizes the clock drivers still over
the slew limit, and SRAM clock runs that start higher up the tree. None of
them reached a top that signs off in the time left, so all three were taken
back and both levels were rebuilt and signed off again on the layouts that
the checks had read.

Results
-------

.. list-table:: Own checks on the signed-off layouts
   :header-rows: 1
   :widths: 22 48 12

   * - check
     - figure
     - verdict
   * - ``quadrant-clock-check``
     - worst clock slew 0.210 ns at ss, insertion delay 2.255 ns for
       2.25 +- 0.1 ns, 122 gates and 4,790 registers on the tree
     - pass
   * - ``quadrant-scan``
     - four chains of 1,197 or 1,198 flops, every bit shifted through
     - pass
   * - ``check-flat-timing``
     - setup and hold met, budget set missed (below)
     - fail
   * - ``check-clock-skew``
     - 1.545 ns at ss, 0.891 ns at tt, 0.639 ns at ff, limit 0.8 ns
     - fail
   * - ``check-clock-slew``
     - 4 top pins at ss, worst 0.339 ns against 0.23 ns; tt 0.200 ns,
       ff 0.138 ns
     - fail
   * - ``check-north-pins``
     - 1,984 pins in 64 ports, in order, each above its partition pin
     - pass
   * - ``check-xprop``
     - RTL and both netlists, 1,881 samples, no control output unknown
     - pass
   * - ``check-ir-stack``
     - worst VGND at ``u_quadrant_2``, 2.291 + 0.074 mV, 0.131% against 3%
     - pass

The four-state check now passes on the netlists too, where ``scan_out``
failed in run 1. The stacked drop check ran for the first time, since the
top's sign-off run now writes its drop report.

Flat timing
-----------

Setup and hold pass across both levels at both corners in both modes. The
shift-mode setup miss of run 1 on the ``s_axi_aresetn`` bound is gone::

    FLAT func  ss_100C_1v60 setup                pass  wns 0.986 ns, tns 0.000 ns
    FLAT func  ss_100C_1v60 hold                 pass  wns 0.481 ns, tns 0.000 ns
    FLAT func  ff_n40C_1v95 hold                 pass  wns 0.036 ns, tns 0.000 ns
    FLAT shift ss_100C_1v60 setup                pass  wns 2.966 ns, tns 0.000 ns

The budget set still fails, on most groups by more than in run 1. Each
line gives the worst copy in ``func``:

.. list-table:: Budget set against the flat chip
   :header-rows: 1

   * - port group
     - corner
     - budget (ns)
     - used, run 1 (ns)
     - used, run 2 (ns)
     - worst pin
   * - ``eng_data`` max
     - ss
     - 5.90
     - 6.843
     - 8.130
     - ``u_quadrant_3/eng_data[45]``
   * - ``eng_ready`` max
     - ss
     - 5.90
     - 6.762
     - 6.714
     - ``u_quadrant_1/eng_ready[14]``
   * - ``lane_hit`` max
     - ss
     - 2.70
     - 3.173
     - 4.153
     - ``u_quadrant_0/lane_hit[39]``
   * - ``lane_span`` max
     - ss
     - 2.70
     - 3.711
     - 4.041
     - ``u_quadrant_0/lane_span[25]``
   * - ``lane_valid`` max
     - ss
     - 2.70
     -
     - 3.416
     - ``u_quadrant_0/lane_valid[1]``
   * - ``rst_n`` max
     - ss
     - 3.80
     - 4.301
     - 5.163
     - ``u_quadrant_2/rst_n``
   * - ``scan_in`` max
     - ss
     - 7.40
     -
     - 8.620
     - ``u_quadrant_0/scan_in[0]``
   * - ``scan_out`` max
     - ss
     - 7.40
     -
     - 8.188
     - ``u_quadrant_3/scan_out[3]``
   * - ``eng_ready`` min
     - ff
     - 0.10
     - 0.000
     - 0.077
     - ``u_quadrant_0/eng_ready[2]``

The early-side misses of run 1 on ``lane_valid`` and ``lane_hit`` are gone.
Shift mode misses the engine and scan groups by up to 1.5 ns of 17.6 and
18.4 ns.

Clock skew and slew
-------------------

.. list-table:: Core clock arrivals, ``func``
   :header-rows: 1

   * - corner
     - top registers (ns)
     - partition registers (ns)
     - SRAM clock pins (ns)
     - skew (ns)
   * - ss_100C_1v60
     - 6.967 to 7.724
     - 7.124 to 7.424
     - 7.851 to 8.512
     - 1.545
   * - tt_025C_1v80
     - 3.864 to 4.238
     - 3.981 to 4.128
     - 4.377 to 4.755
     - 0.891
   * - ff_n40C_1v95
     - 2.566 to 2.797
     - 2.662 to 2.767
     - 2.946 to 3.204
     - 0.639

The registers of both levels span 0.757 ns at ss, inside the limit and
over the 0.4 ns target. The SRAMs are late: ``clk0`` of lanes 1, 3 and 5
hangs on leaves of the AXI strip's ``clk`` tap up to 673 um away, and the
run of repeaters adds up to 0.8 ns.

The slew check lists the same four pins as the top's own check::

    SLEW func  ss_100C_1v60 over                 clock_delay_433/A 0.339
    SLEW func  ss_100C_1v60 over                 clock_delay_379/A 0.293

``clock_delay_433`` is driven by the ``clkbuf_1`` delay cell
``clock_delay_316``, and ``clock_delay_379`` by the ``clkdlybuf4s15_2``
``clock_delay_331``. The routed ECO sizes clock drivers on estimates made
before its own reroute, which later lengthened these two wires.

Fixes tried and taken back
--------------------------

* A budget set re-derived from the figures above, each the worst copy plus
  10%: lane inputs 4.6 ns, engine outputs 9.0, ``eng_ready`` 7.4 (minimum
  0.05), ``rst_n`` 5.7, scan 9.5 in and 9.1 out (commit cbb7fc5). The
  partition rebuilt on it signed off (setup +1.27 ns, hold +0.148 ns), after
  its root padding was changed to stop at the nearest whole buffer
  (2.356 ns of insertion delay had failed its own clock check). The top
  rebuilt on those views failed sign-off::

      FAIL  electrical   15 of 19 items passed
              fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf32418/A 1.27 ns (at most 0.75)
      FAIL  clocks       15 of 16 items passed
              fail port_skew/func/ss_100C_1v60/clk: 0.84597 ns (at most 0.5), 116 of 608 port registers over

* Up to three rounds after the routed ECO that extract the routed wires,
  size up the clock drivers still over 90% of the limit and route those nets
  again (commit 9cc9e34). On the top built over the new budgets the own slew
  check went from 17 pins at up to 0.53 ns to 13 pins at up to 0.29 ns, but
  did not converge. One clock net had been routed 700 um out of its way on
  met5.
* SRAM clock runs moved up the tree until the SRAM pin lies within 0.1 ns of
  its leaf's registers. A trial on the routed tree read 0.31 ns earlier for
  one step on lane 5's ``clk0``. In the tree step the timer lost the clock on
  the reconnected nets, so the script stopped, and it was never committed.

Sign-off after the fixes were taken back
----------------------------------------

The partition was rebuilt from commit f42768f and the top from commit
67303d4 on its views. Both gave the layouts that the checks had read: the
partition's insertion delay is again 2.255 ns and its sign-off figures are
those of its earlier run, and the top's DEF places every component as in
its earlier sign-off run. ``make -k checks`` on these two runs gave every
figure above again.

.. list-table::
   :header-rows: 1

   * - level
     - run folder
     - verdict
     - setup (ns)
     - hold (ns)
   * - ``hdn_quadrant``
     - ``build/quadrant/so_full``
     - SIGNOFF PASS, 27 checks
     - +1.733
     - +0.129
   * - ``hdn_top``
     - ``build/top/so_full``
     - SIGNOFF PASS, 30 checks
     - +1.030
     - +0.036

Not run
-------

* ``make signoff`` as a whole.
* ``make checks-fail``, which last ran in run 1.
