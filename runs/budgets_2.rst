Partition budget set from the floorplan
=======================================

The first budget set counted 0.5 ns a mm of met3, 0.4 ns of skew and a
factor of 1.5, and every port group missed it in flat timing at ss
(``checks_2``): engine outputs 8.13 ns of 5.9, ``lane_span`` 4.04 of 2.7,
``rst_n`` 5.16 of 3.8, scan 8.62 of 7.4. The worst flat path of each group was
read at ss and the worst hold path at ff, on the top rebuilt with the new
clock (``top_clock_1``):

* Engine outputs: the partition's port register, the top's output buffer,
  then three hold buffers (two ``clkbuf_1`` and a ``dlygate4sd3_1`` of 1.1 ns at
  ss) before the pin. Hold at ff needs about 0.3 ns there, because the
  registers at the ports and the reference register differ by the skew and
  the OCV on their unshared clock paths, and the delay cells that hold repair
  takes cost about four times as much at ss. The clock redesign cut the rest
  of the excess: 8.13 ns became 7.04 ns.
* Lane inputs: the feed stage of the second lane of every partition sits
  beside its level-2 node in the street, up to 1.6 mm from the pins, behind
  nine repair buffers (2.9 ns). Guides that kept the feeds in the band
  overflowed global routing in the notch strip and were taken back.
* ``rst_n``: the partitions hung at the far end of the fanout tree that repair
  builds for the top's 4,500 registers, 17 stages and 6.98 ns. This was fixed
  in the top with a run of its own to the four pins (4.32 ns).
* Minimums at ff: ``eng_ready`` and the lane inputs arrived 0.01 to 0.04 ns
  short of the 0.1 ns minimum, because the minimum took no skew off.

The set was then derived from the floorplan and the clock plan, term by
term, as the specification gives it (clock 0.6 ns, top register 0.7 ns,
port buffer 0.4 ns, 1.8 ns a mm of buffered run, 1.2 ns of hold delay at the
engine ports, minimum input delays of -0.1 ns), and written into the
partition's constraints and sign-off configuration. The partition was
rebuilt on it and signed off, and the top rebuilt on its views.

.. list-table:: Worst copy of each group at ss, ``func``, before and after
   :header-rows: 1

   * - group
     - old budget / used (ns)
     - new budget / used (ns)
   * - ``eng_data``, ``eng_valid``, ``eng_eoe`` (out)
     - 5.9 / 8.13
     - 7.2 / 6.92
   * - ``eng_ready`` (in)
     - 5.9 / 6.71
     - 7.2 / 5.73
   * - lane inputs
     - 2.7 / 4.15
     - 4.3 / 3.29
   * - ``lane_ready`` (out)
     - 3.9 / 3.89
     - 4.5 / 3.60
   * - ``rst_n`` (in)
     - 3.8 / 5.16
     - 5.6 / 4.32
   * - ``scan_in`` (in)
     - 7.4 / 8.62
     - 10.3 / 7.96
   * - ``scan_out`` (out)
     - 7.4 / 8.19
     - 10.3 / 7.28

The after column is from ``make check-flat-timing`` on the top at commit
``cd25cd5`` over the partition at ``de67e57``, both extracted, and every copy
meets every group in ``func`` and ``shift`` at ss and ff. The engine outputs
keep the least margin (0.28 ns), because their hold delay is the term
that moves most from one build to the next. One intermediate budget of
7.5 ns for ``rst_n``, fitted to the fanout tree, changed the partition, and
the top rebuilt on it came out with data slews up to 2.57 ns and 0.737 ns of
skew, so it was taken back before the reset run was added.
