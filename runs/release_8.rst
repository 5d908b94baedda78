Release run 2.1
===============

``make signoff`` from a clean checkout: a fresh clone of commit ``f5f77ea``
with ``build/`` linked to an empty folder, on four threads. It rebuilt the
partition and release 2.0's top from synthesis to GDS, made release 2.1's
metal-only change on that top from its spare cells (two passes), ran the
sign-off command on the partition, release 2.0's top and the change, then
the project's own checks on the change's layout, and exited 0 after 36
minutes (2,130 s).

Verdicts::

  SIGNOFF PASS hdn_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS hdn_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF OPEN hdn_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

The one open item is the frozen comparison's ``layer/li1``::

  layer/li1 fail 65 changes: eco_status_01 (L1M1_PR new at 2320.01 744.77),
    eco_status_02 (L1M1_PR new at 2317.25 744.43), ...

Each is a contact (mcon) at a spare's pin, which the command counts under
li1, its lower layer. No li1 wire changed, and ``make check-li1`` found the
merged li1 mask of both GDS equal (``LI1 PASS 0 li1 areas added, 0
removed``). The item stands in ``signoff/pending`` with a reason that starts
with 'tool:'. Every other frozen item passed: base layers, placement, clock
tree, pins, pin order, outline, via3, met4, via4 and met5 with 0 changes.

Every own check passed in the same run.

Figures
-------

=======================================  ==============  ============
figure                                   2.1 at          2.0 at
                                         ``f5f77ea``     ``86f5b1c``
=======================================  ==============  ============
cells added, removed, moved, resized     0, 0, 0, 0
nets rerouted                            80
spares used                              41 (19 gates,
                                         22 buffers)
top setup slack at ss (ns)               +0.145          +0.144
new read path at ss, setup / hold (ns)   +5.570 /
                                         +0.964
top hold slack, worst corner (ns)        +0.092          +0.092
top cell area, spares included (um2)     259,725         259,725
top own-cell power (mW)                  22.62           22.59
power, sustained workload (mW)           145.87          145.84
synthesized top cells                    14,022          14,041
top wire length (mm)                     2,303           2,278
flat skew ss / tt / ff (ns)              0.574 /         0.573 /
                                         0.346 /         0.346 /
                                         0.246           0.245
clock delay cells on the top's clocks    99              99
worst clock slew at ss (ns)              0.225           0.222
worst SRAM input slew at ss (ns)         0.372           0.371
budget set, least minimum margin (ns)    0.021           0.011
farthest top flop from a whole group     1,094 um        179.0 um
=======================================  ==============  ============

The partition is release 1.2's and reads the same: setup +0.156 ns, hold
+0.138 ns, 181,090 um2 of cells, 5.93 mW. Release 2.0's top, rebuilt in the
same run, reads its own release figures.

The new read path runs from the alignment's lane mode flops at the notch
corner to the AXI read data flops, through two or three spare buffers and
one gate; its worst setup slack is +5.570 ns at ss on sign-off's extracted
parasitics (``make eco-read-path``). The top's worst setup path is still the
lane 3 input of release 2.0. The own-cell power grew by 0.02 mW with the
41 spares that now switch. The clock slew's worst pin moved by 0.003 ns at a
lane 6 clock buffer, whose wires did not change, with the coupling of new
wires beside them.

Spares used, by kind and group (``make check-spares``)::

  aoi21 6, buf 22, inv 8, mux2 3, nand2 2
  g06 2, g07 7, g10 6, g13 8, g18 1, g19 2, g20 2, g21 2, g23 1, g24 2,
  g25 2, g28 2, g31 1, g32 1, g34 2; 37 groups whole
  SPARES PASS 52 groups, 988 spare cells, 2.01% of 49243 cells, farthest flop
    1093.8 um from a whole group, widest group 20.2 um about its centre (g11),
    41 spares used, 37 groups whole

Own checks
----------

========================  ==================================================  ======
check                     result                                              status
========================  ==================================================  ======
flat timing               func and shift, ss and ff; budget set met by        pass
                          every copy (least margin 0.021 ns, eng_data and
                          eng_valid minimum at ff; least maximum 0.756 ns,
                          lane_ready at ss)
flat skew                 0.574 ns at ss, 0.346 at tt, 0.246 at ff            pass
clock delay cells         99 on the top's clock networks (limit 150)          pass
clock slew                worst 0.225 ns at ss (limit 0.23), 32,212 pins;     pass
                          SRAM inputs worst 0.372 ns (limit 0.75), 456 pins
north-edge order,         1,984 pins in order; four copies as the abstract    pass
partition pins
four-state check          0 unknown in 1,881 samples, release 2.1's RTL and   pass
                          netlist
stacked IR drop           at most 0.129% against 3%                           pass
scan shift                21 chains, 23,783 flops, every bit checked          pass
spare cells               as above                                            pass
li1 mask                  0 li1 areas added or removed                        pass
========================  ==================================================  ======

Hand-off, failing inputs and simulations
----------------------------------------

``make handoff`` collected the 24 hand-off views with their checksums, the
top's from the change's layout. The partition's are release 2.0's (every
checksum but the GDS, whose records differ only in their dates). The top's::

  6bd5cb26b9cdaefc809e6d06bc4d14ff7e3f7afd2fbf9acdf6d2c7781ed09e94  hdn_top/hdn_top.gds
  c4678279cc4cb6830bcfd507da11b882a20ca0c29f763fe3bdaee1c9267e40a3  hdn_top/hdn_top.lef
  f621c324b5dbaebf4287ab6ba4533bee922f8b5f0f07440faffc357218c4a304  hdn_top/hdn_top.v
  e50a7dfc8b8f77b9eb5179581486a9dfee03a10af53ff2f37e7ecfd6d8347f8b  hdn_top/hdn_top_slow.lib
  eef2b8225c23c94e1b05cab5b3e64f1c5351ce527b39bd15e23169e47b59415f  hdn_top/hdn_top_typical.lib
  fe88e0d773e065db6378302f2ee18eee1c5ebfd506c8613701ff570af6399e17  hdn_top/hdn_top_fast.lib

``make -k checks-fail`` exited 0: each own check failed on its bad input,
the li1 check among them on a copy of the GDS with one li1 square added.

On the same clone, ``make sim-eco`` and ``make sim-eco-verilator`` passed
all 12 bench runs of release 2.1 in each simulator, and the counter wrap
run in both. CI (``.ci/run`` with an empty HOME, a fresh clone of
``f5f77ea``, sign-off's functional groups on ``hdn_top_eco`` included)
passed in 13.7 minutes, with this release run on the same machine.

``runs/signoff.csv`` was renewed for ``hdn_top_eco`` with ``--record`` on the
layout of ``90d13d0`` before this run, and this run's figures equal the
recorded ones.

Not run
-------

``make model`` was not run again: the protocol models are release 2.0's, and
the change adds no rule to the marker protocol. Gate-level runs of the new
bench cases are sign-off's own (``gatesim`` passed).
