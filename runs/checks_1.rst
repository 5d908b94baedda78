Checks across the hierarchy, run 1
==================================

This was the first run of the project's own checks of ``make signoff`` on
the routed partition and the first routed top. The top had not been through
sign-off yet, so its inputs came from the layout flow. The whole of
``make signoff`` was not run, because both levels were still being laid out.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - netlist and layout
     - parasitics
   * - ``hdn_quadrant``
     - sign-off's export of the final DEF (``layout/final.v``) from its run
       of the timing and layout groups
     - sign-off's extraction, one SPEF for each corner
   * - ``hdn_top``
     - the flow's final netlist and DEF (``6_final``)
     - the flow's single SPEF, extracted at nominal rules, read at every
       corner

The checks ran as ``make -k checks`` with ``QUADRANT_SIGNOFF`` and
``TOP_SIGNOFF`` pointing at copies of these files. The top's constraints
were read as they stood in the working tree, with the 0.23 ns clock-path
slew limit. Because the top's parasitics are at nominal RC, the flat
figures at ss and ff are estimates for the top's nets. Every SRAM figure
rests on the typical-only model with the constraints' derates and is an
estimate too.

Flat timing
-----------

Every loaded net was annotated, the nets across the partition boundary from
both sides. The functional mode meets setup and hold on the flat chip at
both corners. Shift mode misses setup on two paths::

    FLAT shift ss_100C_1v60 setup                FAIL  wns -1.519 ns, tns -2.842 ns
    FLAT shift ff_n40C_1v95 setup                FAIL  wns -0.341 ns, tns -0.637 ns

Both run from ``s_axi_aresetn`` to ``s_axi_rvalid`` and ``s_axi_bvalid``.
The pin-to-pin bound of 16.3 ns was set for the functional output delay of
11.3 ns, and the shift output delay of 16 ns leaves 0.3 ns of it. The bound
needs a shift value in the top's constraints.

.. list-table:: Whole chip, flat
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - 0.565
     - 0.000
     - 0.433
   * - func
     - ff_n40C_1v95
     - 4.126
     - 0.000
     - 0.142
   * - shift
     - ss_100C_1v60
     - -1.519
     - -2.842
     - 0.433
   * - shift
     - ff_n40C_1v95
     - -0.341
     - -0.637
     - 0.142

Every path through a partition copy's ports meets timing. The worst
functional setup slack through ports is 3.075 ns at ss, and the worst
hold slack 0.142 ns at ff (``eng_ready`` into the port buffers of
``u_quadrant_2``).

The budget set is not met. Each line gives the worst pin of the four
copies, in ``func``:

.. list-table:: Partition budget set against the flat chip
   :header-rows: 1

   * - port group
     - corner
     - budget (ns)
     - used (ns)
     - slack (ns)
     - worst pin
   * - ``lane_span`` max
     - ss
     - 2.70
     - 3.711
     - -1.011
     - ``u_quadrant_0/lane_span[28]``
   * - ``lane_hit`` max
     - ss
     - 2.70
     - 3.173
     - -0.473
     - ``u_quadrant_0/lane_hit[32]``
   * - ``lane_eoe`` max
     - ss
     - 2.70
     - 3.061
     - -0.361
     - ``u_quadrant_0/lane_eoe[1]``
   * - ``rst_n`` max
     - ss
     - 3.80
     - 4.301
     - -0.501
     - ``u_quadrant_1/rst_n``
   * - ``eng_data`` max
     - ss
     - 5.90
     - 6.843
     - -0.943
     - ``u_quadrant_3/eng_data[166]``
   * - ``eng_ready`` max
     - ss
     - 5.90
     - 6.762
     - -0.862
     - ``u_quadrant_1/eng_ready[5]``
   * - ``lane_valid`` min
     - ss
     - 0.10
     - -0.108
     - -0.208
     - ``u_quadrant_2/lane_valid[0]``
   * - ``eng_ready`` min
     - ss
     - 0.10
     - 0.000
     - -0.100
     - ``u_quadrant_3/eng_ready[2]``
   * - ``lane_hit`` min
     - ff
     - 0.10
     - 0.050
     - -0.050
     - ``u_quadrant_2/lane_hit[10]``

The engine outputs lose most of their budget to hold buffers at the top.
The path through ``u_quadrant_3/eng_data[166]`` crosses ``hold14609``
(``buf_2``, 0.22 ns), the port buffer and ``hold14085`` (``dlygate4sd3_1``,
1.24 ns) before the top pin, where the budget leaves the top 0.9 ns. The
lane inputs of ``u_quadrant_0`` arrive up to 1 ns later than the feed run
was budgeted for. On the early side, the feed stages launch up to 0.1 ns
before the partition's mean clock arrival, where the budget counts on
0.1 ns after it. Shift mode misses the engine groups by up to 0.24 ns and the
same early groups.

Clock skew
----------

.. list-table:: Core clock latency over 23,597 sinks, ``func``
   :header-rows: 1

   * - corner
     - top registers (ns)
     - partition registers (ns)
     - SRAM clock pins (ns)
     - skew (ns)
   * - ss_100C_1v60
     - 3.642 to 5.733
     - 4.348 to 4.668
     - 3.632 to 4.552
     - 2.101
   * - tt_025C_1v80
     - 2.040 to 3.257
     - 2.468 to 2.604
     - 2.023 to 2.580
     - 1.234
   * - ff_n40C_1v95
     - 1.378 to 2.222
     - 1.660 to 1.752
     - 1.382 to 1.778
     - 0.844

Every corner fails the limit of 0.8 ns. The spread lies at the top: the
latest sink at ss is a level-1 FIFO entry
(``gen_level1[1].u_node.g_input[0].u_fifo.g_entry[0].entry_q[33]``), the
earliest the ``clk1`` pin of lane 3's SRAM. The four copies lie within
0.32 ns of each other.

Clock slew
----------

The walk found 29,777 clock pins (4,926 of buffers, 1,144 of clock gates,
23,689 of registers, 16 of SRAMs and the two clock ports), the same in both
modes. The partitions' trees stay under the 0.23 ns limit on the flat chip
(0.219 ns at ss), and the top's trunk does not::

    SLEW func  ss_100C_1v60 top                  worst 0.599 ns at clock_street_repeater/A, over 150
    SLEW func  tt_025C_1v80 top                  worst 0.401 ns at clock_street_repeater/A, over 12
    SLEW func  ff_n40C_1v95 top                  worst 0.314 ns at clock_street_repeater/A, over 6

The pins over the limit are the inputs of the trunk's repeaters and delay
cells behind ``clock_hub`` and ``axi_clock_root``. The partition's own
clock check was read from its last run (0.221 ns at ss, pass) and not run
again here.

Engine pins
-----------

The check passed on the flow's final DEF: 1,984 pins on the north edge, 31
for each of 64 ports, in port order west to east, every pin straight above
its partition pin (largest offset 0.000 um) and wired to it through buffers
only.

Control outputs in four states
------------------------------

The RTL passed: 1,881 samples, 970 lane transfers and 5,659 engine port
transfers, and no control output unknown. The flow's final top netlist with
the partition's netlist failed on ``scan_out`` alone::

    ERROR: tb/hdn_xcheck_tb.sv:126: scan_out is unknown (...xx0xxxxxxxxxxxxxxxxx) before clk edge 6 at 62000
    XCHECK scan_out unknown at 732 samples, the last before clk edge 371

``scan_out[15:0]``, ``[16]``, ``[18]`` and ``[19]`` stay unknown until
traffic writes the last flop of their chains. Those flops are FIFO entries,
which have no reset (``scan_out[0]`` of the partition ends on
``g_level5[0].u_splitter.g_lane[0].u_fifo.g_entry[1].entry_q[37]``). A
chain that ends on a reset flop, or a stitch that reorders the last flops,
would mend it. ``hit_ready``, ``eng_valid`` and the AXI readies and valids
were known at every edge.

IR drop
-------

The check could not run, so it fails: the top has no drop report before its
first sign-off run. The partition's own worst drop is 0.109 mV on VPWR and
0.086 mV on VGND.

Failures on bad inputs
----------------------

Each check failed on its bad input with ``make checks-fail``, the timing
and pin checks on the inputs above.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - target
     - bad input
     - result
   * - ``check-flat-timing-fails``
     - 11 ns of setup uncertainty
     - setup wns -10.060 ns
   * - ``check-clock-skew-fails``
     - late cell delays of ``u_quadrant_3`` tripled
     - skew 3.217 ns, ``u_quadrant_3`` at 6.412 to 6.849 ns
   * - ``check-clock-slew-fails``
     - clock-path limit of 0.05 ns
     - 29,769 pins over
   * - ``check-north-pins-fails``
     - ``eng_valid[3]`` and ``eng_valid[40]`` swapped
     - ``west_to_east``, ``together`` and ``above`` fail
   * - ``check-xprop-fails``
     - lane ready reset to an unknown
     - ``hit_ready`` unknown at 24 samples
   * - ``check-ir-stack-fails``
     - a top drop of 56 mV at ``u_quadrant_0``
     - VPWR 3.117% against 3.00%

Not run
-------

* ``make signoff`` as a whole, and both sign-off runs in it.
* The partition's clock and scan checks, whose last results were read.
* The IR check across both levels, for lack of the top's report.
* Flat figures on sign-off's extraction of the top, which does not exist
  yet.
