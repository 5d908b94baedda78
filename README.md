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

The notch in the south-west corner is left free for the link receiver block.
The four partitions stand in one row along the north edge, under the engine
pins, and the SRAMs stand in two columns on either side of the lookup street.

## Targets and results

Figures come from the last whole sign-off run of each level, on the RTL
frozen at commit `55527df`, recorded in `runs/signoff.csv` at commit
`fa3a40b`, and from the project's own checks on the same layouts
(`runs/checks_2.rst`). SRAM figures rest on a
typical-only timing model with derates and are estimates.

| target | limit | `hdn_quadrant` | `hdn_top` | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 30 checks | `signoff run` whole, `runs/signoff.csv` |
| lane rate, equal event lengths | 7.9 or more | 8.0 | 8.0 | bench `+test=workload` |
| latency, lane to engine port | 11 cycles or less | 10 | 10 | bench `+test=latency` |
| setup slack at ss_100C_1v60, 12.5 ns | 0 or more | +1.733 ns | +1.030 ns | sign-off slack |
| hold slack, ss and ff | 0 or more | +0.129 ns | +0.036 ns | sign-off slack |
| flat timing across both levels | setup and hold met | setup +0.986 ns, hold +0.036 ns | | `make checks`, flat timing |
| partition budget set in flat timing | every copy within it | **missed** (engine outputs 8.13 ns of 5.9) | | `make checks`, flat timing |
| core clock skew across both levels | 0.8 ns (0.4 ns aimed) | **1.545 ns at ss** | | `make checks`, clock skew |
| clock pin slew at ss | 0.23 ns (constraints) | 0.210 ns | **0.339 ns, 4 pins** | `make checks`, clock slew |
| static IR drop | 1.0% / 2.0%, 3% stacked | 0.005% | 0.34%; stacked 0.13% | sign-off ir, stacked drop check |
| partition utilization | 50% | 49.1% | | sign-off placement |
| channels between partitions | 30 um or less | | 29.72 um | floorplan |
| cells after synthesis | 45,000 (1.5 x 30,000) | 10,308 | 12,651 | sign-off size |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off decks and layout |
| north-edge engine-port order | published order | | in order, 1,984 pins | `make checks`, pin order |
| control outputs known after reset | never unknown | pass | pass | `make checks`, four-state run |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100% | 100% | sign-off coverage |
| power, workload | | 5.84 mW | 149 mW, partitions included | sign-off power |

## Open items

Both levels give SIGNOFF PASS, but the block is **not signed off**: four of
the project's own checks still fail, and `make signoff` has not yet been run
whole from a clean checkout. Each miss stands in `signoff/pending` with its
figure.

- Flat core clock skew is 1.545 ns at ss against 0.8 ns. The registers of both
  levels span 0.757 ns; the excess comes from the port-0 clocks of three
  SRAMs, which hang on leaves up to 673 um away.
- Four clock pins of the top's trunk reach 0.339 ns at ss against the
  constraints' 0.23 ns limit. A sizing round after routing reduced but did not
  clear them and was taken back.
- The partition budget set is missed in flat timing, on every port group at
  the slow corner, although setup and hold themselves are met flat. A set
  re-derived from the flat figures signed off in the partition but broke the
  top's port skew, and was taken back.
- Senders that skip or repeat a tag are tested by `+test=skip_tag` and
  `+test=repeat_tag` (both also inside `+test=unequal`), and the hit counters
  across their 32-bit wrap by `+test=counter_wrap`, which needs the bench top
  `tests/cases/hdn_counter_wrap_tb.sv` to load the counters and so runs outside
  sign-off. Not tested: the top's scan chains in simulation (the partition's
  four chains are flushed).
- The lane pins stand 0.28 to 0.4 um inside the notch edges, and the sky130
  technology LEF has no OVERLAP layer, so tools that read it skip the
  abstract's outline shapes.
- Metal fill is left out of both levels, because the flow's fill layers are
  missing from the kit's GDS layer map, so density is not checked.
- RTL freeze was declared at commit `55527df`.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench and mutant groups at both levels, the partition's flow through global placement with its own checks, the equivalence proof of that netlist, and early sign-off of both levels |
| `make` | every result of the partition and its views, from the committed files |
| `make signoff` | both levels rebuilt to GDS, partition first, the sign-off command on each, then the project's own checks across the hierarchy |
| `make top-handoff` | the top's hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the project's simulator and in Verilator |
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
- [doc/interface.rst](doc/interface.rst): ports, handshakes, register map, resets and the engine-port order.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them.
- [runs/](runs/): the table of runs (`runs.csv`), a record of each run that decided something, and the sign-off figures (`signoff.csv`).
