# Bromyard-HDN

Bromyard-HDN is the hit dispatcher network of a track-trigger chip, in
sky130hd at 80 MHz, with a 90 MHz speed grade on the same layout. Eight hit
lanes from the link receivers look up their bounds in eight 512x32 table
SRAMs, and a six-level network of splitter-router nodes copies each hit to
every engine port whose 4x4-cell tile its bounds reach, 64 ports in all,
with end-of-event markers behind every event's hits. The top level
`hdn_top` holds the lanes, tables, the first two network levels, the feed
stages and the AXI4-Lite registers. Four copies of one hardened partition,
`hdn_quadrant`, hold the last four levels and the engine ports.

![hdn_top layout](doc/img/hdn_top_layout.png)

The picture is drawn from release 3.0's merged top GDS as built at commit
`09ba0cf`; the release run at `3057314` rebuilt the same layout (equal DEF
and netlists).

The notch in the south-west corner is left free for the link receiver block,
and the hit lane pins stand on its two inner edges. The four partitions stand
in one row along the north edge, under the engine pins, and the SRAMs stand in
two columns on either side of the lookup street.

## Status

Release 3.0 is one new layout of each level, closed at 90 MHz and signed off
twice on the same files: at 80 MHz against the specification's limits
(`hdn_quadrant`, `hdn_top`) and at 90 MHz against the grade's
(`hdn_quadrant_90`, `hdn_top_90`). The constraints of each level are written
once with the grade as a variable. Release 2.1's lane status register is now
in `rtl/`, and its metal-only change stage is retired. The lane input stage
was restructured for the 90 MHz lane inputs, with the same function in the
same cycle. Release 2.1 stays buildable from its own commit (see the
releases document).

The release run is a clean `make signoff` of commit `3057314` (run record
"Release run 3.0"). It builds each level once, at 90 MHz, and gives
SIGNOFF PASS for all four configurations: `hdn_quadrant` and
`hdn_quadrant_90` (29 checks each), `hdn_top` and `hdn_top_90` (31 checks
each). Every own check passes at both grades, the locked bench passes in both
simulators at both periods, and every target below is met. CI (`.ci/run`
with an empty HOME) passed in 10.6 minutes at `b59cb31`, the commit that
records the release run.

## Targets and results

Figures come from the release run of release 3.0 at commit `3057314` (run
record "Release run 3.0"), on the one layout of each level that `make
handoff` hands off. Release 2.1's figures (commit `f5f77ea`) stand beside the
80 MHz column. SRAM figures rest on a typical-only timing model with
derates and are estimates.

| target | limit or goal | 80 MHz (`hdn_quadrant`, `hdn_top`) | release 2.1, 80 MHz | 90 MHz (`hdn_quadrant_90`, `hdn_top_90`) | source |
|---|---|---|---|---|---|
| sign-off verdict, one clean `make signoff` | SIGNOFF PASS, both levels | PASS, PASS (29 and 31 checks) | `hdn_quadrant` PASS, `hdn_top_eco` OPEN (one tool item) | PASS, PASS (29 and 31 checks) | `signoff run` whole |
| setup slack at ss | 0 or more | partition +0.162 ns, top +1.292 ns, flat +1.155 ns | +0.156, +0.145 ns | partition +0.123 ns, top +0.273 ns, flat +0.246 ns | sign-off slack, `make checks` |
| top hold slack at ss and ff (goal) | +0.030 ns or more | +0.042 ns (flat +0.065) | +0.092 ns | +0.042 ns (flat +0.065) | sign-off slack, `make checks` |
| power, sustained workload (goal) | 150 mW or less at 80 MHz, 168 at 90 | 146.08 mW | 145.87 mW | 164.32 mW | sign-off goals |
| power of the top's own cells (goal) | 24.0 mW or less at 80 MHz, 27.0 at 90 | 22.71 mW | 22.62 mW | 25.54 mW | sign-off goals |
| top standard-cell area, spares in (goal) | 285,000 um2 or less | 269,970 um2 | 259,725 um2 | the same layout | sign-off goals |
| partition utilization | 51% or less | 49.4% | 50.0% | the same layout | sign-off figures |
| latency, lane to engine port | 11 cycles or less | 10 | 10 | 10 | bench `+test=latency` |
| lane rate, equal event lengths | 7.9 or more | 8.0 | 8.0 | 8.0 | bench `+test=workload` |
| flat timing and the budget set, every copy, `func` and `shift`, ss and ff (own check) | met | pass; least margin 0.410 ns (`lane_span`, max), 0.050 ns (engine outputs, min at ff) | pass; 0.756, 0.021 ns | pass; least margin 0.110 ns (`lane_span`, max), 0.050 ns (min at ff); bound between the sets met | `make checks` |
| flat skew, both levels (own check) | 0.8 ns | 0.558 ns at ss, 0.326 at tt, 0.233 at ff | 0.574, 0.346, 0.246 | the same tree | `make checks` |
| clock slew at every clock pin at ss (own check) | 0.23 ns | 0.215 ns; SRAM inputs 0.423 ns against 0.75 | 0.225, 0.372 ns | the same tree | `make checks` |
| clock delay cells on the top's clock networks (own check) | 150 or fewer | 107 | 99 | the same tree | `make checks` |
| scan shift of every chain, four-state after reset, north-edge order, partition pins (own checks) | pass | pass: 21 chains, 23,783 flops | pass | the same layout | `make checks` |
| spares (own check) | a whole group within 200 um of every top flop; four of every AXI slave flop | 56 groups, 1,064 cells (2.06%); farthest flop 174.5 um; 4 groups by every AXI flop | 41 of 988 used; AXI flops 1,094 um from a whole group | the same layout | `make check-spares` |
| static IR drop, stacked | 3% | 0.130% (top alone 0.346% against 2.0%) | 0.129% | 0.146% (top alone 0.389%) | sign-off, `make checks` |
| locked bench, both simulators | pass | 12 of 12 runs in each | 12 of 12 | 12 of 12 runs in each at 11.111 ns | `make sim`, `make sim-verilator` |
| mutants, coverage | 85% of 30, 70% of 20; 90% | 27 of 30, 19 of 20; 97.3% of lines, 93.3% of branches | 27, 19; 97.3%, 93.1% | not run (the same RTL and bench) | sign-off |
| CI (`.ci/run`, empty HOME), the grade's lock, design and bench groups included | 20 minutes or less | passed in 10.6 minutes (at `b59cb31`) | 13.7 minutes | included | `.ci/run` |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | sign-off |
| outline, channels, pin order, partition pins | unchanged | unchanged | unchanged | unchanged | floorplan, `make checks` |

The worst paths are in the release record. At 90 MHz the top's worst setup
path runs from the alignment's target register into lane 3's ready flop
(+0.273 ns), and flat the worst runs from `hit_data[112]` into a lane 4
buffer entry's clock gate (+0.246 ns). Hold binds at ff on `hit_data[136]`
into a lane 4 buffer entry (+0.042 ns), the same at both grades.

## Open items and known weaknesses

`tb/pending`, the project's one list of open items while the lock holds it,
is empty: no check is open.

- The lane input stage was restructured for the 90 MHz lane inputs (tag
  tests as bit masks, the pass decision and the buffer count from registered
  values). It moves no work between units or cycles, so it had no fresh
  review. It was proved equal to the previous RTL with Yosys's equivalence
  passes (run record "90 MHz trial of both levels"), and the locked bench
  passes on it.
- The 90 MHz budget set's margin over the top's measured share was 0.25 ns
  on the trial layout. On the release layout the `lane_span` share grew by
  0.28 ns, so the least margin is 0.110 ns. A build that moves the feed
  runs can miss it, and both sets are then derived again.
- The budget set's minimum at the engine outputs holds by 0.050 ns at ff.
  The engine outputs cross the top without a register, so the margin is the
  partitions' clock arrival against the top's.
- Hold at the top is +0.042 ns against the 0.030 ns goal, on a lane input
  into its buffer entry at ff.
- Where the alignment's set is completed by a lane without a position
  leaving it, the documents give A as C+2 but the bench's model dates the
  target a cycle later and no test joins a lane to such a set; a lane that
  leaves short of T at A+2 or A+3 is not exercised either.
- Four mutants survive, the same four as in release 2.0 and 2.1, none in the
  changed logic: a level-2 clip bit inside one tile, a FIFO entry's gate
  enable at a pointer value that never occurs, a level-6 empty-span test
  that no hit reaches, and a port's gate without its reset term, visible
  only on `eng_eoe` while `eng_valid` is low, where the interface states no
  value (the run record "Testbench mutants and coverage, run 1" gives each reason).
- Mutants and coverage run at 80 MHz only, since the RTL and bench are the
  same at both grades and the bench counts in cycles.
- Sign-off holds the SRAM address and mask pins only to the constraints'
  1.5 ns, because the SRAM view's own 0.04 ns is one that no cell meets. The
  flow's copy of the view holds every SRAM input to 0.75 ns, and the
  project's clock slew check measures it (worst 0.423 ns at ss).
- The rate with a lane disabled is not a stated figure and is not measured:
  a disabled lane closes each event three or more cycles after the oldest
  enabled lane.
- A joined lane's dropped older tag can release its lead-limit hold for one
  marker, which the limit then holds 16 ahead, as after a skipped tag.
- A lane enabled while the alignment's target falls back (links more than
  15 events apart) discards until its tags come round to the target.
- Spare flops take no clock and are out of the scan chains until a change
  uses them, so they are not tested by scan. The partition holds no spare
  cells: its outline is fixed at the specification's 50% utilization.
- Every input port's buffer is kept from global placement on and moved to
  the row nearest its pin; the lane inputs' are sized to buf_4.
- The `eng_ready` minimum of the budget set is met with a delay cell at
  each of the top's 64 `eng_ready` pins.
- One feed stage of each partition sits in the street beside its level-2
  node, up to 1.6 mm from the partition's pins, and both budget sets are
  derived for that.
- The counter wrap run (`make sim-counter-wrap`) loads the counters from a
  bench top of its own, so it runs outside sign-off's bench, and the
  counters' upper bits are reached on netlists only through sign-off's
  gate-level runs.
- Metal fill is left out of both levels, because the flow's fill layers are
  missing from the kit's GDS layer map, so density is not checked.
- The sky130 technology LEF has no OVERLAP layer, so tools that read it skip
  the abstract's outline shapes.
- RTL freeze was declared at commit `55527df`. The changes since, each with
  its reason, are in the specification's RTL freeze section; release 3.0
  adds the lane status register in `rtl/` and the lane input stage's
  restructuring.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench, mutant and coverage groups at both levels at 80 MHz and the lock, design and bench groups at 90 MHz, the partition's flow through global placement with its own checks, the equivalence proof of that netlist, and early sign-off of all four configurations |
| `make` | every result of both levels, their views, checks, pictures and the hand-off views, from the committed files |
| `make signoff` | both levels rebuilt to GDS at the 90 MHz grade, partition first; the sign-off command on `hdn_quadrant`, `hdn_quadrant_90`, `hdn_top` and `hdn_top_90`, then the project's own checks across the hierarchy at both grades |
| `make handoff` | the hand-off views of both levels, with both grades' constraints and the partition's two budget sets |
| `make checks`, `make checks-fail` | the project's own checks on the signed-off layouts, and the same checks on bad inputs, where each must fail |
| `make flat-reports` | the flat timing reports by grade, mode, corner and port group |
| `make sim`, `make sim-verilator` | the testbench runs in the project's simulator and in Verilator at 80 MHz; with `SIM_DESIGN=designs/hdn_top_90.json`, the same runs at 90 MHz; `make sim` also runs the counter wrap case |
| `make model` | the Murphi models of the marker protocol and the lane enable rules (needs the Debian package rumur; not run in CI) |
| `make check-spares`, `make check-spares-fails` | the spare groups on the handed-off layout (whole, placed and tied, the reach from every top flop, four groups within reach of every AXI slave flop), and the same check on layouts with groups cut |

The layout is built at 90 MHz (`SPEED_GRADE`, 80 or 90, set in the
Makefile); a check that judges one grade sets it on its own command line.
Release 2.1 is built from its own commit, `f5f77ea`, in a fresh clone with
`build/` linked to an empty folder, by `make signoff`.

`build/` holds every result and is never committed; a link to a cache folder
serves as well.

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
with the sky130hd platform, the sky130A PDK with its SRAM macros, Verilator,
OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocking, budgets at both grades, protocol models and RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, handshakes, register map, resets, the engine-port order and the partition's pins.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the port budgets, clock arrival and power at both grades.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them.
- [doc/releases.rst](doc/releases.rst): the records of earlier releases.
- [runs/](runs/): the table of runs (`runs.csv`), a record of each run that decided something, and the sign-off figures (`signoff.csv`).
