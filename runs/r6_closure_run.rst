Runs R5 and R6: closure flow from a clean checkout
=================================================

Both runs are ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of the
repository with an empty build folder, at 8 threads, on this machine. Run R5 is
commit 8d094de and was stopped after the tree stage. Run R6 is commit 1c12acf, which
differs from it only in the hold margin, and ran to GDS and through the whole
sign-off run in 141 minutes: 93 minutes of detailed routing (21.5 GB at the peak) and
16 minutes of sign-off. The verdict is SIGNOFF FAIL, with 24 checks passed, three
failed (``slack``, ``clocks``, ``electrical``) and ``ir`` open. The base database is
therefore not closed, and run R2 keeps the best timing of any layout so far.

.. image:: images/r6_routed.png
   :width: 300

.. image:: images/r6_clock_tree.png
   :width: 300

Both pictures are the flow's final report images of run R6 (all layers, and the
clock tree), scaled with ``magick -resize 400x -colors 64``.

What changed from run R2
------------------------

- The outline is fixed in the flow as numbers: die 131.220 um by 196.560 um,
  core (1.296, 2.160) to (129.924, 194.400). The floorplan check holds the flow's
  settings and the database to them; ``make check-fails`` shows it failing on a die
  widened by one site.
- After the tree, each scan chain is regrouped by the leaf net that clocks its flops
  (``flow/scan_restitch.tcl``).
- The hold delay cells HB1xp67 to HB4xp67 are usable.
- Hold is repaired under the shift constraints in a session of its own after the
  tree stage (``flow/shift_hold.tcl``).
- Repair targets slew and capacitance 10% under the limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``).
- Run R5 repaired hold with an 18 ps margin, run R6 with 15 ps.

Sign-off of run R6
------------------

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail slew/func/FF: 17 pins over; worst u_pending/gen_record[37].slot[1]$_DFF_P_/D 0.3478 ns (at most 0.32)
         (the same pins at SS, 0.3344 ns, and TT, 0.3336 ns, in every mode)
   FAIL  slack        51 of 54 items passed
         fail hold/func/FF: -0.000153 ns, u_retire/skid_records[1][38]$_DFFE_PP_/QN to
              u_reuse/gen_entry[17].stored_lane[4]$_DFF_P_/SI; 1 of 17434 endpoints miss
         fail hold/shift/FF: -0.000355 ns, done_wave[0] to u_retire/report_wave[0]$_DFF_P_/D; 2 of 17434 endpoints miss
         fail hold/bist/FF: -0.000153 ns (the func path)
   FAIL  clocks       12 of 15 items passed
         fail slew/func/TT: 68.065 ps (at most 60), u_allocator/gen_header[0].stored_descriptor[103]$_DFF_P_/CLK; 1 of 8208 pins over
   OPEN  ir           0 of 2 items passed
         drop/VDD 3.4849 % (at most 2.4) at u_retire/u_wave_table/u_macro; drop/VSS 2.8683 %
   SIGNOFF FAIL addax_vwp (not signed off): 24 passed; failed: slack, clocks, electrical; open: ir

Every other check passed: lock, placement, size, structure, grid, design, LVS,
equivalence to the synthesized netlist and to the RTL, crossings, parasitics,
corners, bench (16 items), routing (0 violations), power, macros, coverage, rtl,
exceptions, constrained, sdc, gate simulation (24 items, every bench run on both
netlists), DRC (0 judged markers), mutants and goals, including the die-area goal of
25,530 to 25,800 um² at 25,793 um².

.. list-table:: Run R6 against run R2
   :header-rows: 1

   * - Figure
     - R2
     - R6
   * - Setup slack, SS (func, bist)
     - +23.0 ps
     - +7.1 ps
   * - Hold slack, FF: func, shift, bist
     - +1.0, -1.5, +1.0 ps
     - -0.15, -0.36, -0.15 ps
   * - Clock skew, SS / FF (own script, extracted)
     - 65.4 / 45.5 ps
     - 88.5 / 59.9 ps
   * - Pins over the slew limit
     - 29 at FF
     - 14 at SS, 11 at TT, 17 at FF
   * - Placed cells
     - 50,542
     - 46,559
   * - Cell area
     - 7,234 um²
     - 6,992 um²
   * - Utilization
     - 59.1%
     - 58.1%
   * - Hold cells at the tree stage / final
     - 5,119 / 5,279 (384.8 um²)
     - 1,056 / 1,111 (113.4 um²)
   * - Wire length
     - 369,700 um
     - 404,279 um
   * - Scan input nets, half-perimeter
     - 37,066 um
     - 72,677 um
   * - SLVT share
     - 18.9%
     - 19.5%
   * - Virus power (sign-off, TT)
     - 72.67 mW
     - 72.52 mW

The three worst setup paths at SS in ``func`` all start at
``u_pending/group_indices[42]`` and end at the enable of a reuse-entry clock gate
(``u_reuse/gen_entry[23]``, ``[6]`` and ``[10]``), with +7.1, +7.5 and +10.3 ps. The
launching register hangs on the pending unit's gated branch and is clocked at 368 ps,
later than the mean of 355 ps. The worst hold path of each mode at FF is in the
sign-off block above.

Each class, before and after
----------------------------

Slew and capacitance. The listing ``make slew-nearest`` (``scripts/slew_nearest.tcl``,
one openroad session a corner on the sign-off run's extracted wires) gives the ten
nets nearest the slew limit. At FF:

.. code-block:: text

   R2 (sign-off parasitics of run R3)
   net                                  worst load pin                        loads  slew ps  margin ps
   u_input/net4622                      u_input/_2788_/B                         91    326.1       -6.1
   u_pending/u_pending_bank0/net5061    u_pending/u_pending_bank0/_124_/A1       52    271.5       48.5
   net5543                              u_pending/gen_record[48].count[0]/D      66    261.7       58.3
   net6092                              u_allocator/...stored_vertex[12]/SE      71    257.2       62.8
   net6114                              u_allocator/...lane[11].u_gate/SE        82    256.9       63.1

   R6
   net4598                              u_pending/gen_record[37].slot[1]/D       64    347.8      -27.8
   u_retire/net5072                     u_retire/_4557_/A2                       64    312.5        7.5
   u_input/net4612                      u_input/_2731_/A2                        94    306.3       13.7
   u_input/net3968                      u_input/_3082_/B2                        72    300.5       19.5
   net6137                              u_allocator/...lane[11].u_gate/SE        73    298.8       21.2

The 10% margin did not hold. At global routing the flow read every pin at least
10.3% under its limit, and sign-off read the worst net 8.7% over it, so the flow's
estimate was about 20% low on that net. The nets near the limit are all broadcast
nets of 60 to 95 loads behind one placement buffer. The next run limits the fanout
that repair leaves on a net, so that no net's extracted wire can outgrow its estimate
that far. Three scan input nets of 3 to 7 loads also come within 36 ps at SS (see the
scan order below).

Hold in ``shift``. The new step after the tree stage read 15.16 ps of worst hold in
``shift`` and added no cell, and sign-off read -0.36 ps at FF on ``done_wave[0]``.
The cause lies in OpenROAD's timing of the shift constraints: with ``scan_en`` held
at 1, a clock gate's test enable is held at 1, and OpenROAD's STA passes no clock edge
through such a gate (the sign-off tool's closing notes say so, and that sign-off
times those registers). Every register behind a clock gate was therefore unclocked in
the step, the mean arrival of ``scan_clk`` fell on another register
(``u_input/staged_half[74]``, 234.8 ps at FF, against sign-off's
``u_allocator/gen_buffer[0].gen_lane[30].stored_vertex[30]``, 214.7 ps), and every
port budget came out 20 ps later. Read with ``scan_en`` left free, so that the gates
pass the clock, the same session on the database of run R6 reads -0.35 ps on that
path, as sign-off does. The step now reads the shift constraints so (commit of this
record); a flow run has not used it yet.

Hold repair and the scan order. ``make hold-buffers`` (``scripts/hold_buffers.tcl``)
counts the hold cells by the pins that each cell's fan-out reaches, and the scan steps
between clock leaves:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - R2 (margin 10 ps)
     - R5 (margin 18 ps)
     - R6 (margin 15 ps)
   * - Hold cells, area
     - 5,119, 373.2 um² (BUFx2)
     - 4,373, 446.3 um² (HB4xp67)
     - 1,056, 107.7 um² (HB4xp67)
   * - Reaching only scan inputs
     - 4,379
     - 3,993
     - 759
   * - Reaching only logic
     - 588
     - 284
     - 258
   * - Scan inputs and logic
     - 124
     - 60
     - 11
   * - Data inputs, macro pins, scan enables
     - 19, 7, 2
     - 34, 0, 0
     - 26, 0, 1
   * - Scan steps between leaves (behind hold cells)
     - 5,936 (3,673)
     - 1,427 (863)
     - 1,427 (747)
   * - Scan steps within a leaf (behind hold cells)
     - 2,256 (0)
     - 6,765 (3,171)
     - 6,765 (5)

Repair found 4,279 hold endpoints in run R2, 4,760 in run R5 and 1,356 in run R6.
The regrouping took the scan steps between leaves from 6,054 to 1,427 in run R6. At
18 ps most steps within one leaf need a cell, since they have 15 to 20 ps of hold
slack by themselves at FF, so run R5 was stopped and the margin set to 15 ps.

The regrouping has a cost that run R6 shows: the scan input nets doubled in length,
from 37,066 um to 72,677 um of half-perimeter, and 587 of them span more than 30 um,
against 245 in run R2. The groups followed each other in the order of their mean
place in the old chain, and a leaf whose flops lie in both halves of a column (the
chain runs down one half and up the other) has its mean near the middle of the chain
wherever it lies, so that neighbouring groups in the new order could sit at opposite
ends of the column. The whole wire grew by 34,600 um, which is the increase of the
scan nets. Whether this also caused the larger skew and the lost setup slack is not
confirmed; the tree settings did not change. Replayed on the tree of run R2 (its
database at the tree stage, the regrouping alone, half-perimeter of the scan input
nets), the order by mean place gives 74,997 um and 617 nets over 30 um, and an order
by each group's first place in the old chain, each group run from the end nearer the
previous one, 54,732 um and 306 nets, with the same 1,438 crossings between leaves.
The flow now uses that order. Splitting a leaf's group where two of its flops lie
more than 20 um apart changed nothing on its own (72,630 um on a trial tree stage of
the same flow with the fanout limit).

Margins. The specification's Closure section asks for 15 ps of setup, 5 ps of hold
and 10 ps of skew at sign-off. Run R6 has 7.1 ps, -0.36 ps and -8.5 ps (88.5 ps of skew
against 80 ps), so none is met.

Own checks on run R6
--------------------

- Floorplan check on the placed database: pass (frozen outline, 56.3%
  utilization after placement, macros, channels, pins, 16 chains of 513 flops).
- SLVT share: 19.5% of 46,559 cells, pass.
- Scan shift simulation of the final netlist: all 16 chains of 513 flops shift from
  ``scan_in`` to ``scan_out``, pass.
- Clock skew on the extracted wires: fail, 88.5 ps at slow and 59.9 ps at fast
  against 80 ps. The latest registers are in ``u_retire`` (400.5 ps at SS) and the
  earliest in ``u_allocator`` (312.0 ps).
- Four-state reset simulation of the elaborated RTL and the final netlist: no control
  output unknown from reset cycle 3 on, pass.
- Workload power on the final netlist with extracted wires: virus 19.43 mW against
  sustained 8.43 mW in the standard cells at TT, pass.
- IR maps of both rails from the sign-off run: drawn; 24.39 mV (3.48%) on VDD and
  20.08 mV (2.87%) on VSS, both at the wave table macro, 185 feed points a rail.

What follows
------------

The next flow run limits fanout in repair, orders the scan groups by their first
place, frees the hold delay cells for hold repair alone, and repairs shift-mode hold
with ``scan_en`` left free. The timing
ECO on the routed database (run R7) repairs the slew and hold misses of run R6 on its
extracted wires.
