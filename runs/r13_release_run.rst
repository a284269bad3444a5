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
