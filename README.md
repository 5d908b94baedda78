# Bromyard-HDN

Bromyard-HDN is the hit dispatcher network of a track-trigger chip, in
sky130hd at 80 MHz. Eight hit lanes from the link receivers look up their
bounds in eight 512x32 table SRAMs, and a six-level network of
splitter-router nodes copies each hit to every engine port whose 4x4-cell
tile its bounds reach, 64 ports in all, with end-of-event markers behind
every event's hits. The top level `hdn_top` holds the lanes, tables, the
first two network levels, the feed stages and the AXI4-Lite registers. Four
copies of one hardened partition, `hdn_quadrant`, hold the last four levels
and the engine ports.

![hdn_top layout](doc/img/hdn_top_layout.png)

The picture is drawn from the GDS that is handed off, release 2.1's
metal-only change of the top, in the release run at commit `f5f77ea`.

The notch in the south-west corner is left free for the link receiver block,
and the hit lane pins stand on its two inner edges. The four partitions stand
in one row along the north edge, under the engine pins, and the SRAMs stand in
two columns on either side of the lookup street.

## Status

Release 2.1 adds a read-only lane status register at 0x4028: bit n reads 1
while lane n is joined. It is made as a metal-only change of release 2.0's
routed top from the spare cells that release 2.0 placed, the first use of
them ([picture](doc/img/hdn_top_eco.png): used spares in red, new wires by
layer). No cell is added, removed, moved or resized, and li1, via3, met4,
via4 and met5 stay as release 2.0 drew them. The RTL and bench changes are
patches in `eco/`, so `rtl/` and the flow still build release 2.0, and the
change has its own sign-off configuration, `hdn_top_eco`. The partition is
release 1.2's.

The release run of release 2.1 is a clean `make signoff` of commit `f5f77ea`
(`runs/release_8.rst`). It gives SIGNOFF PASS for `hdn_quadrant` and for
release 2.0's `hdn_top`, and SIGNOFF OPEN for `hdn_top_eco`: every check
passes but one item of the frozen comparison, `layer/li1`, which the command
fails for each new contact (mcon, whose lower layer is li1), so that no
spare pin can be reached without failing it. That item is pending with a
reason that starts with 'tool:' (`signoff/pending`), and `make check-li1`
stands in: li1 of both GDS, merged with the cells' and contacts' pads, is the
same. Release 2.1 is therefore not signed off by the command. Every own
check passes on the ECO layout. CI (`.ci/run` with an empty HOME) passed at
`f5f77ea` in 13.7 minutes.

## Targets and results

Figures come from the release run of release 2.1 at commit `f5f77ea`
(`runs/release_8.rst`), on the ECO layout that `make handoff` hands off;
release 2.0's (commit `86f5b1c`) stand in brackets. SRAM figures rest on a
typical-only timing model with derates and are estimates. The partition is
release 1.2's layout.

| target | limit or goal | `hdn_quadrant` | `hdn_top`, release 2.1 (2.0) | source |
|---|---|---|---|---|
| sign-off verdict, one clean `make signoff` | SIGNOFF PASS | PASS, 29 checks | `hdn_top_eco` OPEN, 31 checks pass, one item pending (tool); release 2.0's `hdn_top` PASS, 31 checks | `signoff run` whole |
| cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | sign-off frozen |
| layers li1, via3, met4, via4, met5 | unchanged | | via3, met4, via4, met5 unchanged; li1 pending (each new contact counted), li1 mask unchanged | sign-off frozen, `make check-li1` |
| nets rerouted (goal) | 100 or fewer | | 80 | sign-off goals |
| lane rate, equal event lengths | 7.9 or more | 8.0 | 8.0 (8.0) | bench `+test=workload` |
| latency, lane to engine port | 11 cycles or less | 10 | 10 (10) | bench `+test=latency` |
| setup slack at ss, 12.5 ns | 0 or more | +0.156 ns | +0.145 ns (+0.144); new read path +5.570 ns | sign-off slack, `make eco-read-path` |
| top hold slack at ss and ff (goal) | +0.030 ns or more | +0.138 ns | +0.092 ns (+0.092) | sign-off slack |
| power, sustained workload (goal) | 146 mW or less | 5.93 mW | 145.87 mW (145.84) | sign-off goals |
| power of the top's own cells (goal) | 22.7 mW or less | | 22.62 mW (22.59) | sign-off goals |
| standard-cell area of the top, spares included (goal) | 270,000 um2 or less | | 259,725 um2 (259,725) | sign-off goals |
| spares used (own check) | as the change needs | | 41 of 988: 22 buffers, 8 inverters, 6 AOI21, 3 MUX2, 2 NAND2, in 15 groups; 37 groups whole, farthest top flop 1,094 um from a whole group (179.0) | `make check-spares` |
| clock delay cells on the top's clock networks (own check) | 150 or fewer | | 99 (99) | `make checks` |
| clock slew at every clock pin (own check) | 0.23 ns or less | at most 0.214 ns at ss | 0.225 ns at ss (0.222); SRAM inputs 0.372 ns against 0.75 (0.371) | `make checks` |
| flat skew, both levels | 0.8 ns | 0.574 ns at ss, 0.346 at tt, 0.246 at ff (0.573, 0.346, 0.245) | | `make checks` |
| flat timing and the budget set | met by every copy | func and shift, ss and ff, pass; least margin 0.021 ns (0.011) | | `make checks` |
| scan chains shifted | every chain | 4 chains | 21 chains, 23,783 flops | `make top-scan` |
| li1 mask after the change (own check) | unchanged | | unchanged, 0 areas added or removed | `make check-li1` |
| control outputs known after reset | never unknown | pass | pass, on release 2.1's RTL and netlist | `make checks` |
| static IR drop, stacked | 3% | | at most 0.129% | `make checks` |
| mutants, coverage | 85% of 30, 70% of 20; 90% | pass | pass: 27 of 30, 19 of 20; 97.3% of lines, 93.1% of branches | sign-off |
| CI (`.ci/run`, empty HOME), the ECO configuration's groups included | 20 minutes or less | | passed at `f5f77ea` in 13.7 minutes (8.8) | `.ci/run` |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off |
| outline, channels, pin order, partition pins | unchanged | unchanged | unchanged | floorplan, `make checks` |

## Open items and known weaknesses

- Release 2.1's frozen item `layer/li1` is pending as a fault of the
  command (`signoff/pending`): it counts every new contact under li1. The
  change asks for mcon with met1 to met3, and `make check-li1` shows the
  merged li1 mask unchanged.
- The AXI strip's three spare groups are used up by release 2.1, so the
  AXI slave's flops are now about 1,094 um from a whole group (release 2.0's
  200 um reach rule is not a target of the change). Its three groups held
  six AOI21 and nine inverters for nine AOI21-inverter pairs, so three pairs
  became MUX2 by a rule of the spare choice, which the equivalence check of
  the patched netlist proves, not by the resynthesis.
- Two weak-driver loads of the change have no buffer, because no free buffer
  lies within their drivers' reach; sign-off's slew and capacitance checks
  pass on them (`runs/eco_2.rst`).
- Where the alignment's set is completed by a lane without a position
  leaving it, the documents give A as C+2 but the bench's model dates the
  target a cycle later and no test joins a lane to such a set; a lane that
  leaves short of T at A+2 or A+3 is not exercised either (review S10 and
  the bench author's notes).
- Four mutants survive on the patched RTL, the same four as on release
  2.0's and none in the new logic: a level-2 clip bit inside one tile, a
  FIFO entry's gate enable at a pointer value that never occurs, a level-6
  empty-span test that no hit reaches, and a port's gate without its reset
  term, visible only on `eng_eoe` while `eng_valid` is low, where the
  interface states no value (`runs/bench_1.rst` gives each reason).

- The top meets its own-cell power goal by 0.08 mW (22.62 mW against
  22.7) and the workload goal by 0.13 mW. The clock tree's power moved by
  about 0.6 mW from one placement to the next in the trials of
  `runs/top_power_3.rst`, so a change that moves the placement can miss
  them again. They were met in the fifth attempt, after four that missed:
  the data slew limit back at the cell library's 1.5 ns, the balance's
  smallest delay step a `clkbuf_4`, and the lane hit counters' upper 28 bits
  behind clock gates (an RTL change after freeze, reviewed as G1 to G3).
- The budget set's minimum at the engine outputs holds by 0.021 ns at ff
  (0.011 ns on release 2.0's layout).
  The engine outputs cross the top without a register, so the margin is the
  partitions' clock arrival against the top's, which the balance now aims
  0.1 ns apart (it had failed by 0.024 ns at ss in a trial).
- The top's setup slack is +0.145 ns, on a lane 3 input into its tag
  register: the lane inputs' fan-out now sees the slower edges of the 1.5 ns
  data slew limit.
- Sign-off holds the SRAM address and mask pins only to the constraints'
  1.5 ns, because the SRAM view's own 0.04 ns is one that no cell meets. The
  flow's copy of the view holds every SRAM input to 0.75 ns, and the
  project's clock slew check measures it (worst 0.372 ns at ss).
- The least maximum margin of the budget set is 0.756 ns (`lane_ready` at
  ss).
- The bench of release 2.0 was written from the specification by an author
  other than the RTL's. Its 12 runs pass in both simulators, and sign-off's
  bench, coverage and mutant groups pass at both levels. The edges that its
  author found unstated are now in the specification, and the reference
  model follows them (`doc/design_review.rst`). Directed cases in the model
  cases run cover a late lane whose first alignment marker is newer than the
  target, and alignment sets completed or emptied by lanes that leave.
- The rate with a lane disabled is not a stated figure and is not measured:
  a disabled lane closes each event three or more cycles after the oldest
  enabled lane.
- A joined lane's dropped older tag can release its lead-limit hold for one
  marker, which the limit then holds 16 ahead, as after a skipped tag.
- A lane enabled while the alignment's target falls back (links more than
  15 events apart) discards until its tags come round to the target.
- Spare flops take no clock and are out of the scan chains until a change
  uses them, so they are not tested by scan. Release 2.1 uses none.
- The partition holds no spare cells: its outline is fixed at the
  specification's 50% utilization.
- Every input port's buffer is kept from global placement on, because setup
  repair took them out in some builds; the lane inputs' are sized to buf_4.
- The `eng_ready` minimum of the budget set is met with a delay cell at
  each of the top's 64 `eng_ready` pins (`runs/eng_ready_1.rst`).
- The partition's hold margin of 0.15 ns has its reason in the
  specification; its configuration gets the comment when the partition is
  next rebuilt.
- The engine outputs' hold at ff has almost no slack of its own, so from one
  build to the next between none and about 740 of the 1,984 output port
  buffers become delay cells (`runs/top_power_1.rst`).
- One feed stage of each partition sits in the street beside its level-2
  node, up to 1.6 mm from the partition's pins, and the budget set is
  derived for that.
- The counter wrap run (`make sim-counter-wrap`) loads the counters from a
  bench top of its own, so it runs outside sign-off's bench.
- Metal fill is left out of both levels, because the flow's fill layers are
  missing from the kit's GDS layer map, so density is not checked.
- The sky130 technology LEF has no OVERLAP layer, so tools that read it skip
  the abstract's outline shapes.
- RTL freeze was declared at commit `55527df`. The lane enable register
  (release 1.3), the disabled lane's exit from the marker rules and the
  counters' clock gates (release 2.0) and the lane status register (release
  2.1, a patch in `eco/`) are the changes since, with their reasons in the
  specification.
- The counter wrap run (`make sim-counter-wrap`) and the bench's counter
  cases read the counters on the RTL only. The counters' upper bits are
  reached on netlists only through sign-off's gate-level runs, which count
  far fewer hits.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench, mutant and coverage groups at both levels, the partition's flow through global placement with its own checks, the equivalence proof of that netlist, and early sign-off of both levels |
| `make` | every result of both levels, their views, checks, pictures and the hand-off views, from the committed files |
| `make signoff` | both levels rebuilt to GDS, partition first, then release 2.1's ECO; the sign-off command on the partition, release 2.0's top and the ECO, then the project's own checks across the hierarchy on the ECO layout |
| `make eco-src`, `make eco-final` | release 2.1's patched RTL and bench, and its metal-only ECO from the spare cells on release 2.0's routed top (part of `make signoff`) |
| `make sim-eco`, `make sim-eco-verilator` | release 2.1's bench runs in the project's simulator and in Verilator |
| `make check-li1`, `make eco-read-path` | the ECO layout's li1 mask against release 2.0's, and the new read path's slack on sign-off's parasitics |
| `make handoff` | the hand-off views of both levels |
| `make checks`, `make checks-fail` | the project's own checks on the signed-off layouts, and the same checks on bad inputs, where each must fail |
| `make flat-reports` | the flat timing reports by mode, corner and port group |
| `make sim`, `make sim-verilator` | the testbench runs in the project's simulator and in Verilator; `make sim` also runs the counter wrap case |
| `make model` | the Murphi models of the marker protocol and the lane enable rules (needs the Debian package rumur; not run in CI) |
| `make check-spares`, `make check-spares-fails` | the spare cells on the handed-off layout (the spares that release 2.1 took, the groups left whole and their reach), and the same check on a layout with one group cut |

`build/` holds every result and is never committed; a link to a cache folder
serves as well.

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
with the sky130hd platform, the sky130A PDK with its SRAM macros, Verilator,
OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocking, budgets, protocol models and RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, handshakes, register map, resets, the engine-port order and the partition's pins.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them.
- [runs/](runs/): the table of runs (`runs.csv`), a record of each run that decided something, and the sign-off figures (`signoff.csv`).
