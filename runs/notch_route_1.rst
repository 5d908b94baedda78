hdn_top routing at the notch edges, run 1
==========================================

Sign-off's routing check failed on the release layout at commit ``69708f8``
with 17 spacing items along the notch's inner edges, and the item stood in
the pending list as a fault of the sign-off command. The check was run
again with sign-off 1.6d on the same layout and failed the same way::

    OPEN  routing      5 of 7 items passed, 131 s
            fail rules/Metal_Spacing/met1: 2 ... net12317 and obstruction: ... at 535.670 920.070 um
            fail rules/Metal_Spacing/met3: 15 ... hit_data[115] and obstruction: ... at 600.183 453.248 um

Cause
-----

We read the items against the final DEF. None of them is a lane pin shape.
Each is a wire within wide-metal spacing of the notch:

* The met3 items are the access wiring of 12 lane pins on the east edge,
  where the router put the via beside the pin's centre and filled the gap to
  the pin with a patch 0.365 um from the edge, against 0.4 um to wide metal,
  and one wire of another net, also 0.365 um from the east edge.
* The met1 items are one net's wire 0.14 um above the north edge over 64 um.

All 248 lane pin shapes touch the notch edges and none of them is an item.
So sign-off treats the notch as wide metal of no net that a pin may touch
and every other wire must keep its spacing from. That is a sound rule for a
block that another block abuts, so the pending row's reason, a fault of the
command, was wrong. The fault was ours: the floorplan draws the notch
obstruction back by each layer's spacing to wide metal (see the run record
hdn_top lane pins at the notch, run 1), so that the router would not report the touching pins as shorts, and the
router then kept wires only clear of the drawn-back obstruction, that is up
to the edge itself.

We confirmed the router's view of both rules with its own rule check on a
database read from the release DEF, whose reader adds a notch obstruction
flush with the edges on every layer. In the two edge strips it reports the
same wires (14 items), and also a short for each of the 248 touching pins. With
each pin moved 5 nm off the edge the shorts became spacing items, so the
router reports any pin near a flush obstruction, touching or not.

Fix
---

Commit ``92d9205`` adds a step before detailed routing, which makes each
routing layer's notch obstruction flush with the edges again and cuts each
lane pin back from its edge by that layer's spacing to wide metal (0.28 um
on met2, 0.4 um on met3). The router then keeps every wire, the pins' own
access wiring included, clear of the notch by that spacing, and sees the
pins as clean. The routed ECO ends by giving the 248 pin shapes their full
length to the edge, after the last detailed route. Placement, the clock tree
and global routing are unchanged.

Runs
----

* Detailed routing, filler and the final database were rerun from the
  release's global route in a folder of their own. Detailed routing ended
  with 0 violations, and the step logs ``notch obstructions made flush on 6
  layers, 248 lane pin shapes cut back`` and ``248 lane pin shapes returned
  to the notch edges``.
* The router's rule check of the edge strips on the new final DEF finds no
  spacing item, only the 248 pin shorts that sign-off does not count.
* The same stages rebuilt in the main build folder gave an identical DEF.
  Sign-off's routing check on it passes::

      PASS  routing      6 of 6 items passed, 117 s

.. list-table:: Routing check at the notch edges
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release, ``69708f8``
     - this run, ``92d9205``
   * - sign-off routing items failed
     - 17 (met1 2, met3 15)
     - 0
   * - wires within wide-metal spacing of the notch (router's check)
     - 15
     - 0
   * - lane pin shapes touching the notch edges
     - 248
     - 248
   * - detailed route violations
     - 0
     - 0

Not run or unchecked
--------------------

* Timing, power and the project's own checks were not run on this layout
  here. The detailed routes differ from the release's, so they are judged in
  the next whole run from a clean checkout.
