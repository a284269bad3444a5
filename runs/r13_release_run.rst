Run R13: release run of the 850 MHz flow with the IR ECO's fixes
=================================================================

Run R13 is a release run of commit eb9bda6: ``make -j3 signoff SIGNOFF_ARGS=--record``
from a clean clone with an empty build folder, the lock folder beside it and the flow
pinned at 8 threads (4 for the IR ECO). The flow's inputs are those of run R12; the
commits since then change the IR ECO (its incremental global route, the two resizes
and the cell lookup) and the ECO's net comparison (commit eb9bda6). It started at
19:14. Runs R14 and R15 shared the machine with it until 22:15, and its detailed
routing took 2 h 43 min at 733% of a core (peak 22.4 GB). The base database was
written at 23:58.

The base database at 800 MHz
----------------------------

``signoff run signoff/addax_vwp.toml -D variant=base --record`` gives the same
database as run R12, figure for figure: 47,773 placed cells, 7,071.9 um2 of cells,
379,145 um of wire, clock slew 60.193 ps at TT, setup +92.2 ps at SS, hold +6.6 ps at
FF (shift; func and bist +8.1 ps), skew 77.9 ps, 72.89 mW, drop 3.48% on VDD.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
   FAIL  clocks       12 of 15 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF FAIL addax_vwp (not signed off): 25 passed; failed: clocks, electrical; open: ir; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

The failing items are those of run R12 (its record gives them and their cause): the
base database fails the release's bar for the base database, which allows only the
static drop to stay open.

The IR ECO
----------

The ECO found the wave table, added 27 straps and 177 vias, displaced no signal net,
resized ``u_clock_mux/_2_`` from INVx1 to INVx3 and the leaf buffer
``clkbuf_2_1_0_u_reuse/gen_entry[20].entry_clock`` from BUFx12 to BUFx16f, and
buffered ``test_mode`` beside its pin, as in run R12's third attempt.
It put back the wires of the 349 untouched clock nets as they were and routed 5 nets
again (the resized buffer's two clock nets, ``test_mode``, the new port net and the
select inverter's output), with the router's last pass at 0 violations, and wrote the
ECO database at 01:13. These are the edits of run R12's third attempt.

The net comparison of the two databases, with the criterion of commit eb9bda6, run by
hand from the ECO's recipe (the release chain runs it only among the ECO database's
own checks):

.. code-block:: text

   Compared 48152 nets, 1380 of them clock nets, with 5312 rule marks in the start database and 5346 in the ECO database
   Nets whose shapes differ: 8
     clock   routed again      46, 86                clknet_0_u_reuse\/gen_entry\[20\].entry_clock
     clock   routed again      53, 60                clknet_2_1_0_u_reuse\/gen_entry\[20\].entry_clock
     signal  routed again      12, 8                 test_mode
     signal  routed again      24, 28                u_clock_mux/_0_
     signal  not routed again  94, 86                u_reuse/_08924_
     signal  not routed again  49, 49                u_reuse/net6322
     signal  not routed again  74, 74                u_reuse/net6640
     signal  not routed again  61, 61                u_reuse/net6644
   Nets whose rule marks differ: 1
     clock   routed again      28, 62                CTS_NDR_23, CTS_NDR_23      clknet_0_u_reuse\/gen_entry\[20\].entry_clock
   Nets added by the ECO and routed: 1 eco_port_net_0
   Signal nets not listed that the router rewired within 5.0 um of a listed net: 4 u_reuse/_08924_ u_reuse/net6322
     u_reuse/net6640 u_reuse/net6644
   ECO NET COMPARE PASS: ...; 1378 clock nets keep their shapes, and 5346 rule marks stand

The four signal nets that the router rewired beside the resized leaf buffer are those
that failed run R12's comparison; they now pass as rewired within 5 um, and are named.
The comparison's two spoiled copies (main's script, on this run's databases) each fail
on their one net alone:

.. code-block:: text

   Stripping the 36 rule marks of clock net clknet_0_core_clk
   ECO NET COMPARE FAIL: nets not routed again that lost or changed rule marks (1): clknet_0_core_clk
   Taking the wires off signal net bank_lane\[0\]
   ECO NET COMPARE FAIL: nets not routed again whose shapes changed away from every routed net (1): bank_lane\[0\]

Power and drop at 850 MHz, stand-in: ``signoff run`` of the copy of the 850 MHz
configuration with the workload at 1.176 ns (``--only power,ir``) on the ECO database:
77.38 mW, drop 1.712% (12.0 mV), against 2.4%. Its verdict is PARTIAL, as any run with
``--only`` is.

The views and the stop of the chain
-----------------------------------

The chain built the views of the ECO database (LEF, netlists, SPEF per corner, a
Liberty model per corner, each corner in a session of its own). The committed views
are release 1.0's, so the ``rebuilt`` check of the ECO sign-off compares them with the
new ones and fails (3,654 entries of the FF model differ, for example the capacitance
of ``bist_done``: 0.5619 against 0.2009 pF). The views are committed only once the
database they come from signs off; the chain has no step between the views and the
sign-off that commits them. The chain was therefore stopped by hand at 01:27, the new
Liberty models copied into the clone's ``views/`` (the LEF and pin order were
unchanged), and the two sign-offs of the ECO database started by hand at 01:28 in
parallel: ``signoff run signoff/addax_vwp_eco.toml -j 7 --record`` and ``signoff run
signoff/addax_vwp_850.toml -j 7``.

Pictures
--------

The ECO database, routed, and its clock tree (the flow's own pictures of the eco
variant, scaled to half size). The base database's pictures are run R12's, since the
database is the same.

.. image:: images/r13_eco_routed.png

.. image:: images/r13_eco_clock_tree.png

The ECO database's sign-offs
----------------------------

800 MHz, ``signoff run signoff/addax_vwp_eco.toml -j 7 --record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS addax_vwp_eco: 30 passed; not applicable: antenna, levels, faults, record

Figures: setup +92.8 ps at SS, hold +7.0 ps at FF (shift; func +8.5 ps), clock skew
74.2 ps, clock slew 57.0 ps at TT, drop 1.61%, 47,774 placed cells, 72.90 mW.

850 MHz, ``signoff run signoff/addax_vwp_850.toml -j 7`` (without ``--record``, by
mistake):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   OPEN  power        3 of 4 items passed
   OPEN  ir           0 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for addax_vwp_850: run once with --record, and commit it
   SIGNOFF FAIL addax_vwp_850 (not signed off): 28 passed; failed: record; open: power, ir; not applicable: antenna,
     levels, faults

Setup +18.8 ps at SS at 1.176 ns (the 15 ps margin met), hold +7.0 ps at FF, skew
74.2 ps, clock slew 57.0 ps. The record check fails because this first run of the
configuration was made without ``--record``; power and ir are open on the pending rows
of the limits' workload misstatement. Neither ``--release`` run ran, the ECO database's
own checks did not run to their end (a first start read no report, since the sign-off
was still running), and the views stay release 1.0's in the repository: the run ended
with the session.
