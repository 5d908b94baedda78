90 MHz trial of both levels
===========================

Release 3.0 lays both levels out anew at 90 MHz and signs the same files off
at 80 and 90 MHz. Before the first routed top we timed release 2.1's
signed-off layouts at the new period, took both levels through placement
and global route from the released scripts with the 90 MHz constraints, and
read the worst paths by class. The runs use the speed grade variables of
the constraints at commit ``ace41ea`` and later, four threads, and the
partition's views of release 2.1 for the first top trials.

Release 2.1 at 11.111 ns
------------------------

Flat timing of release 2.1's sign-off netlists and parasitics at ss, with the
90 MHz constraints and the first (provisional) 90 MHz budget set:

=============================================  =========  ==============================================
path class                                     WNS (ns)   worst path
=============================================  =========  ==============================================
lane inputs into the lane stage                  -0.839   ``hit_data[85]`` to lane 3 ``tag_q``
node decisions inside the partition              -0.539   level 6 FIFO ``read_ptr`` to its ``count_q``
level-1 pop back to the lane buffer              -0.301   level 1 ``read_ptr`` to lane 7 ``count_q``
level-2 node to the feed stage                   +0.434
level-1 node to level 2                          +0.499
lookup read, SRAM data to the level-1 FIFO       +1.277   ``dout1[11]`` of lane 0 (derated model)
AXI slave                                        +1.152
feed run, engine outputs, ``eng_ready``          over +1.5
=============================================  =========  ==============================================

The lane input paths carry a hold delay cell on the port's shared net
(``hold9001``, 0.82 ns at ss, and ``hold8587``, 1.22 ns), ahead of a
five-bit subtraction for the lead-limit window (two ``maj3`` stages, 1.4 ns)
and the tag tests. At ff the lane stage's clock arrives about 0.2 ns after
the mean arrival that the input delays count from, so the shortest input
paths need hold delay, while at ss it arrives 0.4 to 0.6 ns before it.

Trials from the released scripts
--------------------------------

=====  ===================================================================  =======================  ==============
run    change                                                               stage                    WNS at ss (ns)
=====  ===================================================================  =======================  ==============
q1     partition, released scripts, 90 MHz set, ``scan_en`` at -7.59 ns     tree                     hold -6.96
q2     ``scan_en`` bounded by ``set_max_delay`` at the shift budget         placement, ideal clocks  +0.636
q2     the same, routed, views extracted                                    routed                   -0.028
t2     top, released scripts, lane status register in the RTL               global route             -0.178
t3     lane stage tests as masks (first form)                               global route             -3.209
t4     t3 with every kept input port buffer at its pin                      global route             +0.145
t5     t4 with the catch-up test and pass decision from registered values  routed, flat at 90 MHz  +0.344
q6     partition on the derived 90 MHz set                                  routed                   +0.059
=====  ===================================================================  =======================  ==============

q1 counted the shift budget into the functional period as a negative input
delay, which the timer took for the early arrival too, so the tree's hold
repair saw 6.96 ns on every scan enable pin. The run was stopped. q2 gives
``scan_en`` an input delay of zero and bounds it from the pin by the time
that the shift budget leaves inside the partition (18.7 ns), so it gets hold
repair but no functional setup. The partition then closed with the released
scripts except four ``scan_in`` paths in ``func`` (-0.028 ns), whose first
scan flop takes a 0.77 ns hold cell inside 2.2 ns.

t2's only failing class was the lane inputs. t3 wrote the lane stage's tag
tests as masks, and the global route fell to -3.209 ns on a path that had
nothing to do with them: the placer had pulled ``hit_data[30]``'s kept
buffer into the notch, legalizing moved it 140 um round the notch corner,
and the external driver ran 0.57 pF of wire (4.2 ns slew, 3.06 ns).

Plan of fixes
-------------

We wrote the plan before the first routed top, from t2 to t4:

* Lane inputs: the tests on the port's tag become bit masks made from
  registered values (the lane position, the lead-limit copies, the target),
  so that the tag only selects a bit, and the lane's pass decision of the
  next state is written from registered values. The buffer count selects
  among counts made ahead of the push and the pop. Same function, same
  cycle (proved equal to the previous RTL with Yosys's ``equiv_simple`` and
  ``equiv_induct``, 301 of 301 points; the same proof fails on a copy with
  one mask bit wrong).
* Input port buffers: every kept buffer goes to the row nearest its pin
  after global placement, before detailed placement.
* Level-1 pop to the lane buffer: no change. The lane stage's count test
  already takes the pop last, and t4 shows it at +0.43 ns.
* Lookup read: no change, +0.45 ns at the SRAM's ``csb1`` at global route
  and over +1 ns from the data pins on the derated model.
* Node decisions in the partition: no RTL change. The partition's repair at
  11.111 ns closes them (q2), with the worst partition paths at its
  ``scan_in`` ports.
* Feed run and engine ports: no change, over +0.2 ns.
* The 90 MHz budget set: from the top's measured share on this floorplan
  with a margin, within the bound between the grades (see the specification's
  partition budget set).
* Clock balance, SRAM columns, feed stages and slew limits: unchanged,
  since no class needs them.

After the fixes
---------------

t5, routed, flat at 90 MHz on the flow's extraction (the release run's
figures are in the release record):

==========================================  =========
path class                                  WNS (ns)
==========================================  =========
lane inputs into the lane stage               +0.344
level-1 pop back to the lane buffer           +0.527
level-2 node to the feed stage                +0.684
flat setup at 80 MHz                          +1.253
flat hold at ss and ff                        +0.420, +0.070
==========================================  =========

The provisional budget set (lane inputs 3.7 ns, ``lane_ready`` 4.1) failed
on t5 by 0.053 and 0.084 ns, since the top's measured share was 3.753 and
4.184 ns. The derived set passes every group (q6 and the release run).

Not run here: sign-off of the trial layouts, and the placed top with the
partition's final views before t5.
