hdn_top lane pins at the notch, run 1
=====================================

The hit lane pins of the top stood 0.28 um (met2, lanes 0 to 3 on the
notch's north edge) and 0.4 um (met3, lanes 4 to 7 on its east edge) inside
the notch, in the floorplan, the final layout, the GDS and the LEF abstract.
The link receiver block in the notch must meet them at the boundary, as the
other edges' pins meet the die edge. This run found why the pins stood off
and put them on the edges with commit ad0ef44. All layouts of the run were
built in a folder of their own from an export of commit 85df2f5, with that
commit's netlist and the partition and SRAM views of the top's last build.

Cause
-----

``initialize_floorplan`` with the polygon die fills the notch, the die's
bounding box less the polygon, with a hard placement blockage and with one
obstruction on each of the 13 layers from nwell to met5. Every obstruction is
the rectangle (0, 0) to (600, 920), flush with the notch's inner edges. The
router counts an obstruction as wide metal of no net, so a pin shape that
touches a notch edge touches the obstruction. These were the 248 shorts of the
top's first detailed route (clock tree and routing, run 1), and commit
ae0bbad answered them by moving every lane pin inward by its layer's spacing
to wide metal. We confirmed on a copy of the synthesized database that
``initialize_floorplan`` alone adds the 13 obstructions and the blockage.

We reproduced the shorts on a copy of the top's final database by moving the
lane pin shapes onto the edges and checking the rules in the two edge strips.
Every lane pin shorts to the obstruction::

    violation type: Short
        srcs: net:hit_valid[3] obstruction:
        bbox = (331.7000, 919.9990) - (331.9800, 920.0010) on Layer met2

Pin placement and the abstract are not involved. ``place_pin`` puts each pin
exactly where it is asked to, and the offsets were the pin script's own. The
abstract writer copies the pin shapes unchanged, and the abstract script
clips only obstructions.

Fix
---

The pin script runs right after macro placement. It now replaces each
routing layer's notch obstruction with one drawn back from the two inner
edges by that layer's spacing to wide metal (li1 0.17 um, met1 and met2
0.28, met3 and met4 0.4, met5 1.6), and places the lane pins with their
outer side on the edge. The sky130 spacing tables have a single
parallel-run-length column, so the router must keep exactly that spacing to
the obstruction at any run length. Metal can then reach a notch edge but
never cross it. Cut layers, wells and the placement blockage keep the full
notch.

The abstract check now also fails when a pin shape within 2 um of a notch
edge does not touch it, or when no pin touches a notch edge. On the previous
hand-off abstract it fails as it should::

    pin hit_data[103] met2 RECT 370.34 920.28 370.62 921.28 stands 0.280 um off the notch edge
    ABSTRACT notch pins FAIL  0 pin shapes touch the notch edges, 248 stand off by up to 0.400 um

Runs
----

* The new pin script was run on a copy of the top's floorplan database.
* Three whole flows, floorplan to final database, were run from the same
  netlist and views. The control had the scripts of commit 85df2f5, the
  trial drew the obstruction back but left the pins at their old offsets,
  and the fix had the script of commit ad0ef44 (its comments were reworded
  after the run). The control reproduces the top's last build exactly
  (same placement wire length and global route length).
* The rules were checked in the two notch edge strips, wiring was checked
  for opens and dead ends, and every shape and instance was searched for
  inside the notch.
* The view step for the slow corner, the abstract script and the abstract
  check were run on the fix's final database. The recipes of
  ``top-abstract-check`` and ``check-abstract-fails`` were run by hand,
  because through make their prerequisites would rebuild the top in its
  main build folder, where other work was running.
* The fix's GDS was written and merged, and its pin shapes were measured.

.. list-table:: Lane pin shapes against the notch edges (248 shapes)
   :header-rows: 1
   :widths: 40 30 30

   * - view
     - before (85df2f5)
     - after (ad0ef44)
   * - floorplan database, north edge (met2)
     - 0.280 um inside
     - 0.000, 124 touching
   * - floorplan database, east edge (met3)
     - 0.400 um inside
     - 0.000, 124 touching
   * - final database, both edges
     - 0.280 and 0.400 inside
     - 0.000, 248 touching
   * - GDS pin datatype, both edges
     - 0.28 and 0.40 inside
     - 0.000, 248 touching
   * - LEF abstract (abstract check)
     - 248 stand off, FAIL
     - 248 touch, pass
   * - raw abstract (``check-abstract-fails``)
     - notch and overlap FAIL
     - notch and overlap FAIL

.. list-table:: Whole flows from the same netlist and views
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - control
     - trial
     - fix
   * - notch obstruction
     - flush
     - drawn back
     - drawn back
   * - lane pins
     - 0.28 / 0.4 inside
     - 0.28 / 0.4 inside
     - on the edges
   * - global placement wire length (um)
     - 1,847,136
     - 1,871,653
     - 1,892,671
   * - global route length (um)
     - 2,718,292
     - 2,720,456
     - 2,762,451
   * - global route overflow (tracks, no edge short of tracks)
     - 544
     - 632
     - 692
   * - detailed route violations
     - 0
     - 0
     - 0
   * - rule violations in the notch edge strips
     - 0
     - 0
     - 0
   * - wiring faults
     - 0
     - 0
     - 0
   * - shapes or instances inside the notch
     - 0
     - 0
     - 0
   * - other nets' nearest metal to the north / east edge (um)
     - 0.845 / 0.370
     - 0.390 / 0.365
     - 0.390 / 0.460
   * - setup WNS, func mode, ss / ff (ns)
     - 1.433 / 3.889
     - 0.950 / 3.811
     - 0.972 / 3.828

The timing rows come from our own short script on the final database,
extracted with the max and min rules. Any change to the floorplan, even the
obstruction alone, moves global placement, so the three layouts differ
throughout. The worst setup path of the fix is a lane 5 input, which the
hold repair padded with a slower delay cell than in the control. The wire
from the pin itself adds 0.014 ns in both.

Not run or unchecked
--------------------

* The top was not rebuilt in its main build folder, and sign-off was not
  run on the new layout. The top's floorplan there is now out of date, and
  its hand-off views keep the old pins until the top is rebuilt.
* Hold from our timing script misses at both corners on all three layouts,
  the control included, so the script does not time hold as sign-off does.
  We did not use its hold figures, and timing was not compared at sign-off.
* We did not measure how far placement varies between runs of an unchanged
  design, so the 0.46 ns lower setup WNS at ss is not separated from that
  variation.
* The other nets of the top are no longer kept off the notch edges by the
  obstruction. Only the router's own keep-off from the die edge remains,
  and we did not confirm that it applies to the notch edges. The nearest
  such metal was 0.39 um from an edge in this run, and the receiver block
  must keep its own spacing to the notch edges.
* The new pin rule of the abstract check has no failing case under make of
  its own. It was seen to fail by hand on the previous hand-off abstract.
* The README, the integration notes and the specification (Lane entry and
  the west arm) still give the old offsets of 0.28 and 0.4 um.
