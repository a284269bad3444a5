Run R19: release run of release 1.1.1
======================================

Run R19 is the release run of commit 8ee2ae2 (release 1.1.1): ``make -j3 signoff
SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder, the lock folder
beside it, the flow pinned at 8 threads (4 for the IR ECO). The commit takes the
specification's 850 MHz limits as corrected, which name the power workload as
``test=virus +period_ns=1.176``, drops the two 850 MHz pending rows and the stand-in
runs that measured power and drop at 850 MHz on a copy of the configuration, and takes
the timing ECO stage out of the flow. The run started at 19:59 and ended at 22:58
(2 h 58 min). A CI run of the same commit shared the machine from 20:00 to 20:12 and
passed its 12 steps. The flow's layout was written at 21:39, the base database at
21:48, the ECO database at 22:08.

The layout against run R18
--------------------------

The layout is release 1.1's. Each line that this run printed and that run R18's record
gives came out the same:

- tree stage: skew balance 67.0 ps before, 52.2 ps after at the slow corner (378.3 to
  430.5 ps of late arrival);
- detailed route: 15,794, 2,559, 1,617, 58, 2, 2 and 0 violations in its seven passes,
  376,188 um of wire;
- Vt swap: worst setup 5.6 ps before, 20 cells swapped, 24.8 ps after, worst hold
  2.6 ps in ``func`` and ``bist`` and 14.4 ps in ``shift`` at FF, SLVT 20.9%;
- IR ECO: 27 straps and 177 vias added, 0 signal nets displaced, 0 drivers resized.

The three ``--record`` runs wrote ``runs/signoff.csv`` with every one of run R18's
figures unchanged (47,782 cells are not a recorded figure; the own Vt check counted
them); the one new line is the power of the ECO database at 850 MHz, which run R18
could not measure under its limits. The hand-off views that the chain built equal the
committed views: ``git status`` of the clone after the run showed only
``runs/signoff.csv`` changed, and each ``rebuilt`` check passed. The routed and
clock-tree pictures below are pixel for pixel those of run R18.

The chain's sign-off runs
-------------------------

.. code-block:: text

   signoff/addax_vwp.toml -D variant=vt --record   SIGNOFF OPEN   27 passed; open: ir; not applicable: frozen,
                                                  antenna, rebuilt, levels, faults, record
   signoff/addax_vwp_eco.toml --record             SIGNOFF PASS   30 passed; not applicable: antenna, levels,
                                                  faults, record
   signoff/addax_vwp_eco.toml --release            SIGNOFF PASS   31 passed; not applicable: antenna, levels,
                                                  faults
   signoff/addax_vwp_850.toml --record             SIGNOFF PASS   30 passed; not applicable: antenna, levels,
                                                  faults, record
   signoff/addax_vwp_850.toml --release            SIGNOFF PASS   31 passed; not applicable: antenna, levels,
                                                  faults
   signoff/addax_vwp_850.toml -D variant=vt        SIGNOFF FAIL   power passed, ir failed (base database, maps
     --only power,ir                                              before the IR ECO; verdict not judged)

The base database is open on its two static drop rows alone (3.4777% on VDD and
2.859% on VSS at the wave table macro, against 2.4%), the pending row
``addax_vwp:ir:drop/*``. At 850 MHz the power check now reads:

.. code-block:: text

   power/total: pass: 77.15 mW on the run test=virus +period_ns=1.176, mode func, corner TT
   power/period/clk: pass: the workload test=virus +period_ns=1.176 runs clk at 1.176 ns, and the mode func
     signs it off at 1.176 ns

Power and drop at both clocks
-----------------------------

From each run's ``report.json``; the base database's figures at 850 MHz come from the
power and IR run of the 850 MHz configuration alone on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz, base
     - 800 MHz, ECO
     - 850 MHz, base
     - 850 MHz, ECO
   * - Power (virus, TT)
     - 72.68 mW
     - 72.68 mW
     - 77.15 mW
     - 77.15 mW
   * - Static drop, VDD
     - 3.48% (24.3 mV, wave table)
     - 1.43% (10.0 mV, ``u_pending/_09332_``)
     - 3.69% (25.8 mV, wave table)
     - 1.52% (10.7 mV, ``u_pending/_09332_``)
   * - Static drop, VSS
     - 2.86% (20.0 mV, wave table)
     - 1.61% (11.3 mV, wave table)
     - 3.03% (21.2 mV, wave table)
     - 1.71% (12.0 mV, wave table)

The 850 MHz figures equal run R18's stand-in run (77.15 mW, 1.71% on the ECO
database, 3.69% on the base database). The limit is 2.4% at virus power; the ECO
database meets it at both clocks.

The VDD maps at 850 MHz before and after the IR ECO, on one scale (own check
``ir-eco-maps`` of the 850 MHz configuration):

.. image:: images/r19_850_drop_vdd_before_after.png

Timing and the rest of the ECO database's figures
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 850 MHz
   * - Setup slack at SS (margin 15 ps)
     - +98.6 ps
     - +24.6 ps; highest clock without negative slack 868.5 MHz
   * - Hold slack at FF (margin 5 ps)
     - +8.5 ps (``shift``), +12.1 ps (``func``, ``bist``)
     - the same
   * - Clock skew
     - 56.6 ps at SS (sign-off and own script), 36.3 ps at FF (own script)
     - the same
   * - Clock slew at TT
     - 39.49 ps
     - the same
   * - Standard-cell power, virus against sustained (own check)
     - 19.60 mW against 8.43 mW
     - 20.82 mW against 8.95 mW

The worst three setup paths at SS at 850 MHz (``setup_classes_850.txt`` of the ECO
database's own checks):

.. code-block:: text

   +24.6 ps  u_pending/group_indices[62] -> u_reuse/gen_entry[17].u_gate (clock gate enable)
   +27.3 ps  u_pending/group_indices[82] -> u_reuse/gen_entry[21].u_gate (clock gate enable)
   +27.7 ps  u_pending/group_indices[62] -> u_reuse/gen_entry[1].stored_index[5] (D)

The worst hold path of each mode at FF (the 850 MHz sign-off's ``hold.rpt``):

.. code-block:: text

   func   +12.1 ps  done_wave[2] (input port) -> u_retire/report_wave[2]
   bist   +12.1 ps  done_wave[2] (input port) -> u_retire/report_wave[2]
   shift   +8.5 ps  done_wave[2] (input port) -> u_retire/report_wave[2]

The own checks
--------------

.. code-block:: text

   OWN CHECKS vt: 0 failed                      floorplan, vt-share, skew, scan-sim, reset-sim,
                                                workload-power, ir-maps
   OWN CHECKS eco: 0 failed                     the same, and ir-eco-maps, views-check, eco-net-compare
   OWN CHECKS eco with addax_vwp_850: 0 failed  workload-power, ir-maps, ir-eco-maps at 1176 ps

At 850 MHz the drop maps before and after the IR ECO come from the 850 MHz
configuration's own power and IR runs on the base and ECO databases; the other own
checks do not depend on the period and are not run again, as the summary says. Lines of
the ECO database's checks:

.. code-block:: text

   CLOCK SKEW PASS: 56.6 ps at slow, 36.3 ps at fast, within the limit of 80 ps (6_final.odb, extracted)
   VT SHARE PASS: SLVT is 20.9% of 47782 cells
   SCAN SHIFT PASS: 16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   RESET X PASS: elaborated RTL (Icarus cannot read the RTL) and netlist runs, no control output unknown from
     reset cycle 3 on
   VIEWS CHECK PASS: FF, 1864 values within 5 ps of the block (worst +0.31 ps, wave_data[26] clock-to-output fall)
   ECO NET COMPARE PASS: 0 nets with other shapes, ...; 1350 clock nets keep their shapes, and 5224 rule marks
     stand

The ECO database holds 1,474 hold buffers (149.4 um2). The ten nets nearest the slew
limit at SS are run R18's, the nearest the write data of ``u_pending_bank0``
(183.7 ps against the macro pin's 227 ps) and ``u_reuse/net7607`` (275.9 ps of
320 ps); none is a port net.

The chain's verdicts
--------------------

.. code-block:: text

   RELEASE: addax_vwp-vt: SIGNOFF OPEN (exit status 0)
   RELEASE: OWN CHECKS vt: 0 failed
   RELEASE: addax_vwp_eco: SIGNOFF PASS (exit status 0)
   RELEASE: addax_vwp_eco-release: SIGNOFF PASS with --release (exit status 0)
   RELEASE: OWN CHECKS eco: 0 failed
   RELEASE: addax_vwp_850: SIGNOFF PASS (exit status 0)
   RELEASE: addax_vwp_850-release: SIGNOFF PASS with --release (exit status 0)
   RELEASE: OWN CHECKS eco with addax_vwp_850: 0 failed
   RELEASE DONE: every sign-off run passed or is open only on pending rows, every --release run passed, and
     every own check passed

``RELEASE DONE`` is the pass line of ``scripts/release_verdicts.sh``; ``make signoff``
exited 0.

Pictures
--------

The ECO database, routed, and its clock tree (the flow's own pictures of the eco
variant, scaled to half size).

.. image:: images/r19_eco_routed.png

.. image:: images/r19_eco_clock_tree.png

What was not run
----------------

- ``make vt-swap-fails-on-bad-input``, ``make eco-net-compare-fails-on-bad-input`` and
  ``make views-fail-on-bad-input`` were not run on this build; run R18 ran them on the
  same layout.
- The flow's ``make lvs`` was not run; sign-off's lvs check passed in every full run.

What stays open
---------------

- The base database's static drop (3.48% at 800 MHz, 3.69% at 850 MHz) stays open;
  the IR ECO is its fix.
- The chain commits no views; in this run they did not change.
