# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher as a header and two lane beats. It keeps
the triangles of every wave in flight as lane triples in a return map and releases
them to primitive assembly in API order once the dispatcher reports the wave done.
The block is hardened flat as `addax_vwp` in ASAP7 at 800 MHz with ten SRAM macros,
and the chip instantiates it four times.

<img src="runs/images/p1_placed.png" width="160" alt="Addax-VWP placed at depth 32: pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre">

The block is **not signed off**. The trial netlist is placed and meets the placement
bar, and the function checks pass. Clock tree, routing, GDS and the whole sign-off
run are the next work.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | -20.5 ps WNS at placement, ideal clocks (bar for the trial netlist -62 ps) | C1, c396e9f |
| Hold | met at FF, 8 ps uncertainty | not measured after repair | none yet |
| Clock skew | 80 ps | not measured (no clock tree recorded) | none yet |
| Sustained rate | 4 indices a cycle (4,000 per 1,000 cycles) | 4,000 | F1, 7490e48 |
| Last index to first wave beat | 8 cycles without backpressure | 5, and 8 for a double close (bench assertion, every run) | F1, 7490e48 |
| Outline | rectangle 1.5:1, long edges west and east | 131.22 x 196.56 um (1.498) | C1, c396e9f |
| Utilization | 56% | 56.1% | C1, c396e9f |
| Placed cells | about 50,000 | 47,168 at placement, taps included | C1, c396e9f |
| SLVT share | at most 35% of cells | 20.7% at placement | C1, c396e9f |
| Routing layers | signals M1 to M7, supply up to M9 | M2 to M7 set in the flow, no wire yet | C1, c396e9f |
| Scan | full scan, 16 chains | 16 chains of 513 flops, each flushed in a shift simulation of the placed netlist | C1, c396e9f |
| Reset | no control output unknown after reset | none unknown from the first cycle of the internal reset (four-state simulation) | C1, c396e9f |
| Memory BIST | all ten macros, shown on the final netlist | passes on RTL (`test=bist`) | F1, 7490e48 |
| Static IR drop | 3% at 1.25 x virus power (2.4% at virus power) | not run | none yet |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | F1, 7490e48 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% | F1, 7490e48 |

The run table and the run records are in the Addax-VWP runs, in `runs/`. Open items and the reasons for each
stand in `signoff/pending` once the whole sign-off run has been made.

## What is closed and what is open

Closed: the specification and interface with the plan review's findings, the two
Murphi protocol models, the whole RTL at full size, the self-checking testbench with
its reference model (12 runs, all passing), constraints for the three modes, the
designed floorplan with its power grid to M9 and the bump pattern, scan insertion
with a shift simulation of every chain, the four-state reset simulation, and
placement within the trial-netlist bar.

Open: short consecutive draws do not share a wave (see the specification, section
Open items). The clock tree, routing, GDS, the whole sign-off run in every mode, the
IR analysis and its ECO, the hand-off views and RTL freeze are not done yet. One
mutant survives the bench, an always-enabled pending bank pair whose extra reads
no output uses (run F1).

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
| `make signoff` | Builds to GDS and runs the whole sign-off |

The build folder is `build/`. The documents are in [doc/](doc/): the specification,
the interface, the design review table and the integration notes.
