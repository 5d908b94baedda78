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

The picture is of release 3.1's first layout (commit `5b89ecf`, run record
"Release 3.1, first build and sign-off"), which did not pass sign-off.

The notch in the south-west corner is left free for the link receiver block,
and the hit lane pins stand on its two inner edges. The four partitions stand
in one row along the north edge, under the engine pins, and the SRAMs stand in
two columns on either side of the lookup street.

## Status

Release 3.1 is not signed off, and the block is not fit for a chip. The last
release signed off, 3.0 (commit `3057314`, see the release records), timed
the table SRAM on the kit's typical-only view scaled to ss, and its
half-cycle read fails on the extracted netlist in the same way.

Release 3.1 set out to time the table SRAM on views of its own, measured in
the simulator at the sign-off corners, in place of the kit's typical-only
view scaled by the standard cells' delay ratios. The views were measured on
the kit's schematic netlist of the SRAM: it reads 3.46 ns after the falling
edge at ss (5 fF on `dout1`), against about 1.0 ns on the old view, so a span
register beside each SRAM now takes the read data and the level-1 FIFO is
written a cycle later (latency 11, the limit). On those views the first
layout of release 3.1 missed sign-off at the top at both grades (below).

The layout-extracted netlist of the SRAM then showed the schematic views
optimistic, its reads coming 2.6 times later at ss and tt and 1.9 times
later at ff. At ss it reads a word 9.05 ns after the
falling edge when the low phase is long enough, and with the 80 MHz low
phase of 6.25 ns it reads no word at all, since the word has not been
sensed by the next rising edge. The half-cycle read cannot work at ss at
either grade on the macro as laid out. The specification's section "Planned
change: table SRAM ports at half rate" plans the change that follows: each
SRAM port clocked on every second edge through a clock gate, the two ports
interleaved, which gives each read a low phase of one and a half periods and
keeps the latency at 11. It is not built.

## Targets and results

Figures come from release 3.1's first layout (commit `5b89ecf`, run record
"Release 3.1, first build and sign-off"), signed off with `--record` at each
grade on the views measured on the schematic netlist, with the project's own
checks run on it by `make -k checks`. No release run was made. Release 3.0's
figures (commit `3057314`) stand beside them. SRAM figures rest on views
that the extracted netlist shows to be optimistic.

| target | limit or goal | 80 MHz (`hdn_quadrant`, `hdn_top`) | 90 MHz (`hdn_quadrant_90`, `hdn_top_90`) | release 3.0, 80 / 90 MHz | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, both levels | partition PASS, top **FAIL** (hold, goals), OPEN with `tb/pending` | partition PASS, top **FAIL** (setup, hold, goals), OPEN with `tb/pending` | PASS, PASS at both grades | `signoff run` |
| setup slack at ss, SRAM paths included | 0 or more | top +0.616 ns, flat +0.477 ns | top **-0.293 ns** (12 lane 3 inputs), flat **-0.432 ns** | top +1.292 / +0.273 ns, flat +1.155 / +0.246 ns | sign-off slack, `make checks` |
| lookup read into the span register at ss, on the schematic views | 0 or more | +1.021 ns | +0.326 ns | (into the FIFO, on the derated view) +2.33 / +1.64 ns | path classes, run record |
| lookup read on the extracted SRAM netlist at ss | a word read within the low phase | **no word read** in 6.25 ns | **not reached** (shorter phase) | not measured | run record "Table SRAM views, run 1" |
| top hold slack at ss, tt and ff, the `dout1` capture included (goal) | +0.030 ns or more | **-0.064 ns** at ff (a lane 3 input); `dout1` capture +1.549 ns | the same | +0.042 ns | sign-off slack |
| SRAM pulse widths at ss | met | +1.387 ns | +0.692 ns | (derated view) met | sign-off slack |
| power, sustained workload (goal) | 150 mW or less at 80 MHz, 168 at 90 | 149.35 mW | 167.99 mW | 146.08 / 164.32 mW | sign-off goals |
| power of the top's own cells (goal) | 24.0 mW or less at 80 MHz, 27.0 at 90 | **25.98 mW** | **29.23 mW** | 22.71 / 25.54 mW | sign-off goals |
| top standard-cell area, spares in (goal) | 285,000 um2 or less | **285,397 um2** | the same layout | 269,970 um2 | sign-off goals |
| partition utilization | 51% or less | 49.4% | the same layout | 49.4% | sign-off figures |
| latency, lane to engine port | 11 cycles or less | 11 | 11 | 10 | bench `+test=latency` |
| lane rate, equal event lengths | 7.9 or more | 8.0 | 8.0 | 8.0 | bench `+test=workload` |
| flat timing and the budget set, every copy, `func` and `shift`, ss and ff (own check) | met | **fail**: engine-output minimum -0.085 ns, flat hold -0.001 ns | **fail**: setup -0.432 ns, `rst_n` budget -0.056 ns, the same minimums | pass; least margins 0.410 / 0.110 ns | `make checks` |
| flat skew, both levels, every SRAM clock pin (own check) | 0.8 ns | 0.752 ns at ss | the same tree | 0.558 ns at ss | `make checks` |
| clock slew at every clock pin at ss (own check) | 0.23 ns | 0.211 ns | the same tree | 0.215 ns | `make checks` |
| clock delay cells on the top's clock networks (own check) | 150 or fewer | **156** | the same tree | 107 | `make checks` |
| scan shift of every chain, four-state after reset, north-edge order, partition pins (own checks) | pass | pass | the same layout | pass | `make checks` |
| spares (own check) | every flop within 200 um of a whole group, four groups by every AXI slave flop | **fail**: 5 flops up to 447 um, one group by the worst AXI flop | the same layout | pass | `make checks` |
| static IR drop, stacked | 3% | 0.131% | 0.148% | 0.130% / 0.146% | `make checks` |
| bench, both simulators | pass | 12 of 12 runs in each | 12 of 12 runs in each at 11.111 ns | 12 of 12 | `make sim`, `make sim-verilator` |
| mutants, coverage | 85% of 30, 70% of 20; 90% | 27 of 30, 19 of 20; 97.4%, 93.3% | not run (the same RTL and bench) | 27 of 30, 19 of 20; 97.3%, 93.3% | sign-off |
| SRAM views' timer reading at each corner (own check) | pass | 50 checks at each corner | the same views | none | `make sram-views-check` |
| CI (`.ci/run`, empty HOME) | 20 minutes or less | 11.8 minutes (707 s) at `fc41202` | included | 10.6 minutes | `.ci/run` |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | sign-off |

## Open items and known weaknesses

The sign-off misses of release 3.1's first layout stand in `tb/pending`, the
project's one list of open items, a row each with its reason, so that
sign-off reports them as open. The following are open outside it.

- The table SRAM, as laid out, cannot serve the half-cycle read at ss at
  either grade: on the extracted netlist it reads no word within the 80 MHz
  low phase at ss, and only two bits by the next rising edge at tt and
  90 MHz (run record "Table SRAM views, run 1"). The planned change to
  half-rate ports (the specification's section of that name) is not built.
  Its review found three serious faults in the first plan (Z1 to Z3), which
  the plan now answers on paper only.
- The SRAM views rest on the reduced schematic netlist, which has neither
  wiring nor junction capacitance. The extracted netlist reads 2.56
  times later at tt, 2.64 times at ss and 1.94 times at ff, and the views are not
  margined with that. `make sram-views` has never been run to its end, and
  its margins step on the extracted netlist is expected to fail at ss,
  because it measures at the 90 MHz phase and that netlist reads no word at
  ss even within the longer 80 MHz phase.
- The characterization runs were stopped before they finished. Setup and hold were
  measured once, at the worst slew pair of the range, and applied over the
  whole range; where a bisection was stopped, its smallest passing trial
  stands as a pessimistic bound; and figures missing at ff or tt are taken
  from ss. Each view's header names every such figure.
- At tt, the hold of `csb1`'s falling edge is undecided: every trial failed
  because bit 31 of the word held on `dout1` from the read before fell in the
  idle cycle, whatever the hold. The tt view takes the ss figure there. That
  droop of a held word in an idle cycle is not measured; the design uses
  `dout1` only in the cycle after a read, which was read from the RTL and
  not simulated.
- The ff read tables at 20 and 60 fF are the ss figures, and setup at tt and
  ff and the ff pulse widths are taken from ss. The time step check moved the
  worst read's transition at tt by 4.3% (the delay by 0.39%), so the
  transition tables carry that much doubt. `dout1` crosses half the supply
  while it follows the bit line, before the sense enable takes it to the
  rail, so the read figures at 50% are earlier than the settled output (by
  0.5 to 1 ns at ss).
- On release 3.1's first layout the top misses sign-off: hold -0.064 ns at ff
  on a lane 3 input (the routed ECO repairs port paths to 0.15 ns on its own
  extraction, and sign-off reads 0.21 ns less), setup -0.293 ns at 90 MHz on
  the lane 3 inputs, the area goal by 397 um2 and the own-cell power goals
  by 1.98 and 2.23 mW (run record "Release 3.1, first build and sign-off").
  The project's own checks miss too: flat timing (engine-output minimums,
  setup at 90 MHz, the `rst_n` budget at 90 MHz), clock delay cells (156 for
  150) and the spares' reach. None was fixed, because the lookup must change
  before the top is built again.
- No release run was made for release 3.1, and the hand-off views were not
  made from its layout.
- The latency is 11 cycles, the limit, and a hit whose issue cycle is taken
  by a table write on its lane's port 0 takes 12. That is contention for the
  port, which the limit does not cover.
- Scan shift can write table words, since the SRAMs' write enable is not held
  off in shift; the tables must be loaded again after a scan test.
- Where the alignment's set is completed by a lane without a position
  leaving it, the documents give A as C+2 but the bench's model dates the
  target a cycle later and no test joins a lane to such a set; a lane that
  leaves short of T at A+2 or A+3 is not exercised either.
- Four mutants survive, the same four as in release 2.0 to 3.0, none in the
  changed logic (the run record "Testbench mutants and coverage, run 1"
  gives each reason).
- Mutants and coverage run at 80 MHz only, since the RTL and bench are the
  same at both grades and the bench counts in cycles.
- The rate with a lane disabled is not a stated figure and is not measured.
- A joined lane's dropped older tag can release its lead-limit hold for one
  marker, which the limit then holds 16 ahead, as after a skipped tag.
- A lane enabled while the alignment's target falls back (links more than
  15 events apart) discards until its tags come round to the target.
- Spare flops take no clock and are out of the scan chains until a change
  uses them, so they are not tested by scan. The partition holds no spare
  cells.
- The counter wrap run loads the counters from a bench top of its own, so it
  runs outside sign-off's bench.
- Metal fill is left out of both levels, because the flow's fill layers are
  missing from the kit's GDS layer map, so density is not checked.
- The sky130 technology LEF has no OVERLAP layer, so tools that read it skip
  the abstract's outline shapes.
- RTL freeze was declared at commit `55527df`. The changes since, each with
  its reason, are in the specification's RTL freeze section; release 3.1
  adds the span register.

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
| `make sram-views` | the table SRAM's views from the start: extraction of the kit's layout (Magic), reduced netlists, measurements at the three corners (ngspice, several hours on 12 cores), the views, and a comparison with the committed ones; not run in CI |
| `make sram-views-check`, `make check-sram-views-fails` | the timer's reading of the committed SRAM views at each corner (read arc, valid-window hold, setup and hold, pulse widths), and the views' comparison on a changed copy, which must fail (both in CI) |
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
OpenROAD, KLayout, and for `make sram-views` Magic and ngspice. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocking, budgets at both grades, protocol models and RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, handshakes, register map, resets, the engine-port order and the partition's pins.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the port budgets, clock arrival and power at both grades.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them.
- [doc/releases.rst](doc/releases.rst): the records of earlier releases.
- [runs/](runs/): the table of runs (`runs.csv`), a record of each run that decided something, and the sign-off figures (`signoff.csv`).
