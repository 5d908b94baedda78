hdn_quadrant routing, run 2
===========================

Run 2 kept the clock fixes of run 1 and was the first routed partition to go
through sign-off's timing and layout groups. It failed one item, and its
follow-up showed that the insertion delay cannot be left to the tree
builder.

Sign-off, timing and layout
---------------------------

Every slack passed at all three corners in both modes, and so did routing,
antennas, the grid and the drop. One electrical item failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3]

The flow buffers the ports before global placement, when the RTL still ties
``scan_out`` low, so those ports get no buffer. The stitch then joins each
port straight to its chain's last flop, whose output also feeds logic.
Chains 1 and 2 happened to get a buffer from repair, and chains 0 and 3 did
not.

Fix: the stitch puts a ``buf_2`` of its own between each chain's last flop
and its ``scan_out`` pin, and joins it to the supplies.

Insertion delay
---------------

With the buffers the placement moved a little, and the tree builder's mean
arrival at ss came out at 2.07 ns routed, against 1.82 ns in run 2. Three
clock pins were also 0.3 ps over the slew limit. A fixed target cannot rest
on a figure that moves by 0.25 ns between placements, because the top's trunk
leads the partition's clock pin by it.

Fix:

* The target is 2.25 ns at ss, routed and extracted, above every figure
  that the tree builder gave.
* After the tree and its repair, the clock root is padded with ``clkbuf_2``
  cells until the mean arrival at placement lies within 0.05 ns of the
  target less the 0.05 ns that routing adds. One buffer sufficed.
* The slew margin bound went from 85% to 80% of the limit.

=====================================  ==========  ==========  ==========
figure                                 run 2       run 2, new  run 3
                                                   stitch
=====================================  ==========  ==========  ==========
ports without a buffer                 2           0           0
mean clock arrival, ss, routed (ns)    1.823       2.068       2.243
worst clock slew, ss, routed (ns)      0.227       0.230       0.221
=====================================  ==========  ==========  ==========
