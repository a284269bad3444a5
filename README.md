# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher. Consecutive draws share a wave. It keeps
the triangles of every wave in flight as lane triples and releases them to primitive
assembly in API order once the dispatcher reports the wave done. The block is
hardened flat as `addax_vwp` in ASAP7 at 800 MHz, with an 850 MHz speed grade, ten
SRAM macros and about 50,000 placed cells, and the chip instantiates it four times.

<img src="runs/images/r19_eco_routed.png" width="200" alt="Addax-VWP ECO database of release 1.1.1 (run R19): pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre, M8 and M9 supply straps over the whole block">

**Status.** Release 1.2 changes the function so that consecutive draws share a wave.
Its specification, RTL, testbench and protocol model are in place, and its function
checks pass (run F2). Its first layout (run R20) passed every sign-off check except
those that compare with release 1.1.1's recorded figures and views, but its clock
skew of 75.0 ps is over the 70 ps margin, so release 1.2 is not signed off and has no
release run yet. Until then the layout handed over is release 1.1.1's (run R19): its
ECO database ends in SIGNOFF PASS at 800 MHz and at 850 MHz, each also with
`--release`, and the base database is open only on its static drop.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 34fdd2d | R10 | first signed-off release at 800 MHz |
| 1.1 | 2a0fd02 | R18 | 850 MHz speed grade, Vt swap as the closure stage |
| 1.1.1 | 8ee2ae2 | R19 | 850 MHz power and drop at the corrected workload |
| 1.2 | not yet released | | consecutive draws share a wave |

Each release builds from its commit, for example `git checkout 2a0fd02 && make
signoff`.

## Targets

Layout figures are those of the ECO database handed over, release 1.1.1's (run R19),
from its sign-off `report.json` and the own checks. Rows that name runs F2 and P2 give
release 1.2's function and outline. Run R20 gives release 1.2's first layout.

| Target | Specification | 800 MHz | 850 MHz | Run |
|---|---|---|---|---|
| Core clock | 1.25 ns and 1.176 ns at SS, 5% OCV, 30 ps uncertainty, 15 ps margin | +98.6 ps | +24.6 ps (868.5 MHz highest) | R19 |
| Hold | met at FF, 8 ps uncertainty, 5 ps margin | +8.5 ps `shift`, +12.1 ps `func` | the same | R19 |
| Clock skew | 80 ps, 70 ps margin | 56.6 ps SS, 36.3 ps FF | the same | R19 |
| Clock slew | 60 ps at TT | 39.5 ps | the same | R19 |
| Sustained rate | 4 indices a cycle | 4,000 per 1,000 cycles | the same | F2 |
| Short draws (64 one-triangle draws) | at most 7 waves | 7 waves, 78 beats (release 1.1.1: 64 waves, 192 beats) | the same | F2 |
| Last index to first wave beat | 8 cycles | 5, and 8 for a double close | the same | F2 |
| Outline | 1.5:1, 25,530 to 26,600 um² | 133.06 x 198.72 um, 26,441 um² (release 1.1.1: 131.22 x 196.56 um) | the same | P2 |
| Placed cells | about 50,000 | 47,782 | the same | R19 |
| Hold cells | few | 1,474 | the same | R19 |
| SLVT share | at most 35% | 20.9% | the same | R19 |
| Routing | signals M1 to M7 | 376,188 um, 0 violations | the same | R19 |
| Virus power | more than sustained | 72.68 mW (cells 19.60 against 8.43 mW) | 77.15 mW | R19 |
| Static IR drop | 2.4% at virus power | 1.43% VDD, 1.61% VSS (base 3.48%, 2.86%) | 1.52%, 1.71% (base 3.69%, 3.03%) | R19 |
| Scan, reset, BIST | 16 chains, no unknown output, all ten macros | pass | the same | R19 |
| Coverage | 90% of lines and branches | see run F2 | the same | F2 |
| Mutants | 85% and 70% | see run F2 | the same | F2 |

## Open items

- Release 1.2 is not signed off. Its first layout's clock skew (75.0 ps at SS, run
  R20) is over the 70 ps margin, from one clock pin that the tree stage buffered
  alone for slew. The tree stage now splits such a leaf instead; its routed skew has
  not been measured. Views are not committed and the release run has not been made.
- The base database's static drop stays over the limit; the IR ECO is its fix
  (`signoff/pending`).
- One mutant survives the bench (run F2).
- The release run commits no views; `make views-commit` does.

## Tools

`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts as
signed off. You also need OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`PYTHON_EXE`), and rumur for the protocol models. The ASAP7 kit comes with the flow.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (function sign-off, placement, early sign-off, own checks) |
| `make signoff` | the release run, from synthesis to every verdict |
| `make synth` ... `make final` | the flow's stages |
| `make outline` | the outline from the synthesized netlist |
| `make vt-swap`, `make eco`, `make views` | the Vt swap, the IR ECO, the hand-off views |
| `make model` | the Murphi protocol models |

The flow, its databases and every target are described in [doc/flow.rst](doc/flow.rst).
The documents in [doc/](doc/) are the specification, the interface, the design review,
the integration notes and the flow. The runs are in [runs/](runs/).
