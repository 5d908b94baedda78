Release run 2.0
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``0022cd3``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and the top from synthesis to GDS, ran the sign-off command on
both, then the project's own checks, and exited 2 after 21 minutes.

Verdicts::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL hdn_top (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, faults
    fail power_mw: 147.83 (at most 146)
    fail cell_area_um2: 2.8433e+05 (at most 2.7e+05)
    fail top_cells_power_mw: 24.555 (at most 22.7)

Every other check of the top passed, the bench (12 runs), coverage, mutants
and gate simulation included: setup +1.096 ns at ss, hold +0.043 ns (goal
+0.030 ns met), electrical, DRC, LVS, antennas, routing, power grid and IR
drop. The ``record`` check compares with release 1.2's recorded figures and
fails on the same area and power figures and on the synthesis cell count.

Own checks
----------

========================  ==================================================  ======
check                     result                                              status
========================  ==================================================  ======
flat timing               func and shift, ss and ff; budget set met by        pass
                          every copy
flat skew                 0.457 ns at ss, 0.272 at tt, 0.195 at ff            pass
clock delay cells         98 on the top's clock networks (limit 150)          pass
clock slew                worst 0.214 ns at ss (limit 0.23)                   pass
north-edge order,         1,984 pins in order; four copies as the abstract    pass
partition pins
four-state check          0 unknown in 1,881 samples, RTL and netlist         pass
stacked IR drop           at most 0.127% against 3%                           pass
scan shift                failed: counted 104 spare flops that stay out of    fail
                          the chains (23,887 against 23,783)
spare cells               988 cells in 52 groups, 1.91% of 51,622 cells;      fail
                          one flop (``gen_lane[2].u_lookup.flight_hit_q[10]``)
                          206.1 um from a whole group, against 200
========================  ==================================================  ======

After the run the scan count was fixed to leave out the spare flops (commit
``ca7ea23``); ``make top-scan`` then passed on this run's layout with 23,783
flops in all 21 chains. The spare reach miss needs the spare sites chosen with
more margin than 40 um for legalization, or the flop kept nearer; it stays
open. The hand-off views and the layout picture were not made from this run,
and ``runs/signoff.csv`` was not renewed with ``--record``.
