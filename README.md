# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher as a header and two lane beats. It keeps
the triangles of every wave in flight as lane triples in a return map and releases
them to primitive assembly in API order once the dispatcher reports the wave done.
The block is hardened flat as `addax_vwp` in ASAP7 at 800 MHz with ten SRAM macros,
and the chip instantiates it four times.

<img src="runs/images/r2_routed.png" width="200" alt="Addax-VWP routed (run R2): pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre, M8 and M9 supply straps over the whole block">

The block is **not signed off**. The first layout went to GDS (run R2), and the
whole sign-off run on it ends in SIGNOFF OPEN with 26 checks passed (run R3, after
two configuration faults of run R2 were corrected). Three items stay open in
`signoff/pending`: the static IR drop at the wave table macro, a slew 6 ps
over its limit on one net at the fast corner, and one hold path 1.5 ps short in the
`shift` mode at the fast corner.

**RTL freeze.** The RTL is frozen at commit fb87b21, the RTL of run R2. From
freeze on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +23.0 ps setup slack at SS in `func` and `bist` | R2, dda6a35 |
| Hold | met at FF, 8 ps uncertainty | +1.0 ps at FF in `func` and `bist`; -1.5 ps at FF in `shift` (one endpoint, open) | R2, dda6a35 |
| Clock skew | 80 ps | 65.4 ps at slow, 45.5 ps at fast (own script, extracted); sign-off reads 64.4 ps | R2, dda6a35 |
| Sustained rate | 4 indices a cycle (4,000 per 1,000 cycles) | 4,000 | R2, dda6a35 |
| Last index to first wave beat | 8 cycles without backpressure | 5, and 8 for a double close (bench assertion, every run, RTL and both netlists) | R2, dda6a35 |
| Outline | rectangle 1.5:1, long edges west and east | 131.22 x 196.56 um (1.498) | R2, dda6a35 |
| Utilization | 56% | 59.1% after the tree and hold repair (56.1% at placement) | R2, dda6a35 |
| Placed cells | about 50,000 | 50,542 (sign-off's count), 54,271 instances with taps | R2, dda6a35 |
| SLVT share | at most 35% of cells | 18.9% of the final cells | R2, dda6a35 |
| Routing layers | signals M1 to M7, supply up to M9 | signals on M2 to M7, 369,700 um, 0 router violations | R2, dda6a35 |
| Scan | full scan, 16 chains | 16 chains of 513 flops, each flushed in a shift simulation of the final netlist | R2, dda6a35 |
| Reset | no control output unknown after reset | none unknown from reset cycle 3 on, elaborated RTL and final netlist | R2, dda6a35 |
| Memory BIST | all ten macros, shown on the final netlist | passes on RTL and on both netlists (sign-off gate simulation of `test=bist`) | R2, dda6a35 |
| Virus power | virus draws more than sustained | 19.58 mW against 8.46 mW in the standard cells at TT; 72.67 mW in all with the macros | R2, dda6a35 |
| Static IR drop | 3% at 1.25 x virus power (2.4% at virus power) | 3.48% VDD, 2.87% VSS at the wave table macro (open) | R2, dda6a35 |
| Coverage | 90% of lines and branches | 99.76% and 99.72%, no exclusions | R2, dda6a35 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95.0% | R2, dda6a35 |

The run table and the run records are in the Addax-VWP runs, in `runs/`. Open
items and the reason for each stand in `signoff/pending`. `make signoff` repeats the
whole run.

## What is closed and what is open

Closed: the specification and interface with the plan review's findings, the two
Murphi protocol models, the whole RTL at full size, the self-checking testbench with
its reference model (12 runs, all passing on the RTL and on the synthesized and
final netlists), constraints for the three modes, the designed floorplan with its
power grid to M9 and the bump pattern, scan insertion with a shift simulation of
every chain, the clock tree with the macros on the register tree, routing to GDS,
and the four-state reset simulation.

Open: the static IR drop at the wave table macro (3.48% against 2.4%, run R2),
for which an IR ECO adds straps over the south centre gap; the FF slew on one
92-pin net of `u_input` and the one `shift` hold path, both for the timing ECO on
the routed database, whose first round (run R4) repaired them but did not converge
in detailed routing; short consecutive draws do not share a wave (see the specification,
section Open items); one mutant survives the bench, an always-enabled pending bank
pair whose extra reads no output uses. The macro power that sign-off adds to each
macro's Liberty power makes the drop figures pessimistic (see run R2). The
hand-off views are not written yet.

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
| `make signoff` | Builds to GDS and runs the whole sign-off (`FLOW_VARIANT` selects the build, default `base`) |
| `make skew` | Clock skew and insertion delay over every register and macro clock pin at both corners; `SKEW_PARASITICS` names a sign-off run's extracted parasitics |
| `make scan-sim`, `make reset-sim` | Scan shift simulation of every chain and four-state reset simulation, on the newest netlist |
| `make vt-share` | SLVT share of the final cells |
| `make workload-power` | Standard-cell power of the virus and sustained runs on the final netlist, with extracted parasitics |
| `make ir-maps` | Static IR maps of each rail from a sign-off run, with the bump feed points |
| `make eco` | Timing ECO on the routed database with the extracted parasitics of its sign-off run (its first round, run R4, did not converge in detailed routing) |

Each own check has a target that shows it failing on a spoiled input, named
`*-fails-on-bad-input` or `check-fails`. CI runs the checks up to placement; the
layout checks need the routed database, which takes about two hours to build, and
run outside CI.

The build folder is `build/`. The documents are in [doc/](doc/): the specification,
the interface, the design review table and the integration notes.
