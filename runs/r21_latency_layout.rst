Run R21: layout of the latency change
=====================================

Run R21 lays out the RTL frozen at commit 19100c3, in which a draw start can follow
another every cycle and ``idx_ready`` holds index groups at the link while the wave
link falls behind (run F3). ``make -j3 signoff`` ran from synthesis in a clean clone
of commit 19100c3 with an empty build folder, the lock folder beside it and the flow
pinned at 8 threads, on run P2's outline of 133.056 x 198.720 um. The flow ran from
17:06 to 19:05 (0 router violations after the seventh pass: 15,951, 2,213, 1,523,
..., 22, 7, 7, 0), the Vt swap and the IR ECO followed, and the hand-off views were
written at 19:50. The chain was then stopped, since its sign-off runs would have
compared with the views and figures of release 1.1.1. The views were committed
(e814de8), and the three ``--record`` runs and the two ``--release`` runs were made on
that commit over the same build folder. The 800 MHz ECO run had to be made twice: the
first, run at the same time as the other two record runs, lost one routing tile's
openroad to the kernel's out-of-memory killer (``openroad exited with -9``, 9.4 GB).

.. image:: images/r21_eco_routed.png
   :width: 200

.. image:: images/r21_eco_clock_tree.png
   :width: 200

The verdicts
------------

.. code-block:: text

   signoff/addax_vwp.toml -D variant=vt --record    SIGNOFF OPEN   27 passed; open: ir
   signoff/addax_vwp_eco.toml --record              SIGNOFF PASS   30 passed
   signoff/addax_vwp_eco.toml --release             SIGNOFF PASS   31 passed
   signoff/addax_vwp_850.toml --record              SIGNOFF PASS   30 passed
   signoff/addax_vwp_850.toml --release             SIGNOFF PASS   31 passed
   OWN CHECKS vt: 0 failed
   OWN CHECKS eco: 0 failed
   OWN CHECKS eco with addax_vwp_850: 0 failed

The base database is open on its static drop alone, which the IR ECO mends, as in
every release. Its own checks passed: floorplan, SLVT share, skew, scan shift, reset,
planted BIST faults on the final netlist, workload power and drop maps.

The planted faults ran on the base database's final netlist:

.. code-block:: text

   bist faults: netlist, no fault: bist_done at cycle 2820, bist_fail 0, pass
   bist faults: netlist, u_pending.u_pending_bank0.u_macro bit 32 of word 0 stuck at 1: bist_done at cycle 2820, bist_fail 1, pass
   ...
   bist faults: netlist, u_retire.u_wave_table.u_macro bit 14 of word 0 stuck at 0: bist_done at cycle 2820, bist_fail 1, pass
   BIST FAULTS PASS: netlist run, 10 of 10 planted faults raise bist_fail, fault-free run keeps it at 0, bist_done at cycle 2820 after reset

Clock skew
----------

The tree stage's slew step split window entry 23's leaf onto a copy of its driver
(``3 pins of its net moved to a copy of clkbuf_2_2__f_u_reuse/gen_entry[23].entry_clock``)
instead of buffering one pin alone, the fault of run R20. Routed, the skew is 52.2 ps
at SS and 34.8 ps at FF in the own script and 52.2 ps in sign-off, within the 70 ps
margin (run R20: 75.0 ps).

Figures against run R20
-----------------------

From each run's ``report.json`` and the own checks; ECO database unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - Synthesized cells with scan twins (``make outline``)
     - 6,938.5 um² (P2)
     - 7,050.0 um², 9,069 flops
   * - Placed cells (sign-off)
     - 50,230
     - 51,076
   * - Utilization (sign-off)
     - 58.5%
     - 59.0%
   * - SLVT share
     - 20.7% (16 cells swapped)
     - 18.6% (12 cells swapped)
   * - Hold cells
     - 1,665 (168.2 um²)
     - 1,976 (200.1 um²)
   * - Setup at SS, 800 MHz
     - +101.4 ps
     - +99.3 ps
   * - Setup at SS, 850 MHz
     - +27.4 ps
     - +25.3 ps
   * - Hold at FF
     - +12.0 ps in every mode
     - +3.7 ps ``shift``, +6.2 ps ``func`` and ``bist`` (margin 5 ps: missed in ``shift``)
   * - Clock skew at SS (sign-off; own script)
     - 75.0 ps; 78.0 ps
     - 52.2 ps; 52.2 ps
   * - Clock slew at TT
     - 52.4 ps
     - 44.9 ps
   * - Router violations, wire
     - 0, 395,350 um
     - 0, 395,695 um
   * - Power (virus, TT), 800 / 850 MHz
     - 73.25 / 77.76 mW
     - 73.07 / 77.56 mW
   * - Drop before the IR ECO, VDD / VSS, 800 MHz
     - 3.50% / 2.78%
     - 3.50% / 2.78%
   * - Drop before the IR ECO, VDD / VSS, 850 MHz
     - 3.71% / 2.95%
     - 3.71% / 2.95%
   * - Drop after the IR ECO, VDD / VSS, 800 MHz
     - 1.50% / 1.84%
     - 1.50% / 1.84%
   * - Drop after the IR ECO, VDD / VSS, 850 MHz
     - 1.59% / 1.95%
     - 1.59% / 1.95%
   * - Short-draw latency (``test=short_draws``)
     - 124 cycles
     - 4 cycles

The IR ECO added 27 straps and 178 vias and displaced no signal net. The Vt swap read
the worst setup at SS at 1.176 ns as 21.0 ps before and 25.4 ps after its 12 swaps.

Not met or not run
------------------

* Hold at FF in ``shift`` is +3.7 ps, under the 5 ps margin (sign-off's bar is met).
  The Vt swap's own hold listing read 10.1 ps there, on the same extraction: its
  session held ``scan_en`` and so clocked few registers in ``shift`` (run R22).
* The sign-off runs were not made by the chain itself but by hand over its build
  folder, on commit e814de8, whose flow inputs equal those of commit 19100c3. The
  first 800 MHz ECO run, lost to the memory limit, is not counted.
* No second build was made to show that the views repeat.
