Release run 1.0
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``69708f8``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and the top from synthesis to GDS, ran the sign-off command on
each level, then the project's own checks, and exited 0. It took
27 minutes. The same
clone then ran ``make checks-fail``, ``make handoff``, ``make flat-reports``,
``make top-abstract-check`` and ``check-abstract-fails``.

Verdicts::

    SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN hdn_top (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

The top's one open check is routing, on the pending list as a ``tool:`` row::

    OPEN  routing      5 of 7 items passed
            fail rules/Metal_Spacing/met1: 2 ... and obstruction: ...
            fail rules/Metal_Spacing/met3: 15 ... and obstruction: ...

The check reads the notched outline as an obstruction on every layer and
holds the lane pins that touch the notch edges, and wiring within a wide-metal
spacing of them, to that spacing. Those pins stand on the edges because the
receiver block's router meets them there. The flow's own detailed-route
check, with the notch obstruction drawn back by each layer's spacing, found
no violation on the same layout, and sign-off's DRC deck passes on the GDS.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``hdn_quadrant``
     - ``hdn_top``
   * - setup slack, worst over modes and corners
     - +0.156 ns
     - +0.744 ns
   * - hold slack, worst over modes and corners
     - +0.138 ns
     - +0.037 ns
   * - port skew at ss
     - 0.105 ns of 0.3
     - 0.271 ns of 0.5 (``clk``), 0.585 ns of 0.75 (``s_axi_aclk``)
   * - utilization
     - 50.0%
     -
   * - cells after synthesis
     - 10,171
     - 12,740
   * - power, workload at tt
     - 5.93 mW
     - 151.5 mW, partitions included
   * - static drop
     - 0.005%
     - 0.350% VPWR, 0.333% VGND
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%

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
     - pass: setup and hold everywhere (func ss +0.730 / +0.357 ns, ff hold
       +0.049 ns), and every group of the budget set met by every copy
   * - flat clock skew, SRAM pins counted
     - pass: 0.520 ns at ss, 0.350 ns at tt, 0.260 ns at ff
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

``make checks-fail`` then saw every check fail on its bad input (a moved pin,
a tap cell in a netlist, a cut chain at each level, a tight clock for flat
timing, a slow partition for skew, a tight slew limit, swapped engine pins, an
unknown ready reset and a high drop). ``make handoff`` collected 24 views of
both levels without rebuilding anything, and the abstract check passed on the
release abstract (248 lane pin shapes touch the notch edges) and failed on
the unclipped one, as it must.

Three clean runs came before this one. At ``c82d2ec`` the top's sign-off
configuration read the partition's report from a folder that only hand-run
sign-off wrote, so power, IR, DRC, LVS and levels could not run. At
``782be5a`` every sign-off check passed but routing and record (power had
been recorded at 127.1 mW from a run on a stale partition report, and
measured 150.8 mW), and the flat check did not read negative minimum
budgets. At ``dad09dc`` the corrected flat check found the ``eng_ready``
minimum missed at ss by three copies (worst -0.169 ns against -0.1 ns),
which the delay cells at the top's ``eng_ready`` pins and the fixed clock
root then closed (``runs/eng_ready_1.rst``).

Not run in this release run: ``make model`` (outside CI by design), the
typical corner in flat timing, and metal fill, so density was not checked.
