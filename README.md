# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher as a header and two lane beats. It keeps
the triangles of every wave in flight as lane triples in a return map and releases
them to primitive assembly in API order once the dispatcher reports the wave done.
The block is hardened flat as `addax_vwp` in ASAP7 at 800 MHz with ten SRAM macros,
and the chip instantiates it four times.

<img src="runs/images/r6_routed.png" width="200" alt="Addax-VWP routed (run R6): pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre, M8 and M9 supply straps over the whole block">

The block is **not signed off**. The closure flow, with the outline frozen, the scan
chains ordered by clock leaf after the tree and hold repaired in every mode, ran from
a clean checkout to GDS and through the whole sign-off run (run R6, commit 1c12acf):
SIGNOFF FAIL with 24 checks passed. It cut the hold cells from 5,279 to 1,111, but
sign-off found 17 pins over the slew limit on broadcast nets, hold misses of 0.15 ps
and 0.36 ps, one clock pin 8 ps over the clock slew limit at TT, 88.5 ps of skew
against 80 ps, and the static IR drop at the wave table macro still open. Run R2 keeps
the best timing of any layout (+23.0 ps of setup, 64.4 ps of skew). The timing ECO on that
layout (run R7) rerouted only the 24 nets of its new and resized cells and closed
hold in every mode, but left the slew misses, since its slew repair does not read the
extracted wires. The flow at the head of `main` carries the fixes that run R6 called for (a fanout limit in repair,
scan groups split where their flops lie apart, the shift-mode hold step timed with
`scan_en` free, and the hold delay cells freed for hold repair alone); no full run has
used them yet. The items that stay open, with their figures and causes, are in
`signoff/pending`.

**RTL freeze.** The RTL is frozen at commit fb87b21, the RTL of run R2. From
freeze on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +7.1 ps setup slack at SS in `func` and `bist` (R2: +23.0 ps); 15 ps of margin asked for the IR ECO, not met | R6, 1c12acf |
| Hold | met at FF, 8 ps uncertainty | +6.1 ps at FF in `func` and `bist`, +1.3 ps in `shift`, after the timing ECO (R6 before it: -0.15 ps and -0.36 ps); 5 ps of margin asked, not met in `shift` | R7 |
| Clock skew | 80 ps | 88.5 ps at slow, 59.9 ps at fast (own script, extracted; open); R2: 65.4 ps and 45.5 ps | R6, 1c12acf |
| Clock slew | 60 ps at TT (sign-off) | 68 ps on one of 8,208 clock pins (open) | R6, 1c12acf |
| Sustained rate | 4 indices a cycle (4,000 per 1,000 cycles) | 4,000 | R6, 1c12acf |
| Last index to first wave beat | 8 cycles without backpressure | 5, and 8 for a double close (bench assertion, every run, RTL and both netlists) | R6, 1c12acf |
| Outline | rectangle 1.5:1, long edges west and east; die area goal 25,530 to 25,800 um² | 131.22 x 196.56 um (1.498), 25,793 um², frozen in the flow | R6, 1c12acf |
| Utilization | 56% | 56.0% at the start (synthesized cells with scan twins, and the macros; R2's netlist), 56.3% after placement, 58.1% after the tree and repair | R6, 1c12acf |
| Placed cells | about 50,000 | 46,559 (sign-off's count) | R6, 1c12acf |
| Hold cells | few | 1,111 cells, 113.4 um² (R2: 5,279, 384.8 um²) | R6, 1c12acf |
| SLVT share | at most 35% of cells | 19.5% of the final cells | R6, 1c12acf |
| Routing layers | signals M1 to M7, supply up to M9 | signals on M2 to M7, 404,279 um, 0 router violations | R6, 1c12acf |
| Slew | 320 ps (kit) | 17 pins up to 348 ps at FF (open) | R6, 1c12acf |
| Scan | full scan, 16 chains | 16 chains of 513 flops, ordered by clock leaf, each flushed in a shift simulation of the final netlist | R6, 1c12acf |
| Reset | no control output unknown after reset | none unknown from reset cycle 3 on, elaborated RTL and final netlist | R6, 1c12acf |
| Memory BIST | all ten macros, shown on the final netlist | passes on RTL and on both netlists (sign-off gate simulation of `test=bist`) | R6, 1c12acf |
| Virus power | virus draws more than sustained | 19.43 mW against 8.43 mW in the standard cells at TT; 72.52 mW in all with the macros (sign-off) | R6, 1c12acf |
| Static IR drop | 3% at 1.25 x virus power (2.4% at virus power) | 3.48% VDD, 2.87% VSS at the wave table macro (open; the IR ECO read 1.42% and 1.61% on R2's layout) | R6, 1c12acf |
| Coverage | 90% of lines and branches | 99.76% and 99.72%, no exclusions | R6, 1c12acf |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95.0% | R6, 1c12acf |

The run table and the run records are in the Addax-VWP runs, in `runs/`. Open
items and the reason for each stand in `signoff/pending`. `make signoff` repeats the
whole run.

## What is closed and what is open

Closed: the specification and interface with the plan review's findings, the two
Murphi protocol models, the whole RTL at full size, the self-checking testbench with
its reference model (12 runs, all passing on the RTL and on the synthesized and
final netlists), constraints for the three modes, the designed floorplan with its
power grid to M9 and the bump pattern, the outline frozen at RTL freeze, scan
insertion with a shift simulation of every chain, the clock tree with the macros on
the register tree, routing to GDS, and the four-state reset simulation.

Open, each with its figure and cause in `signoff/pending` and runs R6 and R7: the static IR
drop at the wave table macro, for which the IR ECO adds straps (1.42% and 1.61% on
R2's layout, not yet on a closed database); 17 pins over the slew limit on broadcast
nets; one clock pin over the clock slew limit at TT; 88.5 ps of skew against 80 ps
at SS; setup, hold and skew margins for the IR ECO (15 ps, 5 ps, 10 ps in the
specification's Closure section), none met in run R7. Short consecutive draws do not share a wave (see the specification, section
Open items); one mutant survives the bench, an always-enabled pending bank pair
whose extra reads no output uses. The macro power that sign-off adds to each macro's
Liberty power makes the drop figures pessimistic (see run R2). The hand-off views
are written by `make views` and checked against the block's timing on run R2's
layout, but not yet released from a signed-off database.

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
| `make signoff` | The release run: builds the flow's layout to GDS (variant `base`), runs sign-off on it, the timing ECO (variant `closed`, the base database) and its sign-off, the IR ECO (variant `eco`, the ECO database), the hand-off views and the ECO database's sign-off, then the own checks on both signed databases, and prints each verdict (`scripts/release_verdicts.sh`); `SIGNOFF_ARGS=--record` records the two signed runs |
| `make skew` | Clock skew and insertion delay over every register and macro clock pin at both corners; `SKEW_PARASITICS` names a sign-off run's extracted parasitics |
| `make scan-sim`, `make reset-sim` | Scan shift simulation of every chain and four-state reset simulation, on the newest netlist |
| `make vt-share` | SLVT share of the final cells |
| `make workload-power` | Standard-cell power of the virus and sustained runs on the final netlist, with extracted parasitics |
| `make ir-maps` | Static IR maps of each rail from a sign-off run, with the bump feed points |
| `make timing-eco` | Timing ECO on the routed database (`TIMING_ECO_BASE`, default `base`) with the extracted parasitics of its sign-off run: branch balance of the clock tree, splitting of nets over the slew limit, slew, capacitance, setup and hold repair under the functional constraints, hold under the shift constraints, and a route of the changed nets alone, into the `closed` variant |
| `make eco` | IR ECO on the base database (`IR_ECO_BASE`, default `closed`): supply straps and vias where the virus drop maps show drop, into the `eco` variant; `make ir-eco-maps` draws the maps before and after on one scale |
| `make views`, `make views-check`, `make views-commit` | Hand-off views of a routed variant (`VIEWS_VARIANT`, default `eco`) into `build/views/`: GDS, LEF, netlists, SPEF and a Liberty model per corner, an SDC per mode and corner, the pin order; the check compares each model with the block's own timing; `views-commit` copies the LEF, the Liberty models and the pin order into `views/` |
| `scripts/own_checks.sh VARIANT RUN CONFIG` | The own checks on one signed database (floorplan, SLVT share, skew, scan shift, reset, workload power, IR maps, and for the ECO database the maps before and after and the views check), with a summary in `build/checks/VARIANT/` |
| `make slew-nearest`, `make hold-buffers` | Listings for the run records: the ten nets nearest the slew limit at each corner on a sign-off run's extracted wires, and the hold cells by the pins they delay with the scan steps between clock leaves |

Each own check has a target that shows it failing on a spoiled input, named
`*-fails-on-bad-input`, `check-fails` or `views-fail-on-bad-input`. CI runs the checks up to placement; the
layout checks need the routed database, which takes about two hours to build, and
run outside CI.

The build folder is `build/`. The documents are in [doc/](doc/): the specification,
the interface, the design review table and the integration notes.
