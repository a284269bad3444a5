Run R7: timing ECO on the routed database of run R6
==================================================

Run R7 is the timing ECO stage (``make eco``, in the clean clone of run R6) on the
routed database of run R6, with the extracted parasitics of its sign-off run, at 8
threads, followed by ``signoff run signoff/addax_vwp.toml -j 8 -D variant=eco`` on
the result. It ran the two sessions ``flow/timing_eco_repair.tcl`` and
``flow/timing_eco_route.tcl`` as the commit of this record has them, except that the
legalization of the changed cells and the routing then stood inline in the sessions;
they have since moved into procedures in ``flow/eco_route.tcl``, which the IR ECO
shares, and that version has not been run.

The stage
---------

The first session times the routed database on its sign-off SPEF under the
functional constraints, which read what sign-off read: setup +7.09 ps, hold -0.15 ps,
the same slew violators. It repairs slew and capacitance to 10% under the limits and
hold to 6 ps:

.. code-block:: text

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Timing ECO: 10 new or resized cells under the functional constraints
   worst slack min 6.41
   Timing ECO: first session 2.0 minutes

The second session reads the shift constraints alone, with the fast corner loaded,
``scan_en`` left free and the port budgets counted from the register that sign-off
chose, and repairs hold to 6 ps; then it routes the nets of every new or resized cell
of both sessions:

.. code-block:: text

   Timing ECO: shift budgets count from u_allocator/gen_buffer[0].gen_lane[30].stored_vertex[30]$_DFF_P_/CLK, as in sign-off
   worst slack min 5.10
   Timing ECO: 11 new nets of the first session created again for global routing
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack min 6.03
   Timing ECO: 24 nets to route again
   Timing ECO: spacing rule off 352 untouched clock nets while routing
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Timing ECO: rerouted 24 nets, 0 of them for a pin without access point, in 1 detailed routing runs
   Timing ECO: second session 16.6 minutes, peak memory 19.6 GB

Detailed routing converged in four passes and touched only the 24 nets; every other
net kept its wires. Two tries before it failed and are part of how the stage got
here: in the first, global routing gave no guides to the ten new nets of the first
session, which existed before the second session's incremental global route began,
and they stayed unrouted; reconnecting one pin of each did not help. Destroying each
such net and creating it again under its name, with the same pins, inside the
incremental global route did. The shift session's own reading of the budgets first
came out 13 ps better than sign-off's, which run R6's record explains.

The second session also takes the clock tree's spacing rule off the untouched clock
nets while routing and puts it back after, since the router checks the taper vias at
the pins of a routed clock net, read back from the database, at the rule's double
spacing. That was the cause of the 964 violations of run R4's first round (see its
corrected record): on the layout of run R2, a single-session version of the stage
with the rule taken off started at 26 violations instead of 974.

The same stage on the layout of run R2
--------------------------------------

``make eco ECO_BASE=r2`` with the two sessions (the inline version above) and the
sign-off parasitics of run R3, at 8 threads, rerouted 13 nets (6 existing, 7 new),
from 75 to 0 violations in two passes, in 23.8 minutes in all (20.2 GB at the peak).
Comparing the DEF before and after, taper flags aside, only those 13 nets changed.
Timed afterwards in a session of its own on the ECO's extracted wires, one corner at
a time: setup +22.09 ps and hold +20.16 ps at the slow corner, setup +286.56 ps and
hold +6.70 ps at the fast corner, and no pin over the slew limit (the worst 46.3 ps
under it at slow, 58.3 ps at fast). The same session on run R2's layout read what
sign-off read (+22.98 ps, +1.90 ps of fast-corner hold in func, 29 slew violators), so
the figures are comparable; sign-off was not run on this database. On R2's layout
the stage's slew repair did split the 92-pin net, where on run R6's layout it missed
the 64-load net.

A single-session version of the stage, with the shift-mode hold buffer inserted by
name, did not converge on R2's layout: after two DRT-1231 retries, two M2 shorts
between the new hold buffer's net and an untouched clock leaf stayed for 60 passes.
Neither version yet handles a violation on an untouched net that the router cannot
repair.

Sign-off of run R7
------------------

.. code-block:: text

   FAIL  slack        54 of 55 items passed
         fail pending/hold/*/FF: nothing fails under the pending row addax_vwp:slack:hold/*/FF: remove the row
   OPEN  electrical   10 of 19 items passed
         fail slew/func/FF: 17 pins over; worst u_pending/gen_record[37].slot[1]$_DFF_P_/D 0.3478 ns (at most 0.32)
   OPEN  clocks
         fail slew/func/TT: 68.065 ps (at most 60), u_allocator/gen_header[0].stored_descriptor[103]$_DFF_P_/CLK
   OPEN  ir           drop/VDD 3.4849 %, drop/VSS 2.8681 % at u_retire/u_wave_table/u_macro
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL addax_vwp (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical

The only failure is the pending row for hold, which the ECO made stale: every mode
now meets hold at every corner, and the row is gone from ``signoff/pending`` with
this record. With it gone, the layout of run R7 is open on the IR drop, the slew of
one broadcast net and one clock pin's slew. Every other check passed, LVS,
equivalence to the synthesized netlist and to the RTL, DRC, gate simulation and
routing (0 violations) among them.

.. list-table:: Run R7 against run R6
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Setup slack, SS (func, bist)
     - +7.1 ps
     - +7.1 ps
   * - Hold slack, FF: func, shift, bist
     - -0.15, -0.36, -0.15 ps
     - +6.1, +1.3, +6.1 ps
   * - Pins over the slew limit at FF
     - 17 (0.348 ns)
     - 17 (0.348 ns)
   * - Clock skew (sign-off)
     - 88.5 ps
     - 88.6 ps
   * - Placed cells
     - 46,559
     - 46,572
   * - Wire length
     - 404,279 um
     - 404,321 um

The worst hold path of each mode at FF now starts at ``scan_in[13]`` and ends at the
scan input of the first flop of chain 13 (+6.1 ps in ``func`` and ``bist``, +1.3 ps
in ``shift``). The shift session read 6.03 ps after its repair, and sign-off reads
1.3 ps: the two still differ by about 5 ps in ``shift``, with ``scan_en`` free in the
one and held at 1 in the other.

The slew misses stayed. The first session's ``repair_design`` warned that it had no
estimated parasitics and used wire-load models (EST-0027): it does not read the
extracted SPEF. It buffered 7 nets, which took the four nets that came within 22 ps
of the limit in run R6 (``u_retire/net5072``, ``u_input/net4612``,
``u_input/net3968``, ``net6137``) out of the ten nearest, and left the 64-load net
that sign-off reads at 0.348 ns. At FF on the sign-off run's extracted wires
(``make slew-nearest``):

.. code-block:: text

   net                                  worst load pin                                loads  slew ps  margin ps
   net4598                              u_pending/gen_record[37].slot[1]$_DFF_P_/D       64    347.8      -27.8
   u_pending/u_pending_bank1/net5078    u_pending/u_pending_bank1/_114_/A1               47    265.6       54.4
   net6085                              u_triangles/return_data1[5]$_DFF_P_/SE           61    238.2       81.8
   u_pending/net5088                    u_pending/_10586_/B                              94    237.9       82.1
   net5744                              u_descriptors/_0634_/A                           70    230.7       89.3

Setup is unchanged at +7.1 ps, short of the 15 ps margin, and so is the skew.
