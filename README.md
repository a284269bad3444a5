# Addax-VWP

Addax-VWP is the vertex wave packer of a GPU geometry front end. It takes four 32-bit
indices a cycle from index fetch, finds the indices that a recently packed vertex
already covers, gives every new vertex the next lane of a 32-lane wave, and sends
each closed wave to the shader dispatcher. Consecutive draws share a wave. It keeps
the triangles of every wave in flight as lane triples and releases them to primitive
assembly in API order once the dispatcher reports the wave done. The block is
hardened flat as `addax_vwp` in ASAP7 at 800 MHz, with an 850 MHz speed grade, ten
SRAM macros and about 50,000 placed cells, and the chip instantiates it four times.

<img src="runs/images/r21_eco_routed.png" width="200" alt="Addax-VWP ECO database of release 1.2.1, drawn in run R21 and the same in every pixel in run R22: pending-batch macros in the north row, return-map macros in the south row, descriptor store on the west edge, wave table in the south centre, M8 and M9 supply straps over the whole block">

**Status.** Release 1.2 changes the function so that consecutive draws share a wave,
lets a draw start follow another every cycle, and holds index groups at the link
while the wave link falls behind, so that every wave leaves within 8 cycles of its
last index. Its function checks pass (run F5). Release 1.2.1 keeps its layout (run
R21) and swaps two port buffers to regular Vt, so that hold at FF keeps the 5 ps
margin in every mode (run R22). The layout of run R22 is the layout handed over: the
ECO database ends in SIGNOFF PASS at 800 MHz and at 850 MHz, each also with
`--release`, and the base database is open only on its static drop, which the IR ECO
mends.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 34fdd2d | R10 | first signed-off release at 800 MHz |
| 1.1 | 2a0fd02 | R18 | 850 MHz speed grade, Vt swap as the closure stage |
| 1.1.1 | 8ee2ae2 | R19 | 850 MHz power and drop at the corrected workload |
| 1.2 | 76a3d0a | R21 | consecutive draws share a wave, 8-cycle latency on short draws |
| 1.2.1 | 95649ea | R22 | hold at FF above the 5 ps margin in every mode |

Each release builds from its commit, for example `git checkout 2a0fd02 && make
signoff`.

## Targets

Layout figures are those of release 1.2.1's ECO database (run R22), from its sign-off
`report.json` and the own checks. Run R22 kept run R21's synthesis and layout, so the
outline row gives run R21's `make outline`. Rows that name run F5 give the function checks.

| Target | Specification | 800 MHz | 850 MHz | Run |
|---|---|---|---|---|
| Core clock | 1.25 ns and 1.176 ns at SS, 5% OCV, 30 ps uncertainty, 15 ps margin | +99.3 ps | +25.3 ps | R22 |
| Hold | met at FF, 8 ps uncertainty, 5 ps margin | +8.2 ps in every mode | the same | R22 |
| Clock skew | 80 ps, 70 ps margin | 52.2 ps SS, 34.8 ps FF | the same | R22 |
| Clock slew | 60 ps at TT | 44.9 ps | the same | R22 |
| Sustained rate | 4 indices a cycle | 4,000 per 1,000 cycles | the same | F5 |
| Rate under the index link holds | none at a `TRI_CAP` of 3 or less | 1.5, 1.6 and 4 indices a cycle at `TRI_CAP` 2, 3 and 4; draws of two groups: 80 groups in 87 cycles | the same | F5 |
| Short draws (64 one-triangle draws) | at most 7 waves | 7 waves, 78 beats (release 1.1.1: 64 waves, 192 beats) | the same | F5 |
| Last index to first wave beat | 8 cycles | at most 8 in every bench run; short draws 4, `TRI_CAP` 2 streams 7 | the same | F5 |
| Outline | 1.5:1, 56%, 25,530 to 26,600 um² | 133.06 x 198.72 um, 26,441 um², kept from run P2; the synthesized cells and macros fill 56.4% of its core | the same | R21 |
| Placed cells | about 50,000 | 51,076 | the same | R22 |
| Hold cells | few | 1,976 (200.1 um²) | the same | R22 |
| SLVT share | at most 35% | 18.6% | the same | R22 |
| Routing | signals M1 to M7 | 395,695 um, 0 violations | the same | R22 |
| Virus power | more than sustained | 73.07 mW (cells 19.97 against 10.86 mW in `test=sustained`) | 77.56 mW | R22 |
| Static IR drop | 2.4% at virus power | 1.50% VDD, 1.84% VSS (base 3.50%, 2.78%) | 1.59%, 1.95% (base 3.71%, 2.95%) | R22 |
| Scan, reset, BIST | 16 chains, no unknown output, all ten macros | pass; a stuck bit planted in each macro raises `bist_fail` on the RTL and the final netlist | the same | R22 |
| Coverage | 90% of lines and branches | 100% and 100% | the same | F5 |
| Mutants | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | the same | F5 |

## Open items

- The outline is run P2's. With the latency change the synthesized cells and macros
  fill 56.4% of its core, and 56% would call for a die of 26,642 um², above the
  limit of 26,600 um² (the Addax-VWP specification, section Area and outline).
- The base database's static drop stays over the limit; the IR ECO is its fix
  (`signoff/pending`).
- The release run commits no views; `make views-commit` does.
- Run R22's sign-off runs were made over run R21's build from the Vt swap on. A build
  of commit 9c1ce3a from a clean checkout to the views repeated every database and
  the committed views byte for byte, but no sign-off run was made on it (run R22).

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
