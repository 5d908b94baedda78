Engine-ready minimum at the top
===============================

The first release run missed the ``eng_ready`` minimum of the budget set at ss on
three copies (worst -0.169 ns against -0.1 ns). The pin comes straight from
the top's port, whose minimum input delay is 0.0 ns from the top's mean
arrival, and at ss the OCV on the 6 ns insertion brings it before the
partition's mean. Three tries followed the first release run, each on a copy of the top in a
build folder of its own:

* A budget of -0.4 ns, derived for a pin driven from the top's port. The
  partition rebuilt on it added hold delay, and the top rebuilt on the new
  views came out with data slews up to 2.97 ns, a flat setup miss of
  0.012 ns, antenna violations and ``rst_n`` over its budget. Taken back.
* A delay cell (``clkdlybuf4s15_1``) beside each of the 64 ``eng_ready`` pins
  at the top, kept from repair, and the partitions' reset run started at the
  last reset stage's own output rather than at an inverter of the fanout tree
  that placement had begun. On that build every group of the budget set is
  met in every copy, in both modes at ss and ff (``eng_ready`` minimum
  +0.127 ns at ss, ``rst_n`` 4.01 ns of 5.6), flat skew is 0.462 ns at ss,
  and setup at ss is +0.475 ns. Five clock pins came out at 0.24 ns against
  0.23 ns at ss: the ``clk`` port itself, whose root buffer legalization had
  put 135 um from the pin with an antenna diode on the net, and the lane 4
  gated tree.
* The second fix again, with the clock root fixed on the row beside the
  ``clk`` pin (the cells there make way for it): the ``clk`` net fell from
  135 um to 27 um, every clock pin of the flat chip meets 0.23 ns at ss, tt
  and ff, every group of the budget set is met in every copy in both modes
  at ss and ff, flat skew is 0.539 ns at ss, and setup at ss is +0.641 ns on
  the views' extraction. This build, at commit ``d829107``, is the one that
  the release run judged.
