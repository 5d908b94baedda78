hdn_top lane enable ECO, run 1
==============================

The lane enable register was patched into release 1.2's routed top
(``build/top/results/.../base/6_final.odb`` as ``make`` rebuilds it from the
frozen RTL and scripts) by the scripted ECO of ``flow/top_eco.mk``. These
runs shaped the scripts. Each was judged on the patched, placed database and
then on sign-off's ``frozen``, ``equiv``, ``slack``, ``electrical`` and
``goals`` checks of the ECO's configuration (``hdn_top_eco``). Figures are
from our own runs unless they name sign-off.

What changed
------------

The new synthesis has 32 registers more than the base (4,561) and no lost
register. 57 register inputs changed: bits 4 and 9 of the span in every
level-1 FIFO entry (48), the read data bits 7:0 (8) and the AXI error flag.

.. list-table:: Trials
   :header-rows: 1
   :widths: 6 44 10 10 10 10 10

   * - trial
     - method
     - cone cells
     - repair cells
     - cells added
     - nets rerouted
     - sign-off
   * - 1
     - cones copied whole from the new synthesis, leaves named by the base
       synthesis; new cells at the mean of their connections; repair with
       20% slew margin
     - 159
     - 256
     - 447
     - 1,043 before repair
     - frozen only
   * - 2
     - cones stop at base nets with equal random patterns, named by the
       base synthesis; median placement; 10% margin
     - 107
     - 136
     - 275
     - 1,063
     - equiv failed: 10 registers
   * - 3
     - matching on the released layout's own netlist with equal patterns
       and equal leaves, each patch proved by the equivalence checker
     - 142
     - 141
     - 318
     - 1,062
     - frozen, equiv, slack pass
   * - 4
     - as 3, readers of a new net placed by its driver and drivers by their
       loads; nets that only lost a load keep their wires; last slew round
     - 142
     - 117
     - sign-off below
     - sign-off below
     - sign-off below

Causes and fixes
----------------

* Trial 1 copied the read multiplexer of bits 7:0 (about 80 cells) and
  placed the AXI slave's copied cells halfway to the lanes, because the
  mean pulled them toward the enable nets' far loads: 2 mm nets from
  ``a22oi_1`` cells, 6 to 7 ns of slew, and 224 slew buffers.
* Trial 2 took base nets by the name of the base synthesis. The layout's
  flow had restructured some of them: ``_07507_`` is an inverter of the read
  pointer in synthesis but of its double inversion in the layout, so four
  flight registers and six FIFO bits took the wrong polarity. Sign-off's
  equivalence check found them. Since trial 3 the patch is built on the
  layout's netlist and proved before it reaches the layout.
* The proof loop: random patterns missed the error flag, whose change needs
  the 14 address bits at 0x4024. The checker refuted it in round 1, a match
  below it was refuted twice more, and round 4 copies its cone whole and
  proves the patch equal to the new netlist.
* Trial 4's placement keeps the AXI slave's cells in its strip: long nets
  from the copied logic fell from 34 to 11 and repair cells from 141 to 117.
* Sign-off read two lane 4 entry bits at 0.75 ns against 0.75 where our
  extraction read them just under, so a last slew round with 5% in hand now
  runs on the routed wires (one buffer and one resize).

Nets rerouted
-------------

The 1,000-net target was missed in every trial. About 370 nets lose their
wires because their pins changed, and the new nets and repair nets add about
300, but the detailed router then reroutes 440 to 490 neighbouring nets whose
pins did not change, to clear spacing around the new wires (trial 4: 735
changed nets, of which 243 changed pins). Keeping the wires of nets that
only lost a load did not lower the figure. Holding every other net as fixed
special wiring in a scratch session and splicing the changed nets' wiring
back was not tried; it is the next step.

Clock arrival
-------------

``make eco-clock-report`` reads the 24 clock nets that the new flops joined.
The other sinks on them arrive 2 to 53 ps later at ff and 4 to 152 ps later
at ss than in release 1.2. The largest moves are on lane 7's two entry
gates, whose new flops were legalized about 140 um from their peers in the
crowded corner strip, and on the AXI leaf net that took all eight enable
flops (+34 ps at ff).
