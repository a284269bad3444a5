Run R9: release run with the tree stage's skew balance
=====================================================

Run R9 is the release run after run R8, at 8 threads (4 for the IR ECO, the views and
the own checks), on this machine, from a clean clone of the repository with an empty
build folder, by ``make -j2 signoff SIGNOFF_ARGS=--record``. It changed two things in
the flow against run R8: the tree stage balances the clock tree before its repair
(the Addax-VWP specification, section Skew and clock slew), and the flow repairs
setup to 30 ps instead of 25 ps (section Sign-off margins). It is also the first full
run with the scan regrouping that keeps the reset synchronizer's stages in order.

How it ran, as it happened:

- The clone was made at commit b943be4 at 17:46. Its make computed the content stamps
  of every stage at its start. Commit d876df3 (the setup margin of 30 ps, in the tree
  stage's settings alone) was pulled into the clone at 17:54, during placement and
  before the tree stage began at 17:56; the tree stage's log shows ``repair_timing
  -setup_margin 30``, so the layout is that of d876df3.
- The flow ran from 17:46 to 19:41 (115 minutes: 13 minutes of tree stage, 10 of
  global route, 77 of detailed routing at 21.2 GB at the peak). The base sign-off
  (``--record``), the IR ECO, its views and the base own checks followed.
- The base sign-off ended in SIGNOFF FAIL, on ``crossings`` alone, since the pending
  row of the reset crossing no longer had anything to hold: the row was removed
  (commit c0bdda8). The ECO sign-off then failed ``rebuilt`` against run R8's
  committed views, as it must on a new database; the chain was stopped,
  ``make views-commit`` copied the new views and they were committed (commit
  07f4b1d).
- ``make -j2 signoff`` was started again in the same clone. Its tree stage's stamp
  still held the content of b943be4, so make began the tree stage again and deleted
  the tree stage's databases and logs before it was stopped. The chain was then run
  with the four routed databases marked old (``make -o``), so that only the sign-off
  runs and own checks ran again. The tree stage's log lines below were read from the
  log before it was deleted.
- The ECO sign-off then failed ``frozen`` on three exceptions that matched no change
  (the reset synchronizer's stages, which this base database has in order). They were
  taken out of the list (commit 961c0de), and the chain ran once more with ``make
  -o``: base sign-off, ECO sign-off, own checks of both and the verdicts, at commit
  961c0de. No input of the flow, the IR ECO or the views differs between d876df3 and
  961c0de.

The tree stage
--------------

From the tree stage's log, the balance of ``flow/skew_balance.tcl`` on the estimated
wires at SS:

.. code-block:: text

   Skew balance: 115.8 ps at the slow corner before, from 324.3 to 440.1 ps (late arrival)
   Skew balance: root chain of 5 buffers (BUFx12_ASAP7_75t_L), 23.6 ps each
   Skew balance: u_reuse/gen_entry[20].stored_index[11]$_DFF_P_/CLK had 56.1 ps of clock slew, a buffer in front of it
   Skew balance: u_reuse/gen_entry[24].stored_index[10]$_DFF_P_/CLK had 56.4 ps of clock slew, a buffer in front of it
   Skew balance: taking clkbuf_regs_0_clk out of the root chain (driver to load 4.9 um)
   Skew balance: 94.8 ps after the root chain, from 324.3 to 419.1 ps
   Skew balance: gate u_pending/u_descriptor_gate/u_cell from 324.3 to 377.2 ps, 1 buffers in front of it
   (and 8 more gates, and 5 macros with one or two buffers)
   Skew balance: registers on clknet_1_0__leaf_u_pending\/descriptor_clock from 341.1 to 341.1 ps, 1 buffers in front of it
   Skew balance: 63.8 ps at the slow corner after, from 355.3 to 419.1 ps, 1 buffers out, 17 in front of
     gates and macros, 1 in front of leaves, 2 in front of register pins (new nets unextracted)
   worst slack max 29.79
   worst slack min 14.90

The own skew script on the global-route database read 54.5 ps at SS and 42.9 ps at FF
(run R8's flow, on its tree stage's database with placement estimates: 109.2 ps at
SS). Global routing had no overflow, and the flow's slack after it was +30.5 ps.

.. image:: images/r9_clock_tree.png
   :width: 300

.. image:: images/r9_eco_routed.png
   :width: 300

The flow's report pictures of the ECO database (clock tree, and all layers), scaled with
``magick -resize 400x -colors 64``.

The base database
-----------------

The whole sign-off run on the flow's layout (``signoff run signoff/addax_vwp.toml -D
variant=base --record``, at 961c0de):

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4847 % (at most 2.4), 24.4 mV at u_retire/u_wave_table/u_macro (65.635, 26.88) [open: ...]
         fail drop/VSS: 2.862 % (at most 2.4), 20 mV at u_retire/u_wave_table/u_macro (65.635, 26.496) [open: ...]
   figures: ... cell_area_um2=7048.2 wire_length_um=3.8043e+05 power_mw=72.736 period_ns=1.25
     setup_slack_ns=0.02204 hold_slack_ns=0.008517 timed_endpoints=54105
   SIGNOFF OPEN addax_vwp (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Every other check passed. Only the static drop is open, and its pending row names the
IR ECO as its fix. Figures: 47,585 placed cells, 7,048.2 um² of cells, 58.3%
utilization, 380,426 um of wire, 0 router violations, clock slew 51.4 ps at TT (on
``u_reuse/gen_entry[12]``), sign-off's clock skew 65.1 ps.

The worst three setup paths at SS in ``func`` end at the enable of a reuse-entry clock
gate: ``u_pending/group_indices[118]`` to ``u_reuse/gen_entry[24]`` +22.0 ps,
``group_indices[118]`` to ``gen_entry[28]`` +23.5 ps and ``group_indices[89]`` to
``gen_entry[5]`` +24.7 ps. The worst hold path of each mode at FF runs from
``scan_in[15]`` to ``u_wave_out/wave_data[503]``: ``func`` and ``bist`` +11.6 ps,
``shift`` +8.5 ps.

Own checks on the base database (``scripts/own_checks.sh base``):

.. code-block:: text

   PASS floorplan       no chain ends on the synchronizer's first stage u_reset_sync/capture$_DFF_P_
   PASS vt-share        SLVT is 20.4% of 47585 cells
   PASS skew            65.1 ps at slow, 42.5 ps at fast (extracted)
   PASS scan-sim        16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   PASS reset-sim       no control output unknown from reset cycle 3 on
   PASS workload-power  virus 19.656 mW > sustained 8.521 mW (standard cells)
   PASS ir-maps         VDD 3.48%, VSS 2.86%, both at the wave table macro

The skew script's earliest pins at SS are registers of ``u_retire/skid_records``
(309.9 ps) and its latest 375.0 ps; the registers' mean insertion is 337.8 ps at SS
and 193.9 ps at FF, the macros' 326.8 ps and 190.8 ps.

The IR ECO
----------

``make eco`` on the base database (4 threads), from its log:

.. code-block:: text

   IR ECO: 27 straps and 177 vias added
   IR ECO: 0 signal nets displaced:
   Scan ECO: u_retire/deferred_entry\[5\]$_DFF_P_ ran before u_triangles/close1_entry\[5\]$_DFF_P_ in its chain, swapping them
   Scan ECO: u_retire/deferred_entry\[9\]$_DFF_P_ ran before u_triangles/close1_entry\[9\]$_DFF_P_ in its chain, swapping them
   IR ECO: 6 scan nets changed
   IR ECO: 6 signal nets routed again        (1 violation after the first pass, 0 after the second)

The straps are those of run R8 (the ECO reads the same floorplan). The reset
synchronizer needed no repair: its stages are in order in the base database.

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
     - 12.60 mV, ``clkload54`` (66.26, 21.87), a clock load cell at the wave table
     - 9.02 mV, ``u_reuse/place6987`` (80.41, 146.07)
   * - Worst standard cell, VSS
     - 14.71 mV, ``FILLER_512_1529`` (83.89, 140.40)
     - 11.28 mV, the same cell
   * - Straps and vias added
     -
     - 27 straps, 177 vias
   * - Clock buffers moved
     -
     - none
   * - Nets rerouted
     -
     - 6 by the ECO; sign-off's frozen check counts 354 nets whose wires differ
       from the base database (see below)
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (sign-off's frozen figures)
   * - Setup at SS, hold at FF (sign-off, worst mode)
     - +22.0 ps, +8.5 ps (``shift``)
     - +22.0 ps, +8.1 ps (``shift``); ``func`` and ``bist`` +11.2 ps
   * - Clock skew, SS / FF (own script, extracted)
     - 65.1 ps / 42.5 ps
     - 64.9 ps / 42.5 ps

At the other macros the drop after the ECO is 0.95 to 1.50% on either rail.

.. list-table:: Worst setup and hold slack in each mode and corner, in ps (sign-off's figures), before and after the ECO
   :header-rows: 1

   * - Mode, corner
     - Setup, base
     - Hold, base
     - Setup, ECO
     - Hold, ECO
   * - ``func`` and ``bist``, SS
     - +22.0
     - +21.1
     - +22.0
     - +21.0
   * - ``func`` and ``bist``, TT
     - +232.8
     - +14.8
     - +232.6
     - +14.7
   * - ``func`` and ``bist``, FF
     - +323.2
     - +11.6
     - +322.7
     - +11.2
   * - ``shift``, SS
     - +1196.9
     - +16.6
     - +1196.9
     - +16.5
   * - ``shift``, TT
     - +1213.3
     - +11.3
     - +1213.3
     - +11.2
   * - ``shift``, FF
     - +1221.6
     - +8.5
     - +1221.6
     - +8.1

Clock skew in ``func`` (own script, extracted): 65.1 ps at SS and 42.5 ps at FF
before, 64.9 ps and 42.5 ps after.

.. image:: images/r9_ir_before_VDD.png
   :width: 300

.. image:: images/r9_ir_after_VDD.png
   :width: 300

.. image:: images/r9_ir_before_VSS.png
   :width: 300

.. image:: images/r9_ir_after_VSS.png
   :width: 300

The maps are ``scripts/ir_maps.py`` with ``--scale-mv 25`` (one scale, 0 to 25 mV, for
all four) on the two sign-off runs, with the bump feed points as white squares,
scaled with ``magick -resize 400x -colors 64``.

The ECO routed 6 nets, and sign-off's frozen check counts 354 nets whose wires differ
from the base database. The ECO also takes the double-spacing rule off 348 untouched
clock nets while it routes and gives it back afterwards; 6 and 348 make 354 (run R8:
9 and 348, 357), which points at those clock nets, but no net-by-net comparison of
the two databases was made.

Each class, before and after
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Class
     - Run R8, base database
     - Run R9, base database
     - Cause fixed, or open
   * - a. Slew and capacitance
     - 0 pins over; nearest the port net of ``done_wave[5]``, 316.6 ps at SS
     - 0 pins over; nearest the same net, 317.8 ps at SS (2.2 ps under), then
       295.1 ps on a macro data net of ``u_pending_bank2``
     - Open: the port buffer of ``done_wave[5]`` stands at (54.1, 64.8) um, next to
       its loads, 132 um south of its pin on the north edge, and the port net's wire
       sets the slew. Placing port buffers at their pins is a flow change that no
       run has made
   * - b. Hold in ``shift``
     - +7.8 ps at FF
     - +8.5 ps at FF
     - Fixed (run R8)
   * - c. ECO route
     - IR ECO: 9 nets, 5 to 0 violations
     - IR ECO: 6 nets, 1 to 0 violations
     - The timing ECO is no longer needed for skew; it is not part of the release
   * - d. Hold buffers
     - 1,408 cells, 142.7 um²; 1,371 scan steps between leaves (969 behind hold
       cells)
     - 1,441 cells, 146.3 um²; 1,383 steps between leaves (1,021 behind hold cells),
       6,809 within a leaf (6 behind hold cells); 1,002 cells delay only scan
       inputs, 412 only logic
     - Not lowered by the balance: the skew halved and the hold cells rose by 33.
       The cells sit on scan steps between leaves, whose hold depends on the skew
       between neighbouring leaves rather than on the tree's extremes. The rise
       from run R6 (1,111 cells) is not explained
   * - e. Margins for the IR ECO
     - setup +12.2 ps (15 asked), hold +7.8 ps (5 asked), skew 105.9 ps (70 asked)
     - setup +22.0 ps, hold +8.5 ps, skew 65.1 ps at SS and 42.5 ps at FF
     - Met: the tree stage's balance and the setup margin of 30 ps

``make hold-buffers`` and ``make slew-nearest`` (within the own checks) gave the
figures of rows a and d.

Sign-off of the ECO database
----------------------------

``signoff run signoff/addax_vwp_eco.toml --record`` at 961c0de, and the same with
``--release`` (its own out folder):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       6 of 6 items passed
         note: logic: frozen.except allows 6 changes
   PASS  crossings    5 of 5 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed                     (--release)
   SIGNOFF PASS addax_vwp_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS addax_vwp_eco: 31 passed; not applicable: antenna, levels, faults   (--release)

Setup +22.0 ps at SS, hold +8.1 ps at FF in ``shift`` (+11.2 ps in ``func`` and
``bist``), clock slew 51.4 ps at TT, power 72.74 mW on ``test=virus`` at TT; the gate
simulation passed every bench run, ``test=bist`` (March C- on the ten macros) among
them, on the synthesized and the final netlist.

Own checks on the ECO database (``scripts/own_checks.sh eco``, run by hand, see
below):

.. code-block:: text

   PASS floorplan       no chain ends on the synchronizer's first stage u_reset_sync/capture$_DFF_P_
   PASS vt-share        SLVT is 20.4% of 47585 cells
   PASS skew            64.9 ps at slow, 42.5 ps at fast (extracted)
   PASS scan-sim        16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   PASS reset-sim       no control output unknown from reset cycle 3 on
   PASS workload-power  virus 19.657 mW > sustained 8.521 mW (standard cells)
   PASS ir-maps         VDD 1.40% at return bank 0, VSS 1.61% at the wave table
   PASS ir-eco-maps
   PASS views-check
   OWN CHECKS eco: 0 failed

The hand-off views
------------------

``make views`` wrote the LEF abstract, the netlists, SPEF at each corner and a Liberty
model at each corner (167 setup, 166 hold and 598 clock-to-output arcs), each in a
session with one corner loaded. ``make views-commit`` copied them into ``views/``
(commit 07f4b1d): the abstract and the pin order came out the same as run R8's, the
three models differ. ``views-check`` within the own checks:

.. code-block:: text

   VIEWS CHECK PASS: SS, 1864 values within 5 ps of the block (worst -0.38 ps, scan_out[15] clock-to-output rise)
   VIEWS CHECK PASS: TT, 1864 values within 5 ps of the block (worst +0.32 ps, wave_data[102] clock-to-output fall)
   VIEWS CHECK PASS: FF, 1864 values within 5 ps of the block (worst +0.31 ps, wave_data[102] clock-to-output fall)

``make views-fail-on-bad-input`` on the new SS model:

.. code-block:: text

   VIEWS CHECK FAIL: SS, 1 of 1864 values beyond 5 ps or missing: idx_valid setup rise: model 308.09 ps, block 278.09 ps (+30.00 ps)
   views check failed on the shifted setup arc of idx_valid, as it must

The GDS and the constraint views of the ECO database were not written in this run:
the chain needs only the abstract and the models, and ``make views`` was not run in
full.

Verdicts
--------

``scripts/release_verdicts.sh``, through ``make signoff`` at 961c0de with the routed
databases marked old:

.. code-block:: text

   RELEASE: addax_vwp-base: SIGNOFF OPEN (exit status 0)
   RELEASE: addax_vwp_eco: SIGNOFF PASS (exit status 0)
   RELEASE: OWN CHECKS base: 0 failed
   RELEASE: OWN CHECKS eco: 0 failed
   RELEASE DONE: every sign-off run passed or is open only on pending rows, and every own check passed

What went wrong in the run
--------------------------

- The first clone of this run (commit b7b82f9) stopped in the floorplan: with ``make
  -j2`` the flow's own make ran synthesis twice side by side and lost a file. The
  flow's make now runs with ``-j1`` inside the chain (commit b943be4), and the run
  began again from a new clone.
- A pull into a running clone left a stage's content stamp behind its settings (the
  stamps are computed when make first reaches them). When the chain was started again,
  make reran the tree stage and deleted its databases and logs before it was stopped.
- The own checks of the ECO database call ``make views-check``, which then found the
  tree stage's database missing and rebuilt the tree stage, the shift hold step and
  began the global route of the base variant, deleting the base variant's route
  databases (``5_*``), before it was stopped. The finished databases (``6_final``) of
  both variants were not touched: their dates and the sign-off runs on them stand. The
  own checks of the ECO database were then run by hand with the four routed databases
  marked old for make (``MAKEFLAGS=-o ...``), and ``make signoff`` likewise, which
  found every step done and printed the verdicts above. The own checks now call the
  views check with the signed database marked old, so that it cannot rebuild the
  flow.

None of these changes a database that the sign-off runs judged. A single
uninterrupted ``make signoff`` from a clean checkout, at the commit that this record
lands with, has not been run.
