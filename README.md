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

The picture is drawn from the GDS of the lane enable ECO in the release run
at commit `a8365cc`.

The notch in the south-west corner is left free for the link receiver block,
and the hit lane pins stand on its two inner edges. The four partitions stand
in one row along the north edge, under the engine pins, and the SRAMs stand in
two columns on either side of the lookup street.

## Status

Release 1.3 is release 1.2 with a lane enable register (0x4024) patched into
the routed top as an ECO. The clean `make signoff` run at commit `a8365cc`
(`runs/release_4.rst`) gives SIGNOFF PASS for `hdn_quadrant` and for the
released top `hdn_top` (release 1.2's layout, rebuilt from the frozen RTL
and scripts), and SIGNOFF OPEN for the ECO, `hdn_top_eco`: every sign-off
check of the ECO passes, the frozen comparison with the release 1.2 base
included, but its own target of at most 1,000 rerouted nets is missed
(1,116) and stands in `signoff/pending`. The ECO's layout, which is the one
handed off, is therefore not signed off. Every one of the project's own
checks passes on it.

## Targets and results

Figures come from the release run of release 1.3 at commit `a8365cc`:
sign-off's whole run of the partition and of the ECO (`hdn_top_eco`, the
top as handed off; recorded in `runs/signoff.csv`) and the project's own
checks on the same layouts (`make checks`). Release 1.2's figures (commit
`235c2c8`, the same as the released top `hdn_top` in this run) stand in
brackets where they differ; the partition is the same in both. SRAM figures
rest on a typical-only timing model with derates and are estimates.

| target | limit | `hdn_quadrant` | `hdn_top` (ECO) | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks | OPEN, 31 checks passed, one goal pending (PASS, 31 checks) | `signoff run` whole |
| lane rate, equal event lengths | 7.9 or more | 8.0 | 8.0 | bench `+test=workload` |
| latency, lane to engine port | 11 cycles or less | 10 | 10 | bench `+test=latency` |
| setup slack at ss_100C_1v60, 12.5 ns | 0 or more | +0.156 ns | +0.405 ns (+0.409) | sign-off slack |
| hold slack, ss and ff | 0 or more | +0.138 ns | +0.045 ns (+0.015) | sign-off slack |
| flat setup and hold, func and shift, ss and ff | 0 or more | setup +0.413 ns (ss), hold +0.057 ns (ff); (+0.413, +0.029) | | `make checks`, flat timing |
| partition budget set in flat timing | every copy within it | every group met by every copy, func and shift, ss and ff | | `make checks`, flat timing |
| core clock skew, both levels and SRAM pins | 0.8 ns (0.4 ns aimed) | 0.547 ns at ss, 0.323 ns at tt, 0.207 ns at ff (0.544, 0.322, 0.206) | | `make checks`, clock skew |
| clock delay cells on the top's clock networks | 150 or fewer | | 91 | `make checks`, clock skew |
| clock slew at every clock pin, flat | 0.23 ns | at most 0.229 ns at ss (0.214), 0.137 ns at tt, 0.104 ns at ff | | `make checks`, clock slew |
| static IR drop | 1.0% / 2.0%, 3% stacked | 0.005% | 0.336%; stacked at most 0.129% | sign-off ir, stacked drop check |
| partition utilization | 50% | 50.0% | | sign-off placement |
| outline | 388,461 / 6,624,000 um2 | 388,461 um2 | 6,624,000 um2 | sign-off goals |
| channels between partitions | 30 um or less | | 29.72 um | floorplan |
| cells after synthesis | 45,000 (1.5 x 30,000) | 10,171 | 12,870 (12,740) | sign-off size |
| DRC, LVS, antennas | clean | clean | clean | sign-off decks and layout |
| routing rules | clean | clean | clean | sign-off routing |
| north-edge engine-port order | published order | | in order, 1,984 pins | `make checks`, pin order |
| partition pins, four copies | identical, under the engine pins | | pass | `make checks`, partition pins |
| scan chains shifted | every chain | 4 chains | 21 chains, 23,721 flops (23,689) | `make checks`, scan runs |
| control outputs known after reset | never unknown | pass | pass | `make checks`, four-state run |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100% | 100% | sign-off coverage |
| power, sustained workload | 146 mW (goal) | 5.93 mW | 145.82 mW (145.65), partitions included | sign-off power and goals |
| power of the top's own cells | 22.7 mW (goal) | | 22.54 mW (22.37) | sign-off goals |
| standard-cell area of the top | 270,000 um2 (goal) | | 253,977 um2 (252,067) | sign-off goals |
| ECO: base cells moved | 0 (goal) | | 0 | sign-off frozen and goals |
| ECO: cells added | 300 or fewer (goal) | | 297 | sign-off frozen and goals |
| ECO: nets rerouted | 1,000 or fewer (goal) | | 1,116, missed, pending | sign-off frozen and goals |

## Open items and known weaknesses

- The `eng_ready` minimum of the budget set is met with a delay cell at
  each of the top's 64 `eng_ready` pins, after a budget derived for the
  port's own minimum changed the partition and broke the top
  (`runs/eng_ready_1.rst`).
- The ECO's target of at most 1,000 rerouted nets is missed: 1,116, best
  seen 1,062 (`signoff/pending`, `runs/eco_1.rst`). The router moves 400 to
  490 neighbouring nets whose pins did not change. Routing the changed nets
  against the others held as fixed special wiring is the next step.
- The ECO's frozen comparison excepts the 81 cells that the patch removed as
  well as the 32 new flops, because sign-off's placement comparison counts a
  removed cell as a change. Without the removal they would stay as dead
  logic.
- The released top holds no spare cells, so the ECO places new cells and
  cannot be a metal-only change.
- A disabled lane's link must keep sending its markers in sequence: its
  markers still align the lanes, so a link that stops or sends corrupt tags
  stops the network, enabled or not (review findings E1 and E2).
- The other sinks on the clock nets that the ECO's flops joined arrive up to
  0.15 ns later at ss, on lane 7's entry gates, whose new flops were
  legalized about 140 um away in the crowded corner strip.
- The top's hold slack is +0.045 ns at ff in the ECO (+0.015 ns in release
  1.2), at the lane 4 inputs, whose registers arrive about 0.25 ns after the
  register that the port budgets count from. The ECO's hold repair to
  0.08 ns on our extraction added 18 hold cells.
- Sign-off draws 30 mutants of the top. A different draw (`--seed 2`) of the
  ECO's bench caught 25 of 30 (83%, below the 85% bar); every survivor lies
  in logic that the change did not touch (node spans, round robin, lead
  limit, lane and port resets).
- CI takes about 25 minutes, over its 20-minute aim, because it runs the
  function groups of both the released top and the ECO, each with a bench
  build of about six minutes.
- The partition's hold margin of 0.15 ns has its reason in the
  specification; its configuration gets the comment when the partition is
  next rebuilt.
- The engine outputs' hold at ff has almost no slack of its own, so from one
  build to the next between none and about 740 of the 1,984 output port
  buffers become delay cells (up to 7,400 um2 and 0.1 mW). Data slews stayed
  at 0.60 ns or less in every trial (`runs/top_power_1.rst`).
- The worst clock pin's slew at ss is 0.229 ns against the 0.23 ns limit,
  at a new lane 7 entry flop of the ECO.
- Flat skew is 0.547 ns at ss, inside the 0.8 ns limit but over the 0.4 ns
  aim, and the balance no longer trims single gates. The partition's root
  is still padded to a fixed 2.25 ns target, which does not raise the top's
  arrival, because the lane stages' gated trees are the latest sinks.
- The own-cell power goal is met by 0.16 mW of 22.7 mW, and the power goal
  by 0.18 mW of 146 mW.
- One feed stage of each partition sits in the street beside its level-2
  node, up to 1.6 mm from the partition's pins, and the budget set is
  derived for that. Guides that kept it in the band overflowed global
  routing in the notch strip.
- `+test=random` passes for seeds 1 to 20 in the simulator and in Verilator.
  Seed 2 failed ("network did not drain") until the bench's drain was fixed.
  Its last core reset came after seven lanes had sent all of their traffic,
  and the drain chose the lanes that still owed an alignment marker four edges
  before the reset reached the core, so it sent none. The drain now waits for
  the reset to end first. After that reset the run only realigns the lanes and
  sends no hits. Sign-off runs seed 7.
- The counter wrap run (`make sim-counter-wrap`) loads the counters from a
  bench top of its own, so it runs outside sign-off's bench.
- Metal fill is left out of both levels, because the flow's fill layers are
  missing from the kit's GDS layer map, so density is not checked.
- The sky130 technology LEF has no OVERLAP layer, so tools that read it skip
  the abstract's outline shapes.
- RTL freeze was declared at commit `55527df`. The lane enable register is
  the one change since, as a patch in `eco/`.

## Release 1.3

Release 1.3 adds the lane enable register at 0x4024, with which the slow
control switches off a noisy or dead layer while the trigger runs. The
frozen RTL and the flow's scripts stay as they were, so `make` still builds
release 1.2's top (`hdn_top`) from them. The change is a patch in `eco/` on
the RTL and the bench, which `make eco-src` applies to a copy in
`build/eco/src`, and the layout change is a scripted ECO on release 1.2's
routed database (`flow/top_eco.mk`): the changed RTL is synthesized, the
new and changed registers' cones are copied into the routed database and
proved equal to the new netlist, placed with every base cell locked,
stitched into the scan chains, hung on existing clock nets, routed, repaired
and filled. Its layout, `build/eco/final/hdn_top.gds`, is the one that
`make handoff` hands off; the partition is release 1.2's. The ECO is judged
by its own sign-off configuration, `signoff/hdn_top_eco.toml`, with the
top's limits, a `[frozen]` table against the base and the ECO's targets
(`runs/eco_1.rst`, `runs/release_4.rst`).

| ECO figure (frozen check) | target | release 1.3 |
|---|---|---|
| base cells moved | 0 | 0 |
| base cells resized | | 0 |
| cells added (patch, scan and repair) | 300 or fewer | 297 |
| cells removed (nothing read them) | | 81 |
| nets rerouted | 1,000 or fewer | 1,116 (missed, pending) |

## Release 1.2

Release 1.2 holds the RTL at its freeze, both levels' layouts as `make`
rebuilds them from the committed scripts, and the views that chip
integration takes. `make handoff` collects them in `build/handoff/hdn_top`
and `build/handoff/hdn_quadrant` with a checksum list: GDS, LEF abstract,
Liberty and SPEF at ss, tt and ff, the final netlist with scan and without
physical-only cells, and the constraints of `func`, `shift` and the timing
views. The release run is `runs/release_3.rst`, at commit `235c2c8`.

Against release 1.1 (`runs/release_2.rst`, commit `bc0ecb4`, still rebuilt
by `make` from that commit), only the top's layout changed. Its clock balance
now leaves the balancing of clock gates to the tree builder and hangs the
SRAM clock pins on their areas' register taps, hold is repaired only where it
is missed, and slew repair keeps a fifth of each limit in hand instead of
half (`runs/top_power_1.rst`). Delay cells on the clock fell from 772 to 91,
hold cells from 3,012 to about 250 and slew buffers from 3,071 to about 400;
the top's cell area fell by 15% and its own power by 20%. The integration
notes give the new clock arrival that the engine array balances to, the port
budgets, resets, power and what is left to the chip.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench, mutant and coverage groups at both levels and for the ECO, the partition's flow through global placement with its own checks, the equivalence proof of that netlist, and early sign-off of both levels and of the ECO's RTL |
| `make` | every result of both levels, their views, checks, pictures and the hand-off views, from the committed files |
| `make signoff` | both levels rebuilt to GDS, partition first, then the lane enable ECO on the top; the sign-off command on the partition, the released top and the ECO, then the project's own checks across the hierarchy on the ECO's layout |
| `make eco-src`, `make eco-final`, `make eco-clock-report` | the ECO's patched RTL and bench, its layout from release 1.2's routed top, and the clock arrival at its new flops |
| `make handoff` | the hand-off views of both levels, the top's from the ECO |
| `make checks`, `make checks-fail` | the project's own checks on the signed-off layouts, and the same checks on bad inputs, where each must fail |
| `make flat-reports` | the flat timing reports by mode, corner and port group |
| `make sim`, `make sim-verilator` | the testbench runs in the project's simulator and in Verilator; `make sim` also runs the counter wrap case; `SIM_DESIGN=designs/hdn_top_eco.json` runs the ECO's bench (after `make eco-src`) |
| `make model` | the Murphi models of the marker protocol (needs the Debian package rumur; not run in CI) |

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
