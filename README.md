# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher as a header and two lane beats. It keeps
the triangles of every wave in flight as lane triples in a return map and releases
them to primitive assembly in API order once the dispatcher reports the wave done.
The block is hardened flat as `addax_vwp` in ASAP7 at 800 MHz with ten SRAM macros,
and the chip instantiates it four times.

<img src="runs/images/r18_eco_routed.png" width="200" alt="Addax-VWP ECO database (run R18), the flow's report picture of all layers: pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre, M8 and M9 supply straps over the whole block">

**Release 1.0.** The ECO database, which is handed over, is signed off:
`signoff run signoff/addax_vwp_eco.toml` ends in SIGNOFF PASS with 30 checks passed,
and with `--release` in SIGNOFF PASS with 31 (run R10). The base database, the flow's
routed layout, ends in SIGNOFF OPEN with 26 checks passed and one row pending in
`signoff/pending`: its static drop (3.48% on VDD), which the IR ECO brings to 1.40%.
Both databases meet setup (+22.0 ps at SS) and hold (+8.1 ps at FF on the ECO
database) in every mode at every corner, the slew, capacitance and clock-slew limits,
and clock skew (64.9 ps at SS and 42.5 ps at FF on the ECO database, own script),
with the margins that the specification's Closure section asks for the IR ECO. Every
own check passes on both databases. All figures come from run R10, the release run:
one `make -j2 signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 34fdd2d
with an empty build folder, which ran to its verdicts without a stop. In that run the
base sign-off found no lock folder beside the checkout and judged the lock check not
applicable; the lock check of the base configuration ran on its own afterwards and
passed, and the ECO sign-off compared the lock in the chain. Its record says so.
The commits after 34fdd2d add listings, records and a scan order that the flow does
not set; with it unset the tree stage writes the same database, byte for byte.

**Release 1.1, the 850 MHz speed grade: signed off at 800 MHz, open at 850 MHz on the
limits' workload alone.** The flow targets 1.176 ns (the specification's section Speed
grades), swaps the cells of its slowest paths to SLVT after routing (the Vt swap), and
the ECO database is signed off under both `signoff/addax_vwp_eco.toml` (800 MHz) and
`signoff/addax_vwp_850.toml` (850 MHz). Run R18 is `make -j3 signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 2a0fd02 with an empty build
folder; it ran to its verdicts without a stop in 2 h 26 min. Its base database ends in
SIGNOFF OPEN at 800 MHz with 27 checks passed and only its static drop open (3.48% on
VDD), the release's bar for it. The ECO database ends in SIGNOFF PASS at 800 MHz with
30 checks passed, and with `--release` in SIGNOFF PASS with 31. At 850 MHz it ends in
SIGNOFF OPEN with 28 checks passed, slack among them: power and ir stay open on the
pending rows of the 850 MHz limits, which name the virus workload without the bench's
1.176 ns period (`signoff/pending`), so the `--release` run at 850 MHz ends in SIGNOFF
FAIL and the chain's verdicts in RELEASE FAIL on that run alone. The stand-in run with
the workload at 1.176 ns gives 77.15 mW and 1.71% of drop. Figures of the ECO database
(run R18): setup +98.6 ps at SS at 800 MHz and +24.6 ps at 850 MHz, so the 15 ps margin
is met at both clocks and the highest clock without negative setup slack at SS is
868.5 MHz; hold +8.5 ps at FF (`shift`; +12.1 ps in `func` and `bist`) at both clocks;
clock skew 56.6 ps at SS and 36.3 ps at FF (own script; the 70 ps margin met); clock
slew 39.5 ps at TT; drop 1.61%; 47,782 placed cells; SLVT 20.9%; 72.68 mW. Every own
check passes on both databases and, for the checks that depend on the clock, at
850 MHz too. The Vt swap took the 850 MHz setup slack from +5.6 ps (the flow's layout,
runs R16 and R18) to +24.8 ps with 20 cells on the paths from the pending records'
index registers into the reuse entries (runs R17 and R18); the timing ECO, the first
attempt, stopped at its first resize with this machine's OpenROAD (run R17).

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 34fdd2d (tag `release-1.0`) | R10 | ECO database SIGNOFF PASS at 800 MHz, with `--release` too |
| 1.1 | 2a0fd02 (tag `release-1.1`; its record in the commits after it) | R18 (R16 and R17 before it) | ECO database SIGNOFF PASS at 800 MHz, with `--release` too; at 850 MHz SIGNOFF OPEN (power and ir pending on the limits' workload misstatement), FAIL with `--release`; base database OPEN on its drop alone; 850 MHz setup +24.6 ps at SS, the 15 ps margin met |

Release 1.0 builds from its commit: `git checkout 34fdd2d && make signoff`. The
Targets table below gives release 1.0's figures.

**RTL freeze.** The RTL is frozen at commit fb87b21, the RTL of run R2. From
freeze on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +22.0 ps of setup slack at SS in `func` and `bist` on both databases (sign-off); the 15 ps margin for the IR ECO is met (R8: +12.2 ps) | R10 (34fdd2d) |
| Hold | met at FF, 8 ps uncertainty | +8.5 ps (base database) and +8.1 ps (ECO database) at FF in `shift`, +11.6 and +11.2 ps in `func` and `bist` (sign-off); the 5 ps margin is met | R10 (34fdd2d) |
| Clock skew | 80 ps | 65.1 ps at SS, 42.5 ps at FF (base database) and 64.9 ps, 42.5 ps (ECO database), own script on extracted wires; the 70 ps margin is met (R8: 105.9 ps) | R10 (34fdd2d) |
| Clock slew | 60 ps at TT (sign-off) | 51.4 ps worst of 8,208 clock pins | R10 (34fdd2d) |
| Sustained rate | 4 indices a cycle (4,000 per 1,000 cycles) | 4,000 | R10 (34fdd2d) |
| Last index to first wave beat | 8 cycles without backpressure | 5, and 8 for a double close (bench assertion, every run, RTL and both netlists) | R10 (34fdd2d) |
| Outline | rectangle 1.5:1, long edges west and east; die area goal 25,530 to 25,800 um² | 131.22 x 196.56 um (1.498), 25,793 um², frozen in the flow | R10 (34fdd2d) |
| Utilization | 56% | 56.0% at the start (synthesized cells with scan twins, and the macros; R2's netlist), 58.3% after the tree and repair | R10 (34fdd2d) |
| Placed cells | about 50,000 | 47,585 (sign-off's count, both databases) | R10 (34fdd2d) |
| Hold cells | few | 1,441 cells, 146.3 um², 1,022 of them on scan steps between clock leaves (R8: 1,408, 142.7 um²; R6: 1,111, 113.4 um²; R2: 5,279, 384.8 um²) | R10 (34fdd2d) |
| SLVT share | at most 35% of cells | 20.4% of the final cells | R10 (34fdd2d) |
| Routing layers | signals M1 to M7, supply up to M9 | signals on M2 to M7, 380,426 um, 0 router violations | R10 (34fdd2d) |
| Slew and capacitance | 320 ps (kit) | 0 pins over at any corner; worst 317.8 ps at SS, on the port net of `done_wave[5]` (2.2 ps under; open, see below) | R10 (34fdd2d) |
| Scan | full scan, 16 chains | 16 chains of 513 flops, ordered by clock leaf with the reset synchronizer's stages in order, each flushed in a shift simulation of both final netlists | R10 (34fdd2d) |
| Reset | no control output unknown after reset | none unknown from reset cycle 3 on, elaborated RTL and final netlist | R10 (34fdd2d) |
| Memory BIST | all ten macros, shown on the final netlist | passes on RTL and on both netlists (sign-off gate simulation of `test=bist`) | R10 (34fdd2d) |
| Virus power | virus draws more than sustained | 19.66 mW against 8.52 mW in the standard cells at TT (both databases); 72.74 mW in all with the macros (sign-off) | R10 (34fdd2d) |
| Static IR drop | 3% at 1.25 x virus power (2.4% at virus power) | base database 3.48% VDD, 2.86% VSS at the wave table macro (open, by design); ECO database 1.40% VDD (at a return-map macro), 1.61% VSS (at the wave table), so 1.76% and 2.01% at 1.25 x virus power | R10 (34fdd2d) |
| Coverage | 90% of lines and branches | 99.76% and 99.72%, no exclusions | R10 (34fdd2d) |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95.0% | R10 (34fdd2d) |

The run table and the run records are in the Addax-VWP runs, in `runs/`. Open
items and the reason for each stand in `signoff/pending`. `make signoff` runs the
release chain from a clean checkout in one go, as it did in run R10 for release 1.0;
on main it builds the 850 MHz flow, whose last full run is run R18.

## What is closed and what is open

Closed: the specification and interface with the plan review's findings, the two
Murphi protocol models, the whole RTL at full size, the self-checking testbench with
its reference model (12 runs, all passing on the RTL and on the synthesized and
final netlists), constraints for the three modes, the designed floorplan with its
power grid to M9 and the bump pattern, the outline frozen at RTL freeze, scan
insertion with a shift simulation of every chain and the chains ordered by clock
leaf, the clock tree with the macros on the register tree and its branches and leaves
balanced to 65 ps of skew, routing to GDS with timing, slew and clock slew met at
sign-off with the margins for the IR ECO, the IR ECO with the static drop under
its limit, the hand-off views with their check, and the four-state reset simulation.

Open in release 1.1 (run R18): the ECO database is not signed off at 850 MHz, since
power and ir stay pending there on the limits' workload misstatement
(`signoff/pending`), so its `--release` run at 850 MHz cannot pass. The release chain
has no step that commits the views; in run R18 they did not change, and in run R16 the
first ECO sign-off at 800 MHz failed `rebuilt` on a race with a copy made outside the
chain. The timing ECO (`make timing-eco`) stops at its first resize on a routed
database with this machine's OpenROAD (run R17) and is not part of the release. The
port buffers stand at their pins (the farthest 2.55 um away in run R16, whose flow layout run R18
repeats), and `test_mode` has its
own buffer at its pin; the ten nets nearest the slew limit are in each database's own
check listing, and none is a port net at SS (run R18); in release 1.0 the port net of
`done_wave[5]` read 317.8 ps at SS (run R10).

Open in release 1.0: the base database's own static drop stays open, since the IR ECO is its fix.
The port net of `done_wave[5]` sits 2.2 ps under the slew limit at SS: its port
buffer stands 132 um from the pin, next to its loads (runs R9 and R10); an experiment
that placed the port buffers at their pins lost 22 ps of setup at global route on the
reuse unit's gate enables and is not in the flow (run R10). The hold cells (1,441, 1,022 of them on scan steps between clock
leaves) follow the derates on the part of the two clock paths of a step below the
point where they part, not the skew, so halving the skew did not lower them; a chain
order aware of the tree spared 209 of them at the tree stage in an experiment, lost
7 ps of setup at global route and is not in the flow, and their rise from run R6 is
not measured (run R10). The
timing ECO (`make timing-eco`) ended its route with six violations in run R8 and is
not part of the release; the tree stage now does its balance. Short consecutive draws
do not share a wave (see the specification, section Open items); one mutant survives
the bench, an always-enabled pending bank pair whose extra reads no output uses. The
macro power that sign-off adds to each macro's Liberty power makes the drop figures
pessimistic (see run R2).

## Tools

You need these installed tools: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`PYTHON_EXE`), and rumur for the protocol models. The ASAP7 kit comes with the flow.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off of lock, design, bench, coverage and mutants, synthesis, placement, early sign-off on the placed database, the floorplan check, the Vt count, the scan shift and four-state reset simulations, and the proof that these own checks fail on spoiled inputs |
| `make model` | Runs the Murphi models (outside CI, about 4 minutes) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each reruns only when its inputs change |
| `make signoff` | The release run: builds the flow's layout to GDS (variant `base`), extracts it in a sign-off run of the parasitics check alone, swaps the cells of its slowest paths at 850 MHz to SLVT (variant `vt`, the base database) and signs that off at 800 MHz, runs the IR ECO on it (variant `eco`, the ECO database) and the hand-off views, signs the ECO database off at 800 MHz with `--release` and at 850 MHz plainly and with `--release`, measures power and drop at 850 MHz with the workload at 1.176 ns, runs the own checks at both clocks, and prints each verdict (`scripts/release_verdicts.sh`); `SIGNOFF_ARGS=--record` records the base, ECO and 850 MHz runs; `make -j3 signoff` runs up to three steps side by side |
| `make signoff-850`, `make signoff-850-release`, `make signoff-850-power`, `make own-checks-850` | The 850 MHz steps of the release run alone |
| `make skew` | Clock skew and insertion delay over every register and macro clock pin at both corners; `SKEW_PARASITICS` names a sign-off run's extracted parasitics |
| `make scan-sim`, `make reset-sim` | Scan shift simulation of every chain and four-state reset simulation, on the newest netlist |
| `make vt-share` | SLVT share of the final cells |
| `make workload-power` | Standard-cell power of the virus and sustained runs on the final netlist, with extracted parasitics |
| `make ir-maps` | Static IR maps of each rail from a sign-off run, with the bump feed points |
| `make vt-swap` | The Vt swap on the flow's layout (`flow/vt_swap.mk`): on sign-off's extracted parasitics, swaps the low and regular Vt cells of the paths below 22 ps of setup slack at SS at 1.176 ns to their SLVT twins, which have the same pins and outline, leaves out any swapped cell on a hold path below 8 ps at FF in any mode, and writes the `vt` variant without moving a cell or a wire; `make vt-swap-fails-on-bad-input` shows it stopping on a swap list that gives a cell the wrong master |
| `make timing-eco` | Timing ECO on the routed database (`TIMING_ECO_BASE`, default `base`) with the extracted parasitics of its sign-off run: branch balance of the clock tree, splitting of nets over the slew limit, slew, capacitance, setup and hold repair under the functional constraints, hold under the shift constraints, and a route of the changed nets alone, into the `closed` variant; not part of the release, since its route did not end clean in run R8, and with the OpenROAD of run R17 its setup repair stops at the first resize on a routed database; the tree stage does the branch balance since run R9 |
| `make eco` | IR ECO on the base database (`IR_ECO_BASE`, default `vt`): supply straps and vias where the virus drop maps show drop, port buffers where an input port meets logic directly, and stronger drivers where the base sign-off's parasitics show a load within 3% of a slew limit (`build/eco/resizes.txt`), into the `eco` variant, then `make eco-net-compare`, which compares the two databases net by net (shapes and rule marks): it fails on any rule mark or clock net changed outside the rerouted nets, and on any other changed net more than 5 um from them, and names the signal nets that the router rewired within that reach (`make eco-net-compare-fails-on-bad-input` spoils a copy both ways); `make ir-eco-maps` draws the maps before and after on one scale |
| `make views`, `make views-check`, `make views-commit` | Hand-off views of a routed variant (`VIEWS_VARIANT`, default `eco`) into `build/views/`: GDS, LEF, netlists, SPEF and a Liberty model per corner, an SDC per mode and corner, the pin order; the check compares each model with the block's own timing; `views-commit` copies the LEF, the Liberty models and the pin order into `views/` |
| `scripts/own_checks.sh [--clock-only] VARIANT RUN CONFIG [BEFORE]` | The own checks on one signed database at the period that the configuration's modes give (floorplan, SLVT share, skew, scan shift, reset, workload power, IR maps, and for the ECO database the maps before and after, the views check and the net-by-net comparison with the base database), with a summary in `build/checks/`; `--clock-only` runs only those whose result depends on the clock |
| `make slew-nearest`, `make hold-buffers`, `make scan-step-skew`, `make setup-classes` | Listings for the run records: the ten nets nearest the slew limit at each corner on a sign-off run's extracted wires, the hold cells by the pins they delay with the scan steps between clock leaves, the scan steps by clock skew and by the clock term of their hold check at FF, and the setup endpoints by class at SS with the worst three paths and the highest clock without negative slack (`CORE_PERIOD_PS` sets the period) |

Each own check has a target that shows it failing on a spoiled input, named
`*-fails-on-bad-input`, `check-fails` or `views-fail-on-bad-input`. CI runs the checks up to placement; the
layout checks need the routed database, which took 1 h 28 min to build in run R18, and
run outside CI.

The testbench and the project's own check benches (scan shift, reset, workload power)
make their stimulus themselves, from the test name and seed on their command line, so
the project keeps no test input files, and there is no `tests/cases/` or
`tests/fixtures/` folder.

The build folder is `build/`. The documents are in [doc/](doc/): the specification,
the interface, the design review table and the integration notes.
