Run R10: uninterrupted release run
==================================

Run R10 is the release run: ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit 34fdd2d with an empty build folder, an empty environment (only
``PATH``, ``HOME`` set to an empty folder, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``) and the flow pinned at 8 threads (4 for the IR ECO, the views and the
own checks), on a newly laid machine of the same kind as run R9's. It ran from 21:53
to 00:24 (151 minutes) without a stop, a restart or a pull, and no database was marked old. Its
flow, IR ECO, views and sign-off inputs are those of run R9 (no flow, ECO or view
script changed from d876df3 to 34fdd2d), and every figure that both runs give came
out the same, as the flow repeats at a fixed thread count.

One thing was changed beside the run while it ran. The clone lay where no lock folder
sat beside it, so the base sign-off, which ran first, reported the lock check as not
applicable (26 passed, not 27 as in run R9). The lock folder was then linked beside
the clone at 23:40, before the ECO sign-off began, which compared it (``PASS lock``).
The base configuration's lock check was run on its own afterwards (``signoff run
signoff/addax_vwp.toml -D variant=base --only lock``, its own out folder): ``PASS lock
2 of 2 items passed``. The ECO configuration's ``--release`` run is not part of the
chain; it ran after the ECO sign-off, in its own out folder.

The flow
--------

From the stage logs: synthesis to detailed placement 8 minutes, tree stage 11 (with
the shift hold step), global route 9, detailed routing 61 minutes at 21.7 GB at the
peak, finish and report 4; 94 minutes in all (run R9: 115, with 77 of detailed
routing, on another machine of the kind). The tree stage's balance, on the estimated
wires at SS:

.. code-block:: text

   Skew balance: 115.8 ps at the slow corner before, from 324.3 to 440.1 ps (late arrival)
   Skew balance: root chain of 5 buffers (BUFx12_ASAP7_75t_L), 23.6 ps each
   Skew balance: 94.8 ps after the root chain, from 324.3 to 419.1 ps
   Skew balance: 63.8 ps at the slow corner after, from 355.3 to 419.1 ps, 1 buffers out, 17 in front of
     gates and macros, 1 in front of leaves, 2 in front of register pins (new nets unextracted)
   [INFO FLW-0009] Clock clk slack 30.497                      (global route, 0 overflow)
   [INFO ANT-0002] Found 0 net violations.

.. image:: images/r10_clock_tree.png
   :width: 300

.. image:: images/r10_eco_routed.png
   :width: 300

The flow's report pictures of the ECO database (clock tree, and all layers), scaled
with ``magick -resize 400x -colors 64``.

The base database
-----------------

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 535 s
         fail drop/VDD: 3.4847 % (at most 2.4), 24.4 mV at u_retire/u_wave_table/u_macro (65.635, 26.88) [open: ...]
         fail drop/VSS: 2.862 % (at most 2.4), 20 mV at u_retire/u_wave_table/u_macro (65.635, 26.496) [open: ...]
   figures: bench_indices_per_kcycle=4000 synth_cells=44563 die_area_um2=25793 core_area_um2=24727
     cell_area_um2=7048.2 wire_length_um=3.8043e+05 power_mw=72.736 period_ns=1.25 setup_slack_ns=0.02204
     hold_slack_ns=0.008517 timed_endpoints=54105 exceptions=13 excepted_endpoints=6 max_delays_ns=1.25
   SIGNOFF OPEN addax_vwp (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

Every check that ran passed but ``ir``, whose pending row names the IR ECO as its fix.
The worst three setup paths at SS in ``func``: ``u_pending/group_indices[118]`` to
the clock gate of ``u_reuse/gen_entry[24]`` +22.0 ps, the same start to
``gen_entry[28]`` +23.5 ps, ``group_indices[89]`` to ``gen_entry[5]`` +24.7 ps. The
worst hold path of each mode at FF runs from ``scan_in[15]`` to
``u_wave_out/wave_data[503]``: ``func`` and ``bist`` +11.6 ps, ``shift`` +8.5 ps.
These are the paths of run R9, with the same slack.

Own checks on the base database:

.. code-block:: text

   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT is 20.4% of 47585 cells
   CLOCK SKEW PASS: 65.1 ps at slow, 42.5 ps at fast, within the limit of 80 ps (6_final.odb, extracted)
   SCAN SHIFT PASS: 16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   RESET X PASS: elaborated RTL (Icarus cannot read the RTL) and netlist runs, no control output unknown from reset cycle 3 on
   WORKLOAD POWER PASS: virus 19.656 mW > sustained 8.521 mW (standard cells)
   OWN CHECKS base: 0 failed

The IR ECO and the ECO database
-------------------------------

From the ECO's log:

.. code-block:: text

   IR ECO: 27 straps and 177 vias added
   IR ECO: 0 signal nets displaced:
   Scan ECO: u_retire/deferred_entry\[5\]$_DFF_P_ ran before u_triangles/close1_entry\[5\]$_DFF_P_ in its chain, swapping them
   Scan ECO: u_retire/deferred_entry\[9\]$_DFF_P_ ran before u_triangles/close1_entry\[9\]$_DFF_P_ in its chain, swapping them
   IR ECO: 6 scan nets changed: u_retire/_0404_ u_retire/_0391_ u_triangles/_0208_ u_retire/_0424_ u_retire/_0403_ u_triangles/_0204_
   IR ECO: spacing rule off 348 untouched clock nets while routing

Detailed routing of the six nets ended with 0 violations. Sign-off of the ECO
database, in the chain, and with ``--release`` after it:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 116 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 560 s
   SIGNOFF PASS addax_vwp_eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  record       16 of 16 items passed, 0 s                  (--release)
   SIGNOFF PASS addax_vwp_eco: 31 passed; not applicable: antenna, levels, faults   (--release)

The ECO sign-off's figures: setup +22.0 ps at SS, hold +8.1 ps at FF in ``shift``,
3.8042e+05 um of wire (sign-off's figure), 72.74 mW on ``test=virus`` at TT, 47,585 cells, and the drop
1.40% on VDD at ``u_return_bank0`` (9.66, 23.33) and 1.61% on VSS at the wave table
pin (65.64, 26.50). The gate simulation passed every bench run, ``test=bist`` (March
C- on the ten macros) among them, on the synthesized and the final netlist.

Own checks on the ECO database, in the chain:

.. code-block:: text

   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT is 20.4% of 47585 cells
   CLOCK SKEW PASS: 64.9 ps at slow, 42.5 ps at fast, within the limit of 80 ps (6_final.odb, extracted)
   SCAN SHIFT PASS: 16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   RESET X PASS: elaborated RTL (Icarus cannot read the RTL) and netlist runs, no control output unknown from reset cycle 3 on
   WORKLOAD POWER PASS: virus 19.657 mW > sustained 8.521 mW (standard cells)
     VDD        9.83      1.40  9.66, 23.33      u_return_map/u_return_bank0/u_macro              185
     VSS       11.28      1.61  65.64, 26.50     u_retire/u_wave_table/u_macro                    185
   VIEWS CHECK PASS: SS, 1864 values within 5 ps of the block (worst -0.38 ps, scan_out[15] clock-to-output rise)
   VIEWS CHECK PASS: TT, 1864 values within 5 ps of the block (worst +0.32 ps, wave_data[102] clock-to-output fall)
   VIEWS CHECK PASS: FF, 1864 values within 5 ps of the block (worst +0.31 ps, wave_data[102] clock-to-output fall)
   OWN CHECKS eco: 0 failed

The views that the chain wrote (the LEF abstract, the three Liberty models, the pin
order) came out the same as the committed ones: the clone had no change after the
run, and sign-off's ``rebuilt`` check passed. After the chain, ``make views`` in the same clone
(with the routed databases marked old for make) wrote the rest of the views of the
ECO database: the GDS, the netlists, SPEF at each corner and the nine constraint views
(``func``, ``shift`` and ``bist`` at SS, TT and FF), none of which names a path into a
tool's installation (``grep`` for ``/opt`` and ``/usr``).

The before-and-after tables of run R9's record hold for this run figure by figure,
compared with this run's sign-off reports (setup and hold of each mode at each corner)
and own-check logs (the drop at each macro and the worst standard cell of each rail,
before and after): the drop per rail and its place, at each macro and among the
standard cells, the straps, vias and rerouted nets, and setup, hold and skew in each
mode and corner.

.. image:: images/r10_ir_before_VDD.png
   :width: 300

.. image:: images/r10_ir_after_VDD.png
   :width: 300

.. image:: images/r10_ir_before_VSS.png
   :width: 300

.. image:: images/r10_ir_after_VSS.png
   :width: 300

The maps are ``make ir-eco-maps`` (``scripts/ir_maps.py`` with ``--scale-mv 25``, one
scale for all four) on the two sign-off runs, with the bump feed points as white
squares, scaled with ``magick -resize 400x -colors 64``.

Verdicts
--------

.. code-block:: text

   RELEASE: addax_vwp-base: SIGNOFF OPEN (exit status 0)
   RELEASE: addax_vwp_eco: SIGNOFF PASS (exit status 0)
   RELEASE: OWN CHECKS base: 0 failed
   RELEASE: OWN CHECKS eco: 0 failed
   RELEASE DONE: every sign-off run passed or is open only on pending rows, and every own check passed
   real	151m1.305s

Hold cells and the scan steps between leaves
--------------------------------------------

``make scan-step-skew`` (``scripts/scan_step_skew.tcl``, written after run R9) times
both clock pins of each of the 8,192 scan steps on the base database at FF with the
base sign-off's extracted parasitics, and counts the steps once by their skew and once
by the clock term of their hold check (the capture's late arrival less the launch's
early arrival, less the pessimism that the common part of the two clock paths gives
back). Its output, in part:

.. code-block:: text

   Steps between leaves, by skew:
     skew, ps             steps   behind cells  hold cells
     -10 to -5              111             67          67
     -5 to 0                462            328         328
     0 to 5                 506            382         382
     5 to 10                105             97          97
   Steps within a leaf, by skew:
     -5 to 0               3475              1           1
     0 to 5                3334              5           5
   Steps between leaves, by term:
     clock term, ps       steps   behind cells  hold cells
     -5 to 0                 23              1           1
     0 to 5                 215             73          73
     5 to 10                468            351         351
     10 to 20               409            358         358
     20 to 30               193            186         186
     30 and above            52             52          53
   Steps within a leaf, by term:
     -5 to 0                950              0           0
     0 to 5                5859              6           6

By skew alone, steps between leaves and steps within a leaf lie in the same range,
yet 710 of 968 such steps between leaves have hold cells and 6 of 6,809 within a leaf.
By the clock term they part: 947 of the 1,122 steps between leaves with a term of 5 ps
or more have hold cells, and 74 of the 261 below it. The
term is the 5% early and late derates of the specification's clock on the part of the
two clock paths below the point where they part: a step within a leaf shares its
whole path but the last wire, while two leaves that part near the root differ by most
of the tree's 194 ps of insertion at FF, which gives 10 to 20 ps. So the hold cells on
the scan path follow where in the tree the two leaves of a step part, not the tree's
skew, and halving the skew could not lower them. The rise from run R6 (1,111 cells) to
runs R9 and R10 (1,441) is consistent with the balance buffers of runs R9 and R10
lengthening the parted part of the clock paths, but run R6's database is not on this
machine and was not measured.

Of the 1,441 hold cells, 1,028 sit on scan steps.

An experiment on the scan order
-------------------------------

The scan regrouping (``flow/scan_restitch.tcl``) keeps its leaf groups in the order of
their first place in the old chain. With ``SCAN_ORDER_TREE_WINDOW`` set (not set in
the flow), each next group is chosen among the next few groups in that order as the
one whose leaf parts from the previous group's leaf lowest in the tree. With a window
of 6, the flow ran again at 8 threads to global route in a clone (its placed database
came out the same file as this run's, byte for byte), and ``make hold-buffers`` read
the tree stage's database of both:

.. list-table:: Tree stage and global route, this run against the window of 6
   :header-rows: 1

   * - Figure
     - Run R10
     - Window of 6
   * - Leaf crossings in the chains
     - 1,380
     - 1,379
   * - Hold cells at the tree stage, area
     - 1,418, 144.7 um²
     - 1,209, 123.4 um²
   * - Steps between leaves behind hold cells
     - 1,010 of 1,383
     - 799 of 1,382
   * - Cells that delay only scan inputs
     - 987
     - 781
   * - Scan input nets, half-perimeter between cell centres
     - 51,376 um
     - 56,773 um
   * - Setup slack at global route, worst path
     - +30.5 ps, ``group_indices[89]`` to the gate of ``gen_entry[5]``
     - +23.3 ps, ``group_indices[37]`` to the gate of ``gen_entry[17]``
   * - Global route wire, overflow
     - 465,345 um, 0
     - 469,746 um, 0

The window spares 209 hold cells (15%) for 10% more scan wire, and global route lost
7.2 ps on the reuse unit's gate enables, the family of paths that lost 8.5 ps from
global route to sign-off in this run; with that loss the sign-off slack would fall to
about the 15 ps that the IR ECO needs. Whether the loss comes from the longer scan
nets or from the chaotic response of these paths to any change was not found. The
order stays out of the flow; a chain order that runs each chain from late to early
leaves by more than the term was not tried. With the window unset, the tree stage of the script with
the window option (in a clone at 8 threads, from the same placed database) wrote a
database that is the same file as this run's, byte for byte; the later move of its
tree walk into ``flow/clock_tree_walk.tcl`` adds only a procedure's definition on that
path.

An experiment on the port buffers
---------------------------------

Beside this run, ``flow/experiments/port_buffers.tcl`` moved the 74 port buffers
that stood more than 20 um from their pins to their pins before placement repair (a
``PRE_RESIZE_TCL`` hook in a clone of 34fdd2d), and the flow ran to global route,
once at 4 threads and once at 8. Both gave +8.2 ps of setup slack (worst path from
``u_pending/group_indices[56]`` to the clock gate of ``u_reuse/gen_entry[24]``) and
35.4 ps of slew slack at global route, against +30.5 ps and 40.0 ps in this run; the
tree stage's balance ended at 54.7 ps instead of 63.8 ps. The moved buffers changed
the placement and the tree, and the reuse unit's gate enables lost 22 ps. The port
net of ``done_wave[5]`` itself was not measured. The flow does not use the hook, and
the net stays 2.2 ps under the slew limit at SS.

What stays open
---------------

- The port net of ``done_wave[5]``: 317.8 ps of slew at SS against 320 ps.
- The hold cells on scan steps between leaves (1,022 of 1,441), as above; the
  tree-aware order spares 209 of them at the tree stage but is not in the flow.
- The base database's static drop, whose fix is the IR ECO.
- The timing ECO (``make timing-eco``), not part of the chain, ended its route with
  six violations in run R8 and was not run again.
