hdn_top lane status ECO, run 2
==============================

The lane status register was patched into release 2.0's routed top
(``build/top/results/.../base/6_final.odb`` as ``make`` rebuilds it) from its
spare cells, by the scripted ECO of ``flow/top_eco.mk``. These trials shaped
the scripts, on uncommitted versions that led to commit ``4439ffe``. Each
was judged on the patch's own log and then on sign-off's ``frozen``,
``equiv``, ``slack``, ``electrical``, ``routing`` and ``antenna`` checks of
``hdn_top_eco``. Figures are from our own runs unless they name sign-off.

What changed
------------

The new synthesis keeps every register of the base and adds none. Random
patterns found 4 changed register inputs (read data bits 0, 2, 4 and 5), and
the equivalence checker's second round added the other read data bits and the
response flag: 9 in all. The status decode is 1 for one address in 16,384,
so random patterns never set it.

.. list-table:: Trials
   :header-rows: 1
   :widths: 6 46 10 10 28

   * - trial
     - method
     - spare gates (buffers)
     - nets rerouted
     - result
   * - A
     - cones from the full synthesis (17 cells) resynthesized from the spare
       kinds without mux2 and xor2; nearest spare to the median of a
       cell's points
     - 31 (11)
     - 98
     - the AXI strip's three groups ran out of a21oi and inverters, so the
       decode's inverter and three data bits sat in the lookup street with
       chains to and from it
   * - B
     - read data and response flag of the other registers kept as nets in
       the RTL patch, so the cones stop at the released gates; the 14-bit
       decode taken as the AND of three released nets (exact support); an
       a21oi and its inverter taken as a mux2 where the strip runs short
     - 19 (16)
     - 71
     - routed, but the router routed anew three tapped nets that run on
       met4 in the release (sign-off frozen: 3 changes on via3 and met4),
       and 763 spares had been taken as blocked by a test on pin boxes
   * - C
     - nets that only gained pins keep their wires and get a branch; the
       three met4 nets first, with met4 blocked but about their own wires;
       a spare left out only if no contact fits on its output pin
     - 19 (16)
     - 71
     - frozen: only li1 (each new contact); electrical: a weak released
       driver (o21ai_0) reaching a spare 170 to 240 um away, 43 fF against
       26.6, and a buffer hop of 1,300 um at 1.72 ns
   * - D
     - points weighted by their drivers' weakness, weak drivers first;
       a driver's reach from its drive resistance; hops measured round the
       macros, at most 1,250 um
     - 19 (18)
     - 77
     - two hops routed 1,868 and 2,064 um round a full channel (estimates
       802 and 1,241 um), 1.65 and 1.68 ns of slew
   * - E
     - after each pass, a hop routed over 1,600 um is split at the buffer
       nearest to the point halfway along its route
     - 19 (21)
     - 80
     - two passes; every group of the sign-off subset passes but frozen
       li1

Between D and E, a fixed step of 1,150 um left three shorts at one group's
buffer pins that three more routing calls did not clear, and the router then
skips its antenna cure (14 violations). A reach that shrank after each long
hop instead of splitting it moved the detours from hop to hop and did not
converge in three passes.

Mapping before routing
----------------------

In the release run (commit ``f5f77ea``, runs/release_8.rst) the resynthesis
gave 22 cells (9 a21oi, 11 inverters, 2 nand2); three a21oi and inverter
pairs became mux2, so 19 spares serve as gates, all in the AXI strip's
groups g07, g10 and g13, each within 240 um of the point that it wanted
(``build/eco/layout/spares_used.txt``)::

  _18__mux   spare_g13_mux2_0    mux2_1   2376.1  923.4   66.2
  _25_       spare_g13_aoi21_0   a21oi_1  2365.3  923.4   57.2
  _26_       spare_g13_inv_2     inv_2    2357.3  923.4    8.1
  _31_       spare_g07_aoi21_0   a21oi_1  2324.4  743.9  211.2
  ...

The lane modes reach them through chains of two or three spare buffers,
the first within 190 um of its flop at the notch corner. The second pass
split three hops halfway along their first routes, at g32 and g34 beside
channel 2/3. The longest routed hops are then 1,350 um (g06 to the AXI
strip) and 1,285 um; the estimate of the new read path before routing was
+6.563 ns of setup at ss on placement parasitics, and sign-off's extracted
parasitics give +5.570 ns.

Routing against held wires
--------------------------

The held-wire session turns every other net's wires into special wiring in
about 10 seconds for 25,500 nets. The router's first call added a buffer
(``antload4``) and 15 diodes to cure 19 antenna violations; with metal
bridges alone it cleared them without a cell. Lane pins at the notch edges
show 496 shorts against the notch's obstruction in these sessions, as in the
release flow, whose routing cuts them back; no routed net takes part, and
sign-off's routing check passes.

What was not done
-----------------

* The mapping does not weigh the free spares of each kind near a cell when
  it resynthesizes, so the mux2 substitution for a21oi and inverter pairs is
  a rule of the spare choice, proved afterwards by the equivalence check.
* Two weak-driver loads stay without a buffer, because no free buffer lies
  within their drivers' reach (``FLW-0970`` in the patch log); sign-off's
  electrical check passes on them.
