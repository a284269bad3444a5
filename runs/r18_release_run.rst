Run R18: release run with the Vt swap
=====================================

Run R18 is a release run of commit 2a0fd02: ``make -j3 signoff SIGNOFF_ARGS=--record``
from a clean clone with an empty build folder, the lock folder beside it, the flow
pinned at 8 threads (4 for the IR ECO), on a new machine of the same kind. Its flow is
run R16's; the chain adds the Vt swap stage after the flow's layout (run R17). The run
started at 15:04. The flow's layout was written at 16:33, with 0 router violations
after the seventh pass of detailed routing (15,794, 2,559, 1,617, 58, 2, 2, 0). The Vt
swap wrote the base database at 16:39, the IR ECO the ECO database at 16:54, and the
chain ended at 17:30. A CI run of commit 2a0fd02 shared the machine from 15:06 to
15:16 and passed its 12 steps.

The flow's layout repeats run R16's: the tree stage printed the same lines (17 leaf
buffers moved; skew balance 52.2 ps at the slow corner, from 378.3 to 430.5 ps), and
the base database has the same 47,782 cells, 7,067.5 um2 of cells and 376,188 um of
wire. The hand-off views that the chain built from the ECO database equal the committed
views: the clone's ``git status`` after the run showed only ``runs/signoff.csv``
changed, and every ``rebuilt`` check passed.

The Vt swap
-----------

The stage printed the lines of run R17, as its input was the same layout:

.. code-block:: text

   Vt swap select: worst setup 5.6 ps before, target 22 ps, 0 cells excluded, SLVT 20.9%
   Vt swap select: round 1, 179 endpoints below the target, worst 5.6 ps; 20 cells swapped, worst now 24.8 ps
   Vt swap hold: worst hold 2.6 ps in func at FF; 7 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap hold: worst hold 14.4 ps in shift at FF; 0 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap hold: worst hold 2.6 ps in bist at FF; 7 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap: 20 cells swapped to SLVT, SLVT 20.9% of the cells

``make vt-swap-fails-on-bad-input``, run by hand on this run's build after the chain,
stopped as it must:

.. code-block:: text

   VT SWAP FAIL: u_pending/_09858_ is a INVx2_ASAP7_75t_L, not the INVx2_ASAP7_75t_SL that build/vt_swap_spoiled/swaps.txt swaps
   vt swap stopped on the spoiled swap of u_pending/_09858_, as it must

The base database at 800 MHz
----------------------------

``signoff run signoff/addax_vwp.toml -D variant=vt --record``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           ir/drop/VDD: 3.4777 % (at most 2.4), 24.3 mV at u_retire/u_wave_table/u_macro
           ir/drop/VSS: 2.859 % (at most 2.4), 20 mV at u_retire/u_wave_table/u_macro
   SIGNOFF OPEN addax_vwp (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Only the static drop stays open, on its pending row, as the release asks of the base
database. Setup +98.8 ps at SS (run R16: +79.6 ps), hold +9.2 ps at FF in ``shift`` and
+12.3 ps in ``func`` and ``bist``, clock skew 56.7 ps, clock slew 39.5 ps at TT,
72.68 mW. The own checks on it: ``OWN CHECKS vt: 0 failed`` (floorplan, vt-share, skew,
scan-sim, reset-sim, workload-power, ir-maps).

The IR ECO
----------

.. code-block:: text

   IR ECO: 6 M8 straps over the wave table
   IR ECO: 4 M9 straps across the gap
   IR ECO: 7 M5 straps of the macro grid extended
   IR ECO: M7 straps at x 64.960 um, displacing 0 signal nets
   IR ECO: 27 straps and 177 vias added
   IR ECO: 0 drivers to resize

The net comparison of the base and ECO databases (an own check) found no net whose
shapes or rule marks differ: ``ECO NET COMPARE PASS: 0 nets with other shapes ...; 1350
clock nets keep their shapes, and 5224 rule marks stand``.
``make eco-net-compare-fails-on-bad-input``, run by hand after the chain, failed on each
spoiled copy: ``nets not routed again that lost or changed rule marks (1):
clknet_0_core_clk`` and ``nets not routed again whose shapes changed away from every
routed net (1): bank_lane\[0\]``.

The ECO database's sign-offs
----------------------------

.. code-block:: text

   signoff/addax_vwp_eco.toml --record   SIGNOFF PASS addax_vwp_eco: 30 passed; not applicable: antenna, levels,
                                         faults, record
   signoff/addax_vwp_eco.toml --release  SIGNOFF PASS addax_vwp_eco: 31 passed; not applicable: antenna, levels,
                                         faults
   signoff/addax_vwp_850.toml --record   SIGNOFF OPEN addax_vwp_850: 28 passed; open: power, ir
   signoff/addax_vwp_850.toml --release  SIGNOFF FAIL addax_vwp_850: 29 passed; failed: power; error: ir

At 850 MHz power and ir stay open on the pending rows of the locked 850 MHz limits:

.. code-block:: text

   power/period/clk: fail: the workload test=virus runs clk at 1.25 ns, and the mode func signs it off at
     1.176 ns; pass the bench that period in power.workload
   ir/run: error: the workload's power is not known (period/clk: ...)

A ``--release`` run allows nothing open, so the 850 MHz configuration cannot pass with
``--release`` while the locked limits name the workload without the bench's period.
Every other check of the 850 MHz configuration passed, slack among them (54 of 54
items).

Figures of the ECO database (sign-off's ``report.json`` of each run):

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 850 MHz
     - Margin of the specification's Closure section
   * - Setup slack at SS
     - +98.6 ps
     - +24.6 ps
     - 15 ps: met at both clocks
   * - Hold slack at FF
     - +8.5 ps (``shift``), +12.1 ps (``func``, ``bist``)
     - the same
     - 5 ps: met
   * - Clock skew (sign-off)
     - 56.6 ps
     - 56.6 ps
     - 70 ps (limit 80 ps): met
   * - Clock skew (own script, extracted wires)
     - 56.6 ps at SS, 36.3 ps at FF
     - the same wires
     - 70 ps: met
   * - Clock slew at TT
     - 39.5 ps
     - 39.5 ps
     - 60 ps limit
   * - Static drop, virus workload
     - 1.61% (VSS), 1.43% (VDD)
     - 1.71% (VSS), 1.52% (VDD), stand-in run with the workload at 1.176 ns
     - 2.4% limit
   * - Power
     - 72.68 mW
     - 77.15 mW, stand-in run
     -

The stand-in run is ``signoff run`` of the build copy of the 850 MHz configuration with
the workload given as ``test=virus +period_ns=1.176``, ``--only power,ir``: PARTIAL,
2 passed, on the ECO database (77.15 mW, 1.71% of drop); 3.69% of drop on the base
database, where the IR ECO has not yet added its straps.

The worst three setup paths at SS at 850 MHz on the ECO database
(``make setup-classes CORE_PERIOD_PS=1176`` on the 850 MHz sign-off's SS parasitics, by
hand after the chain):

.. code-block:: text

   +24.6 ps  u_pending/group_indices[62] -> u_reuse/gen_entry[17].u_gate (clock gate enable)
   +27.3 ps  u_pending/group_indices[82] -> u_reuse/gen_entry[21].u_gate (clock gate enable)
   +27.7 ps  u_pending/group_indices[62] -> u_reuse/gen_entry[1].stored_index[5] (D)

The worst path crosses 25 cells after its register: the index compare tree of the reuse
unit (XNOR2, three OR4, AND4, two AND5, OA211), the allocator's grant logic and the
entry's gate enable. The gate's clock pin sees the edge at 266.4 ps at SS, 130.4 ps
before the register that launches into it (396.8 ps), less 24.2 ps of reconvergence
pessimism. The highest
clock with no negative setup slack at SS is 868.5 MHz (``func`` and ``bist`` give the
same worst slack).

The worst hold path of each mode at FF (the 850 MHz sign-off's reports; the 800 MHz
run's are the same):

.. code-block:: text

   func   +12.1 ps  done_wave[2] (input port) -> u_retire/report_wave[2]
   bist   +12.1 ps  done_wave[2] (input port) -> u_retire/report_wave[2]
   shift   +8.5 ps  done_wave[2] (input port) -> u_retire/report_wave[2]

Setup classes at 850 MHz, before and after
------------------------------------------

Worst slack of each class at SS at 1.176 ns in ``func``, in ps, from
``make setup-classes``: release 1.0's database (run R10), the flow's layout before the
Vt swap (run R16's base database, which this run repeats), and this run's ECO database.

.. list-table::
   :header-rows: 1

   * - Class
     - R10
     - R16 base
     - R18 ECO database
   * - ``u_reuse/gen_entry[*]`` clock gate enables
     - -52.0
     - +13.7
     - +24.6 (32 endpoints within 60 ps)
   * - ``u_reuse/gen_entry[*].stored_index[*]`` D
     - -25.1
     - +5.6 (918)
     - +27.7 (687)
   * - ``u_descriptors/loaded[*]`` D
     - -31.7
     - +27.7
     - +27.7 (64)
   * - ``u_wave_out/wave_data[*]`` D
     - -14.5
     - +29.3
     - +29.0 (194)
   * - ``u_pending/gen_record[*]`` slots and record gate enables
     - -9.3
     - +32.5 (slots), +48.4 (enables)
     - +32.4 (slots), +48.3 (enables)
   * - ``u_pending/u_pending_bank*`` addr_in
     - -4.1
     - +38.8
     - +38.8

The classes from ``u_descriptors`` down are untouched by the swap and within 0.3 ps of
run R16; the swap raised the two reuse classes that its 20 cells lie on.

Port nets
---------

The ten nets nearest the slew limit at SS (own check listing ``slew_nearest.txt``) are
the same in the base and ECO databases, within 0.1 ps; none is a port net. The nearest
is the write data of ``u_pending_bank0`` (183.7 ps against the macro pin's 227 ps), then
``u_reuse/net7607`` (275.9 ps of 320 ps, 22 loads). The only port net in the three
corners' lists of ten is ``scan_out[14]`` at TT (179.0 ps). Release 1.0's ``done_wave[5]`` read 317.8 ps
at SS (run R10).

The ECO database's list at SS (``build/checks/eco/slew_nearest.txt``); the base
database's differs only in ``macro_wd[27]`` (159.4 ps) and ``net10315`` (230.0 ps):

.. code-block:: text

   net                                          worst load pin                  loads   slew ps margin ps
   u_pending/u_pending_bank0/macro_wd[24]       u_pending/u_pending_bank0/u_macro/wd_in[24]      1     183.7      43.3
   u_reuse/net7607                              u_reuse/_10717_/B                  22     275.9      44.1
   u_pending/u_pending_bank2/net6925            u_pending/u_pending_bank2/u_macro/wd_in[39]      1     177.3      49.7
   u_pending/u_pending_bank0/macro_wd[28]       u_pending/u_pending_bank0/u_macro/wd_in[28]      1     172.9      54.1
   u_pending/u_pending_bank0/macro_wd[0]        u_pending/u_pending_bank0/u_macro/wd_in[0]      1     171.4      55.6
   u_pending/u_pending_bank0/net7249            u_pending/u_pending_bank0/_123_/A1     22     257.1      62.9
   u_pending/u_pending_bank0/macro_wd[27]       u_pending/u_pending_bank0/u_macro/wd_in[27]      1     159.5      67.5
   u_pending/u_pending_bank2/net7240            u_pending/u_pending_bank2/_164_/A1     20     232.9      87.1
   net10315                                     scan_in_buffer_11/A                 1     230.1      89.9
   net8670                                      u_reuse/gen_entry[24].u_gate/u_cell/SE     21     227.0      93.0

The own checks
--------------

.. code-block:: text

   OWN CHECKS vt: 0 failed
   OWN CHECKS eco: 0 failed
   OWN CHECKS eco with addax_vwp_850_power: 0 failed

On the ECO database: skew 56.6 ps at SS and 36.3 ps at FF; 16 scan chains of 513 flops
shifted from scan_in to scan_out; the four-state reset run of the elaborated RTL and of
the netlist with no control output unknown from reset cycle 3 on; SLVT 20.9% of 47,782
cells; virus 19.60 mW against 8.43 mW sustained (standard cells) at 800 MHz and
20.82 mW against 8.95 mW at 850 MHz; drop maps before and after the ECO; the FF view
within 5 ps of the block at 1,864 values (worst +0.31 ps); the net comparison above.
At 850 MHz only the checks that depend on the core clock run again (workload-power,
ir-maps, ir-eco-maps); the others are not run again, as their result does not depend on
the period, and the summary says so. The ECO database holds 1,474 hold buffers
(149.4 um2).

The chain's verdicts
--------------------

.. code-block:: text

   RELEASE: addax_vwp-vt: SIGNOFF OPEN (exit status 0)
   RELEASE: OWN CHECKS vt: 0 failed
   RELEASE: addax_vwp_eco: SIGNOFF PASS (exit status 0)
   RELEASE: addax_vwp_eco-release: SIGNOFF PASS with --release (exit status 0)
   RELEASE: OWN CHECKS eco: 0 failed
   RELEASE: addax_vwp_850: SIGNOFF OPEN (exit status 0)
   RELEASE: addax_vwp_850-release: SIGNOFF FAIL with --release (exit status 1)
   RELEASE: OWN CHECKS eco with addax_vwp_850_power: 0 failed
   RELEASE FAIL

The one failed verdict is the 850 MHz ``--release`` run, on the pending power and ir
rows. ``runs/signoff.csv`` holds this run's figures of the base database, of the ECO
database and of the ECO database at 850 MHz.

Pictures
--------

The ECO database, routed, and its clock tree (the flow's own pictures of the eco
variant, scaled to half size).

.. image:: images/r18_eco_routed.png

.. image:: images/r18_eco_clock_tree.png

The chain again after the Liberty list change
--------------------------------------------

Commit bd7ca91 puts the list of the kit's Liberty files of a corner, which five of the
project's OpenROAD scripts built each for itself (the Vt swap, skew, slew, setup-class
and view scripts), in one file, ``scripts/kit_liberty.tcl``. It was pulled into the same
clone after the run and ``make -j3 signoff`` (no ``--record``) run again from 18:02 to
18:58. Its content stamp made the Vt swap and every step after it run again; the flow's
stages did not. The swap list, every figure of the four sign-off runs' ``report.json``
(base, ECO at 800 and 850 MHz, 850 MHz stand-in), the three Liberty views and the own
checks' slew and skew listings came out identical to run R18's, and the ``record``
check of each sign-off run, which compares with ``runs/signoff.csv``, passed (base
28 passed, ECO 31 passed at 800 MHz). The verdicts were those above, ending in
RELEASE FAIL on the 850 MHz ``--release`` run alone. A CI run of commit 1a1ddb7 passed
its 12 steps at the same time.

What stays open
---------------

- 850 MHz: power and ir open on the pending rows of the locked limits, which name the
  virus workload without the bench's 1.176 ns period, so no SIGNOFF PASS at 850 MHz,
  with or without ``--release``. The stand-in run gives 77.15 mW and 1.71% of drop.
- The chain commits no views; in this run they did not change.
- The base database's static drop (3.48%) stays open; the IR ECO is its fix.
