Run C1: CI with the scan and reset simulations
==============================================

Run C1 is ``bash .ci/run`` from a clean clone of commit c396e9f, with an empty home
folder and ``CI=true``, as CI runs it. It passed all nine steps in 21 minutes:

.. code-block:: text

   ci step: function passed
   ci step: place passed
   ci step: early passed
   FLOORPLAN CHECK PASS
   ci step: floorplan passed
   ci step: checks-fail-on-bad-input passed
   VT SHARE PASS: SLVT is 20.7% of 43449 cells
   SCAN SHIFT PASS: 16 chains of 513 to 513 flops shifted from scan_in to scan_out, 8208 flops in all
   RESET X PASS: elaborated RTL (Icarus cannot read the RTL) and netlist runs, no control output unknown from reset cycle 3 on
   ci step: sims-fail-on-bad-input passed
   ci: 9 passed, 0 failed

The function step repeated F1's results (coverage 99.8% and 99.7%, mutants 96.7% and
95.0%, the same two survivors, 4,000 indices per 1,000 cycles). The early sign-off
timed 54,105 endpoints with 13 exceptions. Placement gave a setup WNS of -20.5 ps and
a TNS of -485 ps at the slow corner, 47,168 instances and 56.1% utilization, in a die
of 131.22 um by 196.56 um (aspect 1.498).

Two RTL changes separate C1 from P1. The first run of the four-state reset
simulation failed on the RTL of commit 115bdf5:

.. code-block:: text

   reset x bench: reset cycle 3          idx_ready 0 wave_valid x tri_valid 0 bist_done 0 bist_fail 0 irq_error x scan_out 0000, checked
   RESET X FAIL: elaborated RTL run, wave_valid unknown in 1 of 22 checked cycles, reset cycle 3

In the first cycle of the internal reset, ``wave_valid`` and ``irq_error`` still
showed their registers' power-up value, and after traffic ``wave_valid`` could show a
beat that the dispatcher, already in reset, would drop. Both are now gated with the
internal reset, as ``idx_ready`` and ``tri_valid`` were. The second change pointed the
reset check's spoiled case at the renamed error flag.

The setup WNS moved from -7.6 ps in P1 to -20.5 ps. The worst path is still the head
of the pending-batch buffer: from the run-record read pointer through the 64-way
selection of the head slot to the loaded flags that the release clears. Registering
the head slot a cycle ahead removes that selection from the path, and it is the next
change for timing. The path is within the trial-netlist bar of -62 ps.

Icarus 13 cannot read the RTL (variable indices into multi-dimensional packed arrays
in the reuse unit, the allocator and the wave output), so the reset check runs the
RTL as Yosys elaborates it and the synthesized netlist, and says so. The scan check
ran on the placed netlist, not on a routed one.
