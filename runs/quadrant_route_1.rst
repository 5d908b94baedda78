hdn_quadrant routing, run 1
===========================

This was the first run of the partition through the clock tree, routing,
fill and the views, on the depth-3 placement of run 2. The tree was built
with a skew bound of 0.15 ns, and its slew aim came from the new clock slew
limit of 0.23 ns in the constraints. After the tree the constraints were
read again with the tree built, so port budgets count from the mean clock
arrival, and timing was repaired at both corners with 0.15 ns of hold
margin.

Results
-------

Global routing ended without overflow and detailed routing without
violations. Timing met at every corner with the extracted parasitics::

    func  slow    setup_wns    1.864 setup_tns     0.000 hold_wns    0.366 hold_tns     0.000
    func  fast    setup_wns    4.326 setup_tns     0.000 hold_wns    0.147 hold_tns     0.000

The tree's mean arrival at the registers at ss was 1.935 ns at placement,
which we first took as the insertion-delay target (1.94 ns).

Failure
-------

Our clock check failed on the routed layout at ss::

    CLOCK func  slow  slew   FAIL  6120 pins, worst 0.243 ns at
      clkbuf_leaf_1_g_level5_1__u_splitter_g_lane_1__u_fifo__002_/A, limit 0.230 ns, over 28

Every pin over the limit sat on a short branch behind a clock gate. There an
``inv_8`` drives four or five leaf inverters of ``inv_4`` to ``inv_6``, and
the tree builder had sized that stage to the limit with no room for the
routed wire. The placement estimate read 0.212 ns at worst, so routing added
about 15%.

Fix
---

* The tree aims at 0.15 ns at the registers (``-max_slew``).
* After timing repair, every tree cell and clock gate that drives a pin
  above 80% of the limit at the placement estimate is sized up. It must come
  after repair, because repair sized some clock gates down to
  ``sdlclkp_1`` and undid the margin in one trial.

=====================================  ==========  ==========
figure                                 run 1       run 2
=====================================  ==========  ==========
worst clock slew, ss, routed (ns)      0.243       0.227
clock pins over 0.23 ns                28          0
mean clock arrival, ss, routed (ns)    1.995       1.823
setup WNS, func, ss (ns)               +1.864      +1.505
hold WNS, func, ff (ns)                +0.147      +0.148
=====================================  ==========  ==========

The changed tree moved the insertion delay by 0.17 ns, so the target of
1.94 ns no longer held. Run 2 takes that up.
