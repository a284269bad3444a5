Run R8: release run, from a clean checkout to the signed base and ECO databases
==============================================================================

Run R8 is the release run, at 8 threads (4 for the IR ECO and the own checks), on
this machine, from a clean clone of the repository with an empty build folder. It did
not run as one ``make signoff``; it ran in these steps, which this record gives as
they happened:

- The flow's layout (variant ``base``) was built by ``make signoff
  SIGNOFF_ARGS=--record`` of commit 0774f75, from 10:20 to 12:47 (147 minutes:
  15 minutes of tree stage, 94 minutes of detailed routing at 21.8 GB at the peak).
  That commit's ``signoff`` target had no release chain yet; its sign-off run was
  stopped as it began, and the checkout was brought forward. No input of the flow's
  stages differs between 0774f75 and commit d456c01, at which the layout was used
  (``git diff`` over the RTL, the constraints and every stage's settings and scripts
  is empty), and the stages' content stamps held, so nothing was rebuilt.
- At commit 028ce0b the chain of that time ran the timing checks of sign-off on the
  flow's layout and the timing ECO. The ECO's route stopped three times (below), and
  the timing ECO was taken out of the chain (commit b284437): the base database is
  the flow's layout.
- The whole sign-off run of the base database, ``make eco`` (the IR ECO, commit
  d456c01, after an earlier IR ECO without the scan order repair was written over),
  ``make views`` and ``make views-commit``, the sign-off runs of the ECO database and
  the own checks of both databases were then run one by one with the chain's own
  commands, at commit 1cdb4a7 with the ECO configuration and ``scripts/ir_maps.py``
  of commit 242a85b and this record's commit.

The base database is the flow's routed layout (variant ``base``); the ECO database is
the IR ECO on it (variant ``eco``). The timing ECO's variant ``closed`` was never
completed.

The flow's layout
-----------------

The flow's layout already met every timing check of sign-off
(``signoff run signoff/addax_vwp.toml -D variant=base --only timing``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          33 of 33 items passed
   figures: period_ns=1.25 setup_slack_ns=0.01219 hold_slack_ns=0.007765 timed_endpoints=54105

Setup was +12.2 ps at SS (``u_pending/group_indices[13]`` to the enable of the
clock gate of ``u_reuse/gen_entry[13]``), hold +7.8 ps at FF in every mode
(``u_pending/record_valid[23]`` to the scan input of
``u_pending/gen_record[12].ended``), the worst clock slew 55.8 ps at TT, and the
worst pin slew 0.3166 ns at SS. Two figures missed: setup held 12.2 ps against the
15 ps margin, and the own skew script read 105.9 ps at SS and 69.1 ps at FF on the
extracted wires (limit 80 ps, margin 10 ps). The timing ECO is there for both.

The timing ECO
--------------

``make timing-eco`` ran on the flow's layout with the parasitics of the timing run
above (commit 028ce0b for its first session; TIMING_ECO_HOLD_MARGIN 12, SETUP_MARGIN
20, SKEW_TARGET 50).

First session (9.3 minutes), from its log:

.. code-block:: text

   Skew balance: 112.2 ps at the slow corner before, from 295.0 to 407.2 ps (late arrival)
   Skew balance: root chain of 5 buffers (BUFx12_ASAP7_75t_L), 23.4 ps each
   Skew balance: u_reuse/gen_entry[12].stored_index[12]$_DFF_P_/CLK had 60.1 ps of clock slew, a buffer in front of it
   (and 8 more register clock pins from 55.0 to 58.1 ps)
   Skew balance: 68.3 ps at the slow corner after, from 338.9 to 407.2 ps, 0 buffers out, 61 in front of
     gates and macros, 9 in front of register pins (new nets unextracted)
   Slew split: 1 nets with a load over 304 ps
   Slew split: done_wave[5] has one load, left as it is
   Timing ECO: 316 new or resized cells under the functional constraints
   worst slack max 20.06
   worst slack min 12.02

Its repair resized 187 cells (71 up, 116 to a faster Vt), and inserted one slew
buffer and 85 hold buffers. The latest arrival belonged to a gated branch, so no
buffer came out of the root chain, and 54 gates and 4 macros got one or two buffers.

The second session repaired hold under the shift constraints (26 cells) and routed
723 nets. It did not end clean:

- Attempt 1 (commit 028ce0b): 3,475, 165 and 104 violations, then DRT-0206: two
  rerouted nets of resized cells in ``u_reuse`` (``u_reuse/_02883_`` and
  ``u_reuse/_09354_``) were left in two pieces.
- Attempt 2 (commit 0a9e554, which reroutes the nets of the cells next to a broken
  net): the two nets routed, and 6 violations stayed through 64 passes, on M2, M3
  and V3 at (70.8, 96.9), (71.6, 97.0) and (71.8, 119.9) um, between nets of
  ``u_reuse`` and ``u_pending`` and, in one case, VSS.
- Attempt 3 (commit 9249d51): with each route stopped at 24 passes,
  the 5 nets that the report named and 2,758 nets of their neighbours were routed
  again: 5,711, 542, 297, 36, 8, 7 and then 6 violations, the same 6. The second
  round of that was stopped by hand, since it had nothing new to try: the markers lie
  at pins of cells that the ECO placed or resized, so rerouting cannot clear them,
  and the next step would be to move those cells, which no script here does yet.

The base database of this release is therefore the flow's layout, and the timing
ECO stays open with its skew and setup figures.

Sign-off of the base database
-----------------------------

The whole sign-off run on the flow's layout (``signoff run signoff/addax_vwp.toml
-D variant=base --record``) first ended in SIGNOFF FAIL, on ``crossings`` alone, with
``ir`` open. Scan chain 4 ended on the reset synchronizer's first stage: both stages
hang on one clock leaf (``clknet_leaf_41_core_clk_regs``), and the regrouping of the
chains after the tree, which should keep them together, did not see the pair, since
the first stage's output reaches the second stage's data input through the inverter
that the flow puts behind each scan flop; their leaf's group ran backwards and put
the second stage first. The cause is fixed in ``flow/scan_restitch.tcl`` (not yet
used by a full run), the IR ECO puts the pair back in order in the ECO database, and
the row stands in ``signoff/pending``. The same run again with that row:

.. code-block:: text

   OPEN  crossings    4 of 5 items passed
         fail reset/rst_n: rst_n to u_reset_sync.capture: stage 1 of 2 (u_reset_sync.capture) must feed one
              flip-flop of its own clock and nothing else, and feeds scan_out[4], u_reset_sync.synchronized [open]
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4846 % (at most 2.4), 24.4 mV at u_retire/u_wave_table/u_macro (65.635, 26.88) [open]
         fail drop/VSS: 2.8617 % (at most 2.4), 20 mV at u_retire/u_wave_table/u_macro (65.635, 26.496) [open]
   SIGNOFF OPEN addax_vwp (not signed off): 26 passed; open: crossings, ir; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gate simulation (24
items, every bench run on the synthesized and the final netlist, ``test=bist``
included), size, equivalence to the synthesized netlist and to the RTL, structure,
placement, macros, grid, routing (0 violations), power (72.62 mW at TT on
``test=virus``), DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. Figures: 47,525 placed cells, 7,037.1 um² of cells,
58.3% utilization, 380,336 um of wire, 525,599 vias.

The worst three setup paths at SS in ``func`` (sign-off's ``setup.rpt``) end at the
enable of a reuse-entry clock gate: ``u_pending/group_indices[13]`` to
``u_reuse/gen_entry[13]`` +12.2 ps, ``group_indices[38]`` to ``gen_entry[9]`` +18.2 ps,
and ``group_indices[38]`` to ``gen_entry[21]`` +21.5 ps. The
worst hold path of each mode at FF: ``func`` and ``bist`` +7.8 ps,
``u_pending/record_valid[23]`` to the scan input of ``u_pending/gen_record[12].ended``;
``shift`` the same path, +7.8 ps.

Own checks on the base database (``scripts/own_checks.sh base``):

.. code-block:: text

   FAIL floorplan       chain 4 ends on the reset synchronizer's first stage
   PASS vt-share        SLVT is 20.2% of 47525 cells
   FAIL skew            105.9 ps at slow, 69.1 ps at fast, above the limit of 80 ps at slow (extracted)
   PASS scan-sim        16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   PASS reset-sim       no control output unknown from reset cycle 3 on
   PASS workload-power  virus 19.542 mW > sustained 8.427 mW (standard cells)
   PASS ir-maps         VDD 3.48%, VSS 2.86%, both at the wave table macro

The IR ECO
----------

``make eco`` on the base database (commit d456c01, 4 threads, 20 minutes), from its
log:

.. code-block:: text

   IR ECO: wave table at (58.320, 23.760), gap from x 48.742 to 82.458 um
   IR ECO: 6 M8 straps over the wave table
   IR ECO: 4 M9 straps across the gap
   IR ECO: 7 M5 straps of the macro grid extended
   IR ECO: M7 straps at x 64.960 um, displacing 0 signal nets
   IR ECO: 27 straps and 177 vias added
   IR ECO: 0 signal nets displaced:
   Scan ECO: u_reset_sync/synchronized$_DFF_P_ ran before u_reset_sync/capture$_DFF_P_ in its chain, swapping them
   Scan ECO: u_retire/deferred_entry\[5\]$_DFF_P_ ran before u_triangles/close1_entry\[5\]$_DFF_P_ in its chain, swapping them
   Scan ECO: u_retire/deferred_entry\[9\]$_DFF_P_ ran before u_triangles/close1_entry\[9\]$_DFF_P_ in its chain, swapping them
   IR ECO: 9 scan nets changed
   IR ECO: 9 signal nets routed again        (5 violations after the first pass, 0 after the second)

The 27 straps are an M8 strap of the other rail 1.2 um above each of the 16 existing
M8 straps, so that each rail has M8 straps every 25 um, six M8 straps across the
wave table's gap, four M9 straps over the gap that meet the bumps' M8 straps, seven
M5 extensions of the wave table's macro grid to the next M6 strap, and an M7 pair
over the macro. No clock buffer was moved: the clock buffers along the macro edges
were not where the drop peaked (see the table), so the spreading that the ECO could
do was not needed. An earlier IR ECO of this run, without the scan order repair
(commit b284437), was written over by this one.

.. list-table:: Virus drop, before (base database) and after (ECO database), sign-off's ir check and ``make ir-eco-maps``
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base database
     - ECO database
   * - Worst drop, VDD
     - 3.48% (24.39 mV) at the wave table pin (65.64, 26.88)
     - 1.40% (9.83 mV) at ``u_return_bank0`` (9.66, 23.33)
   * - Worst drop, VSS
     - 2.86% (20.03 mV) at the wave table pin (65.64, 26.50)
     - 1.61% (11.28 mV) at the wave table pin (65.64, 26.50)
   * - Wave table, VDD / VSS
     - 3.48% / 2.86%
     - 1.23% / 1.61%
   * - Return bank 0, VDD / VSS
     - 1.63% / 1.21%
     - 1.40% / 0.96%
   * - Worst standard cell, VDD
     - 12.60 mV (1.80%), ``clkload54`` (66.26, 21.87), a clock load cell at the wave table
     - 8.98 mV (1.28%), ``u_reuse/place6987`` (80.41, 146.07)
   * - Worst standard cell, VSS
     - 14.65 mV (2.09%), a decap at (83.89, 140.40)
     - 11.24 mV (1.61%), the same decap
   * - Straps and vias added
     - 
     - 27 straps, 177 vias
   * - Clock buffers moved
     - 
     - none
   * - Nets rerouted
     - 
     - 9 by the ECO; 357 nets' wires differ from the base database (sign-off's
       figure). The cause of the difference was not examined; run R9's record
       relates it to the 348 clock nets whose spacing rule the ECO takes off while
       it routes
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (sign-off's frozen figures)

At the other eight macros the drop fell from 1.16 to 1.78% before to 0.95 to 1.50%
after, on either rail. The
clock cell at the wave table was the worst standard cell on VDD before the ECO and
fell with the wave table's drop, so no clock buffer needed to move.

.. image:: images/r8_ir_before_VDD.png
   :width: 300

.. image:: images/r8_ir_after_VDD.png
   :width: 300

.. image:: images/r8_ir_before_VSS.png
   :width: 300

.. image:: images/r8_ir_after_VSS.png
   :width: 300

The maps are ``scripts/ir_maps.py`` with ``--scale-mv 25`` (one scale, 0 to 25 mV, for
all four) on the two sign-off runs, with the bump feed points as white squares,
scaled with ``magick -resize 400x -colors 64``.


Each class, before and after
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Class
     - Before (run)
     - Run R8, base database
     - Cause fixed, or open
   * - a. Slew and capacitance
     - 17 pins over, up to 0.348 ns at FF, on one 64-load net (R6, R7)
     - 0 pins over at every corner; nearest: the port net of ``done_wave[5]``,
       316.6 ps at SS (3.4 ps under), then 285.8 ps; at FF 219.2 ps on a 22-load
       net in ``u_reuse``
     - Fixed: the flow's constraints limit the fanout that repair leaves to 24.
       Open: the ``done_wave[5]`` port net sits 3.4 ps under the limit at SS
   * - b. Hold in ``shift``
     - -0.36 ps at FF on ``done_wave[0]`` (R6)
     - +7.8 ps at FF in every mode; the shift step after the tree added 5 cells
     - Fixed: the shift step reads the shift constraints with ``scan_en`` free
   * - c. ECO route
     - 24 nets, 198 to 0 violations (R7)
     - Timing ECO: 723 nets, stopped with 6 violations after three attempts.
       IR ECO: 9 nets, 5 to 0 violations
     - Open for a large ECO: the six markers lie at pins of cells that the ECO
       placed or resized
   * - d. Hold buffers
     - 5,279 cells, 384.8 um², 5,936 of 8,192 scan steps between leaves (R2);
       1,111 cells, 113.4 um², 1,427 steps (R6)
     - 1,408 cells, 142.7 um²; 1,371 steps between leaves (969 behind hold
       cells), 6,821 within a leaf (7 behind hold cells); 958 cells delay only scan
       inputs, 420 only logic
     - Fixed at its cause (chains ordered by leaf); the rise from R6 is not
       examined
   * - e. Margins for the IR ECO
     - setup +7.1 ps, hold +1.3 ps, skew 88.6 ps (R7)
     - setup +12.2 ps (15 asked), hold +7.8 ps (5 asked), skew 105.9 ps (70 asked)
     - Hold met; setup and skew open (the timing ECO's balance, above)

``make hold-buffers`` and ``make slew-nearest`` on the base database gave the figures
of rows a and d.

Sign-off of the ECO database
----------------------------

The first run (``signoff run signoff/addax_vwp_eco.toml --record``) failed on
``frozen`` alone: the logic check counted the nine scan inputs and the scan output
that the scan order repair reconnects. They are now listed under ``except`` with
their reason, and the same database then passed, with and without ``--release``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       6 of 6 items passed
         note: logic: frozen.except allows 9 changes
   PASS  crossings    5 of 5 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed                     (--release)
   SIGNOFF PASS addax_vwp_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS addax_vwp_eco: 31 passed; not applicable: antenna, levels, faults   (--release)

Setup +12.1 ps at SS, hold +7.8 ps at FF in every mode, clock slew 55.8 ps at TT,
power 72.63 mW on ``test=virus`` at TT; the gate simulation passed all 12 bench runs,
``test=bist`` (March C- on the ten macros) among them, on the synthesized and the
final netlist.

Own checks on the ECO database (``scripts/own_checks.sh eco``):

.. code-block:: text

   PASS floorplan       (the reset synchronizer's stages in order)
   PASS vt-share        SLVT is 20.2% of 47525 cells
   FAIL skew            105.9 ps at slow, 69.1 ps at fast, above the limit of 80 ps at slow (extracted)
   PASS scan-sim        16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   PASS reset-sim       no control output unknown from reset cycle 3 on
   PASS workload-power  virus 19.543 mW > sustained 8.428 mW (standard cells)
   PASS ir-maps
   PASS ir-eco-maps
   PASS views-check
   OWN CHECKS eco: 1 failed

The hand-off views
------------------

``make views`` (9 minutes at ``-j2``) wrote the GDS, the LEF abstract (856 pins), the
netlists, SPEF at each corner extracted with the kit's rules, a Liberty model at each
corner (167 setup, 166 hold and 598 clock-to-output arcs) in a session of its own,
the nine constraint views and the pin order; ``make views-commit`` copied the
abstract, the models and the pin order into ``views/``, which sign-off's ``rebuilt``
check held to the build (5 of 5).

``make views-check`` (with the own checks) timed the block at each corner under each
model's own conditions on the views' SPEF:

.. code-block:: text

   VIEWS CHECK PASS: SS, 1864 values within 5 ps of the block (worst +0.32 ps, wave_data[102] clock-to-output fall)
   VIEWS CHECK PASS: TT, 1864 values within 5 ps of the block (worst +0.32 ps, wave_data[442] clock-to-output fall)
   VIEWS CHECK PASS: FF, 1864 values within 5 ps of the block (worst +0.31 ps, wave_data[442] clock-to-output fall)

``make views-fail-on-bad-input`` was not run on these models; it was seen to fail on
the spoiled arc in trial T1.

Verdicts
--------

``scripts/release_verdicts.sh`` on the two sign-off runs and the two own-check
summaries:

.. code-block:: text

   RELEASE: addax_vwp-base: SIGNOFF OPEN (exit status 0)
   RELEASE: addax_vwp_eco-final: SIGNOFF PASS (exit status 0)
   RELEASE: OWN CHECKS base: 2 failed
     FAIL floorplan (see build/checks/base/floorplan.log)
     FAIL skew (see build/checks/base/skew.log)
   RELEASE: OWN CHECKS eco: 1 failed
     FAIL skew (see build/checks/eco/skew.log)
   RELEASE FAIL

The ECO database is signed off by the sign-off command. The release as the project
defines it fails on clock skew, on both databases, and on the base database's
reversed synchronizer in its own floorplan check. Not run in this record: a single
uninterrupted ``make signoff`` from a clean checkout with the chain as it now stands,
and ``make views-fail-on-bad-input`` and the other ``*-fails-on-bad-input`` targets
on these databases (CI runs those that need no routed database).

