# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher as a header and two lane beats. It keeps
the triangles of every wave in flight as lane triples in a return map and releases
them to primitive assembly in API order once the dispatcher reports the wave done.
The block is hardened flat as `addax_vwp` in ASAP7 at 800 MHz with ten SRAM macros,
and the chip instantiates it four times.

<img src="runs/images/r19_eco_routed.png" width="200" alt="Addax-VWP ECO database (run R19), the flow's report picture of all layers: pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre, M8 and M9 supply straps over the whole block">

**Release 1.1.1.** The layout handed over is the ECO database: the flow's routed
layout at 1.176 ns (the specification's section Speed grades), its slowest paths
swapped to SLVT (the Vt swap, the base database), and the IR ECO's supply straps on
top. It is signed off at both speed grades: `signoff/addax_vwp_eco.toml` (800 MHz)
and `signoff/addax_vwp_850.toml` (850 MHz) each end in SIGNOFF PASS with 30 checks
passed, and with `--release` in SIGNOFF PASS with 31. The base database ends in
SIGNOFF OPEN under `signoff/addax_vwp.toml` with 27 checks passed and only its static
drop open (`signoff/pending`), which the IR ECO fixes. Every own check passes on both
databases and, for those that depend on the clock, at 850 MHz too. All figures come
from run R19, the release run: one `make -j3 signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 8ee2ae2 with an empty build folder, which ran to its verdicts
without a stop. Its layout and figures are those of release 1.1 (run R18).

| Release | Commit | Run |
|---|---|---|
| 1.0 | 34fdd2d (tag `release-1.0`) | R10 |
| 1.1 | 2a0fd02 (tag `release-1.1`) | R18 |
| 1.1.1 | 8ee2ae2 (tag `release-1.1.1`) | R19 |

Each release builds from its commit, for example `git checkout release-1.1 && make
signoff`; release 1.1 carries the 850 MHz limits from before the correction of the
workload, so its 850 MHz power and drop stay open there.

## Targets

Figures of the ECO database, the layout handed over. Sign-off figures come from its
`report.json`, own-check figures from the summaries and listings in `build/checks/`.

| Target | Specification | 800 MHz | 850 MHz | Run |
|---|---|---|---|---|
| Core clock | 1.25 ns (800 MHz) and 1.176 ns (850 MHz) at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty; 15 ps of margin (Closure) | +98.6 ps of setup slack at SS in `func` and `bist` | +24.6 ps; highest clock without negative slack 868.5 MHz | R19 |
| Hold | met at FF, 8 ps uncertainty; 5 ps of margin | +8.5 ps in `shift`, +12.1 ps in `func` and `bist` | the same | R19 |
| Clock skew | 80 ps; 70 ps of margin | 56.6 ps at SS (sign-off and own script), 36.3 ps at FF (own script) | the same | R19 |
| Clock slew | 60 ps at TT | 39.5 ps | the same | R19 |
| Sustained rate | 4 indices a cycle | 4,000 indices per 1,000 cycles | the same | R19 |
| Last index to first wave beat | 8 cycles without backpressure | 5, and 8 for a double close (bench assertion) | the same | R19 |
| Outline | rectangle 1.5:1, long edges west and east; 25,530 to 25,800 um² | 131.22 x 196.56 um (1.498), 25,793 um² | the same | R19 |
| Placed cells | about 50,000 | 47,782 (7,067.5 um² of cells) | the same | R19 |
| Hold cells | few | 1,474 (149.4 um²) | the same | R19 |
| SLVT share | at most 35% of cells | 20.9% | the same | R19 |
| Routing | signals M1 to M7, supply up to M9 | signals on M2 to M7, 376,188 um, 0 router violations | the same | R19 |
| Slew and capacitance | 320 ps (kit) | 0 pins over; nearest `u_reuse/net7607`, 275.9 ps at SS; no port net among the ten nearest at SS | the same | R19 |
| Scan | full scan, 16 chains | 16 chains of 513 flops, each flushed in a shift simulation of the final netlist | the same | R19 |
| Reset | no control output unknown after reset | none unknown from reset cycle 3 on (RTL and final netlist) | the same | R19 |
| Memory BIST | all ten macros, on the final netlist | passes (sign-off's gate simulation of `test=bist`) | the same | R19 |
| Virus power | virus draws more than sustained | 19.60 mW against 8.43 mW in the standard cells at TT; 72.68 mW in all | 20.82 mW against 8.95 mW; 77.15 mW in all | R19 |
| Static IR drop | 2.4% at virus power | 1.43% VDD, 1.61% VSS (base database 3.48% and 2.86%, open) | 1.52% VDD, 1.71% VSS (base database 3.69% and 3.03%) | R19 |
| Coverage | 90% of lines and branches | 99.76% and 99.72%, no exclusions (RTL) | the same | R19 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95.0% (RTL) | the same | R19 |

The run table and the run records are in `runs/`; open items and the reason for each
stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification and interface, the two Murphi protocol models, the RTL at
full size (frozen at commit fb87b21), the self-checking testbench with its reference
model, constraints for the three modes at both clocks, the floorplan with its grid to
M9 and the bump pattern, scan with a shift simulation of every chain, the clock tree
with the macros on the register tree, routing to GDS, the Vt swap, the IR ECO, the
hand-off views with their check, and the four-state reset simulation.

Open:

- The base database's static drop (3.48% on VDD at the wave table macro at 800 MHz,
  3.69% at 850 MHz, run R19) stays over the limit; the IR ECO is its fix.
- One mutant survives the bench: an always-enabled pending bank pair
  (`u_pending.pair_enable[0]` stuck at 1), whose extra reads no output uses.
- Short consecutive draws do not share a wave (specification, section Open items).
- The release chain commits no views; `make views-commit` does, by hand.
- Sign-off adds the specification's macro power to each macro's Liberty power, so the
  drop figures are pessimistic (run R2).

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
| `make signoff` | The release run: builds the flow's layout to GDS (variant `base`), extracts it in a sign-off run of the parasitics check alone, swaps the cells of its slowest paths at 850 MHz to SLVT (variant `vt`, the base database) and signs that off at 800 MHz, runs the IR ECO on it (variant `eco`, the ECO database) and the hand-off views, signs the ECO database off at 800 MHz and at 850 MHz, each plainly and with `--release`, measures power and drop of the base database at 850 MHz, runs the own checks at both clocks, and prints each verdict (`scripts/release_verdicts.sh`); `SIGNOFF_ARGS=--record` records the base, ECO and 850 MHz runs; `make -j3 signoff` runs up to three steps side by side |
| `make signoff-850`, `make signoff-850-release`, `make signoff-850-vt`, `make own-checks-850` | The 850 MHz steps of the release run alone (`signoff-850-vt`: power and drop of the base database at 850 MHz, for the maps before the IR ECO) |
| `make skew` | Clock skew and insertion delay over every register and macro clock pin at both corners; `SKEW_PARASITICS` names a sign-off run's extracted parasitics |
| `make scan-sim`, `make reset-sim` | Scan shift simulation of every chain and four-state reset simulation, on the newest netlist |
| `make vt-share` | SLVT share of the final cells |
| `make workload-power` | Standard-cell power of the virus and sustained runs on the final netlist, with extracted parasitics |
| `make ir-maps` | Static IR maps of each rail from a sign-off run, with the bump feed points |
| `make vt-swap` | The Vt swap on the flow's layout (`flow/vt_swap.mk`): on sign-off's extracted parasitics, swaps the low and regular Vt cells of the paths below 22 ps of setup slack at SS at 1.176 ns to their SLVT twins, which have the same pins and outline, leaves out any swapped cell on a hold path below 8 ps at FF in any mode, and writes the `vt` variant without moving a cell or a wire; `make vt-swap-fails-on-bad-input` shows it stopping on a swap list that gives a cell the wrong master |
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
