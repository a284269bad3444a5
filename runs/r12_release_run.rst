Run R12: release run of the 850 MHz flow, stopped at the IR ECO
================================================================

Run R12 is the release run of the 850 MHz flow: ``make -j3 signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 75eccea with an empty build
folder, the lock folder beside it and the flow pinned at 8 threads (4 for the IR ECO),
on a newly laid machine. It started at 11:24. The flow's base database was written at
13:33; the base sign-off and its own checks ran to their end; the IR ECO stopped, so
that neither ECO sign-off nor the views ran. It does not meet the release's bar: no
configuration ends in SIGNOFF PASS in this run.

Runs R11 (a release run of commit a102796, stopped by hand) and the trials T1 to T3
before it were made on a machine that has since been replaced; their build folders are
gone, and their figures below are those that were written down while they ran.

The base database at 800 MHz
----------------------------

``signoff run signoff/addax_vwp.toml -D variant=base --record`` (its report, read in
full for the failing items):

.. code-block:: text

   FAIL  clocks       12 of 15 items passed
       slew/func/TT | 60.193 ps (at most 60), u_reuse/gen_entry[20].stored_index[6]$_DFF_P_/CLK; 5 of 8208 pins over
       (the same in shift and bist)
   FAIL  electrical   16 of 19 items passed
       slew/func/SS | 2 pins over; worst u_clock_mux/_4_/A2 0.3337 ns (at most 0.32), u_clock_mux/_2_/Y 0.3259 ns
       (the same in shift and bist)
   OPEN  ir           drop/VDD 3.4817 %, drop/VSS 2.8649 % (at most 2.4), at u_retire/u_wave_table/u_macro
   SIGNOFF FAIL addax_vwp (not signed off): 25 passed; failed: clocks, electrical; open: ir

Figures of the same report: setup +92.2 ps at SS (``u_pending/group_indices[52]`` to
the clock gate enable of ``u_reuse/gen_entry[7]``), hold +6.6 ps (shift mode at FF,
``idx_data[5]`` to ``wd_in[133]`` of the descriptor store), +8.1 ps in func and bist at
FF; clock skew 77.9 ps; clock slew 60.2 ps at TT; 47,773 placed cells, 7,071.9 um2 of
cells, 379,145 um of wire, 0 router violations, 72.89 mW, DRC and LVS passed.

Own checks of the base database (``build/checks/base/summary.txt``): all seven pass.
SLVT 20.7% of 47,773 cells; skew 77.9 ps at SS and 54.8 ps at FF; 16 chains of 513
flops shifted; four-state reset; virus 19.812 mW against 8.591 mW sustained; the IR
maps drawn. Hold cells: 1,435 (145.5 um2), 981 of them on scan inputs.

Both failures are new in this run. The port buffer step now removes synthesis buffers
before ``buffer_ports`` (commit 53de8a0, after run R11 failed electrical on
``idx_data[137]``). That removed the synthesis buffer on ``test_mode``, which
``buffer_ports`` skips, since the port is under case analysis. The clock mux's select
inverter (``u_clock_mux/_2_``, INVx1) now stands next to the ``test_mode`` pin at the
top edge, 91 um from the mux cell ``u_clock_mux/_4_`` at the clock root, and its output
reads 326 ps at SS (probe on the sign-off run's database and SS parasitics). The
clock slew at TT is a second effect of the changed placement: the leaf buffer of one
gated branch of reuse entry 20 drives six registers, a balance buffer and a load cell,
and five register pins read 60.2 ps against 60 ps. ``idx_data[137]`` is buffered in
this run: the electrical check lists no port.

Setup at 850 MHz on the base database
-------------------------------------

``make setup-classes`` with ``CORE_PERIOD_PS=1176`` on the base sign-off's SS
parasitics (own check listing, ``setup_classes_850.txt``): worst slack +18.2 ps, so the
highest clock with no negative setup slack at SS is 863.7 MHz. The three worst paths:

.. code-block:: text

   +18.2 ps  u_pending/group_indices[52] -> u_reuse/gen_entry[7].u_gate/u_cell (ENA)
   +20.7 ps  u_pending/group_indices[54] -> u_reuse/gen_entry[16].u_gate/u_cell (ENA)
   +21.9 ps  u_pending/group_indices[52] -> u_reuse/gen_entry[7].stored_index[12] (D)

By class, at 1.176 ns at SS. Before: run R10's database, before the retarget. After:
this run's base database.

.. list-table::
   :header-rows: 1

   * - Class
     - R10 at 1.176 ns, ps
     - R12 base at 1.176 ns, ps
   * - ``u_reuse/gen_entry[*]`` clock gate enables
     - -52.0
     - +18.2
   * - ``u_reuse/gen_entry[*].stored_index[*]`` D
     - -25.1
     - +21.9
   * - ``u_descriptors/loaded[*]`` D
     - -31.7
     - +23.7
   * - ``u_wave_out/wave_data[*]`` D
     - -14.5
     - +30.6
   * - ``u_pending`` record writes (gate enables and slots of ``gen_record[*]``)
     - -9.3
     - +28.5 (enables), +43.8 (slots)
   * - ``u_pending/u_pending_bank*`` addr_in
     - -4.1
     - +33.2

Run R10's database missed 1.176 ns at 214 endpoints (-52.0 ps, 814.4 MHz). The hold
figures above are at 800 MHz; hold does not depend on the period, but no sign-off of
the base database at 850 MHz ran in this run.

What moved the classes, from the trials at global route (written down in the trials'
session): T1, the retarget alone (synthesis, placement and repair at 1.176 ns): +26.3 ps
after the tree, +29.6 ps at global route, hold +15.1 ps. T2, port buffers at their pins
with late clock gates (root buffer removed, gates moved to the latest point): +9.3 ps
after the tree, +18.6 ps at global route, with one register of entry 20 63 um from its
leaf; not taken. T3, the flow of commit a102796 (retarget and port buffers): +30.3 ps
after the tree, +20.5 ps at global route. Run R11 repeated T3 exactly and signed the
base database off at 800 MHz with +93.9 ps of setup, hold +2.5 ps (the 5 ps hold margin
missed) and an electrical failure on ``idx_data[137]``.

The IR ECO
----------

The ECO stopped twice in this run:

1. ``IR ECO: eco_port_net_0 has no wires after routing`` after 24 minutes of detailed
   routing. The ECO buffers ``test_mode``, but created the buffer's net before it
   started the incremental global route, so the net got no guides. Fixed in commit
   0f837b9: the incremental global route starts before every edit.
2. ``IR ECO: no cell clkbuf_2_1_0_u_reuse/gen_entry[20].entry_clock`` at once. The ECO
   now also resizes the two drivers above (INVx3 for the select inverter, BUFx16f for
   the leaf buffer), and the database keeps the leaf buffer's name with its slash and
   brackets escaped. Fixed in the next commit, and the lookup was tried on the base
   database.

A third ECO (``make eco views``) started at 17:11 on the same base database with the
two fixes. It resized both drivers, buffered ``test_mode``, put back the wires of 349
untouched clock nets and routed 5 nets again without a violation, and wrote the ECO
database; then the net comparison of the two databases failed, so ``make eco``
stopped before the views:

.. code-block:: text

   Nets routed again by the ECO (5): clknet_0_u_reuse/gen_entry[20].entry_clock
     clknet_2_1_0_u_reuse/gen_entry[20].entry_clock eco_port_net_0 test_mode u_clock_mux/_0_
   Compared 48152 nets, 1380 of them clock nets, with 5312 rule marks in the start database and 5346 in the ECO database
   ECO NET COMPARE FAIL: clock nets whose shapes changed (2): clknet_0_u_reuse/gen_entry[20].entry_clock
     clknet_2_1_0_u_reuse/gen_entry[20].entry_clock
   ECO NET COMPARE FAIL: nets not routed again whose shapes changed (4): u_reuse/_08924_ u_reuse/net6322
     u_reuse/net6640 u_reuse/net6644

(names shown without the database's escapes). The two clock nets are those of the
resized leaf buffer: the comparison allows no clock net to change, since the IR ECO
was written to leave the tree alone, and the resize breaks that rule by design; the
comparison is right to name them, and the rule or the resize must change. The four
signal nets are neighbours of the resized buffer that the detailed router rewired
although they were not on its list: a real fault of the ECO's route, not yet
mended. Neither ECO sign-off nor the views ran on this database in the run.

Pictures
--------

The base database, routed, and its clock tree (the flow's own pictures):

.. image:: images/r12_base_routed.png

.. image:: images/r12_base_clock_tree.png
