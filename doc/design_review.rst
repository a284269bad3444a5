Addax-VWP design review
=======================

Before design work started, the plan of the block was reviewed independently
against its requirements. Concrete cases were worked through the plan, and only
faults that could be shown were kept. The plan was then fixed, and the Addax-VWP
specification carries every fix below. A second review of the refined plan found six
more cases.

Each finding is covered by a testbench run (named by its plusargs, such as
``test=reuse``), a model, or a step of the flow. The status names the recorded run
that showed it, as listed in the run table of the Addax-VWP runs. Run F1 is the
sign-off of the function checks (bench, coverage, mutants), M1 the protocol models,
P1 the trial synthesis and placement, C1 the CI run with the scan and reset
simulations, and R2 the first layout to GDS with the whole sign-off run, whose gate
simulation ran every testbench run on the synthesized and the final netlist. A
finding whose run has not been made is marked planned, and one that a run shows
still failing is marked open.


Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - DR-1
     - Waves closed only when the next triangle started. A wave that reached
       ``TRI_CAP`` at the end of a group and was followed by a 10-cycle pause in
       index fetch sent its header 16 cycles after its last index, and a draw
       whose successor waited for its descriptor held its wave for hundreds of
       cycles.
     - serious
     - Every close is decided in the loop cycle of the wave's last index, at a
       triangle end (lanes or ``TRI_CAP``) and at a draw end (a draw already
       started in the wave, or no next group present).
     - The wave latency assertion (every run), ``test=latency``.
     - passed, F1 and R2
   * - DR-2
     - Window entries outlived their wave and their draw. With ``TRI_CAP`` at 2 the
       2-bit wave tag wrapped after four waves and old entries hit as lanes of the
       open wave. A reused slot with the same indices and another base vertex hit
       the previous draw's vertices.
     - serious
     - A valid bit per entry, invalidation of the entries two waves back at each
       close, and a hit that needs the same draw rather than the same slot.
     - ``test=reuse`` (``TRI_CAP`` 2 over a repeated mesh, one slot reused with
       the same indices and another base vertex), ``test=draws`` (slots rotating
       over one-triangle draws).
     - passed, F1
   * - DR-3
     - Hits were resolved against the wave that was open before a close inside the
       group. In a fan at depth 48 the centre vertex, two waves back after the
       close, resolved as lane 29 of the previous wave, which held another vertex.
     - serious
     - Every index is resolved against the open wave and against the wave that a
       close would open, with both prefix counts, and the close decision selects.
       The select is inside the loop's timing budget.
     - ``test=reuse`` (a fan across a close, a neighbor match across a close in
       one group), placement timing.
     - passed, F1 and P1
   * - DR-4
     - A descriptor for a still-loaded slot, sent before the end of that slot's
       draw, held ``idx_ready`` low while the group that would release the slot
       waited behind it on the link, and the link hung for good.
     - serious
     - A slot's descriptor follows the end-of-draw group of its previous draw. A
       descriptor that breaks this rule sets ``irq_error`` and is dropped.
     - The Murphi message model, ``test=errors`` (descriptors sent ahead in turn,
       ``irq_error`` expected and no hang).
     - passed, M1 and F1
   * - DR-5
     - A reset while the link was idle and ``wave_ready`` low left the window and
       the output registers uncleared, because their clock gates were off, and
       ``wave_valid`` stayed high through reset.
     - serious
     - The internal reset is ORed into every clock-gate enable.
     - ``test=reset`` (a reset with every enable low), the four-state reset
       simulation (``make reset-sim``), which first found ``wave_valid`` and
       ``irq_error`` unknown in the first cycle of the internal reset.
     - passed, F1, C1 and R2
   * - DR-6
     - A reset of the block alone, after the dispatcher had taken one beat of a
       wave, left the dispatcher a beat out of step, and stale reports for reused
       wave ids released triangles early.
     - serious
     - ``rst_n`` is shared with index fetch, the dispatcher and primitive assembly,
       and they reset with the block, since the links carry no framing.
     - ``test=reset`` (mid-traffic resets of the block and its partners, no
       transfer in reset, an access in the first cycle after reset).
     - passed, F1
   * - DR-7
     - With a column of VSS bumps beyond the edge of a 135 um die, VSS had 8 bumps
       against 12 for VDD, and the worst macro's supply pin was estimated at 3.3 to
       4.6% drop at 1.25 times virus power.
     - serious
     - M8 and M9 straps per rail at a 50 um pitch with the rails 25 um apart, bumps
       at same-rail crossings, an offset that gives both rails equal straps, M5
       macro-grid straps across every macro supply stripe, and an IR budget per
       rail.
     - Signoff ir before and after the IR ECO. Before it, run R2 read 3.48% on VDD
       and 2.87% on VSS at the wave table macro in the south centre gap, whose
       straps the IR ECO adds.
     - open, R2
   * - DR-8
     - A ``TRI_CAP`` of 0 or 1 closed two waves at two triangle ends of one group,
       which needed three wave buffers and two wave table writes in a cycle.
     - minor
     - ``TRI_CAP`` takes 2 to 128, and any other write sets ``irq_error`` and is
       ignored.
     - ``test=errors`` (writes of 0, 1 and 129).
     - passed, F1
   * - DR-9
     - The floorplan was sized for depth 48 while the plan said 32, and 16 chains
       of 512 flops would overflow at depth 48.
     - minor
     - The outline is stated at both depths, and the 16 chains are balanced within
       one flop.
     - Trial synthesis (cell and flop counts), the floorplan check (chain
       lengths), the scan shift simulation of the final netlist.
     - passed, P1 and R2
   * - DR-10
     - The don't-use entry named DFFHQNx4, which does not exist, so DFFHQx4, which
       has no scan twin, stayed in use.
     - minor
     - DFFHQx4 goes in the don't-use list on make's command line.
     - Trial synthesis (no DFFHQx4 in the cell report).
     - passed, P1


Second plan review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - C-1
     - Many short draws queued behind a head that waited for its descriptor used
       up the draw run records, stopped the link, and locked out that descriptor.
     - serious
     - Fixed by 64 run records and the sender rule of at most 48 further draws
       before a draw's descriptor is complete.
     - ``test=latency`` (48 short draws behind a late first descriptor), the
       Murphi message model.
     - passed, M1 and F1
   * - C-2
     - A wave id was reused while the next wave's triangles still referred to it
       through a wave select of 1.
     - serious
     - Fixed by the id hold rule, under which an id is freed only when the
       following wave has retired.
     - ``test=completion``, the Murphi retire model.
     - passed, M1 and F1
   * - C-3
     - A draw slot was redefined while older lanes with that slot were still live
       in the same wave or an earlier one.
     - serious
     - Settled in the specification. A draw start redefines its slot only from its
       start lane onward, and the dispatcher binds a wave's state when it receives
       the header. Since release 1.2 a wave holds at most one draw of each slot,
       and the dispatcher binds each lane by its slot and wave.
     - ``test=draws``.
     - passed, F1 and F2
   * - C-4
     - Short consecutive draws never share a wave, so one-triangle draws give one
       wave each and pass at one draw per three output beats.
     - serious
     - Fixed in release 1.2, whose change had its own review (below).
       Consecutive draws share a wave, the header carries the latest draw start of
       the wave, and each earlier draw of the wave goes out as a state beat before
       the header. The 64 one-triangle draws now fill 7 waves with 78 beats.
     - ``test=short_draws`` and its figure ``short_draw_waves``, at most 7 by the
       limits at both speed grades.
     - passed, F2
   * - C-5
     - A wave closed with triangles and no lanes, and was sent empty.
     - serious
     - Fixed. A zero-lane wave is not sent, and it is marked done at close so that
       its triangles retire in order.
     - ``test=completion``, ``test=errors`` (a report for a zero-lane wave), the
       Murphi retire model.
     - passed, M1 and F1
   * - C-6
     - Two closes in one group put the second header in cycle 9, beyond the
       8-cycle limit.
     - serious
     - Fixed by the skid bypass, which gives headers in cycles 5 and 8.
     - The wave latency assertion (every run), ``test=latency``.
     - passed, F1 and R2


Review of the release 1.2 change
--------------------------------

The change by which consecutive draws share a wave (case C-4) was reviewed against
the requirements, the plan's change and the specification and interface as they
stood, by working concrete cases through them cycle by cycle. The specification
carries every fix. Run F2 is the sign-off of the function checks of release 1.2,
M2 the protocol models with the state beat, and R20 the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R12-1
     - The 64 one-triangle draws of C-4 still gave 64 waves. One draw start at a
       time passes between the head read and the loop, so at each draw end the
       read stage and its skid register were empty, and the close without a next
       group closed every wave after 3 lanes.
     - serious
     - The pending-batch head counts as a next group when it is written and can
       be read, and the slot close takes its slot from the head's run record when
       the read stage is empty. Draw starts then run at one every three cycles.
     - ``test=short_draws``, with the figure ``short_draw_waves`` held to at most
       7 at both speed grades.
     - passed, F2
   * - R12-2
     - After a loop stall of odd length, a bank-pair bubble left the read stage
       empty while a draw's last group was in the loop, and the wave closed early.
       C-4 gave 8 waves or 7, depending on the stall's parity.
     - serious
     - The same fix as R12-1: the readable head counts as present.
     - ``test=short_draws`` with forced loop stalls of one and two cycles (wave
       buffer and wave id stalls).
     - passed, F2
   * - R12-3
     - With ``TRI_CAP`` at 3, a draw closing W-1 was followed by a draw that
       started in W and closed W and W+1 in one group. W's state beat went out
       after W-1's lane beats and pushed W+1's header to 9 cycles after its last
       index, with nothing waiting ahead.
     - serious
     - The header keeps the draw start of the latest draw of the wave, and only
       earlier draws of the wave leave as state beats. The headers then come in
       cycles 8 and 11 for last indices in cycle 3. The specification derives the
       largest backlog of state beats under Latency.
     - ``test=latency`` with this case, alone and behind one-group draws, and the
       8-cycle latency assertion in every run.
     - passed, F2
   * - R12-4
     - After a loop stall with both wave buffers full, a slot-5 group with end of
       draw waited in the loop input while slot 5 was released, loaded again and
       its next draw read. The slot register did not hold slot 5 yet, so both
       draws of slot 5 shared a wave and one draw's lanes took the other's state.
     - serious
     - The slot close also compares the next group's slot with the slot of the
       group in the loop input register.
     - ``test=draws`` with ``wave_ready`` low until both wave buffers are
       full, the bench's dispatcher checking the descriptor of every lane.
     - passed, F2
   * - R12-5
     - After a close inside a draw's last group, the slot close was taken from the
       closed wave's slots, so the new wave also closed after one triangle, with a
       double-close stall, though it held only the group's own slot.
     - minor
     - For the wave that a close inside the group opens, only the compare with
       the loop input applies, and the close selects between the two results.
     - ``test=draws`` with ``TRI_CAP`` at 4, a close inside a draw's last
       group and then a draw of a slot used earlier in the closed wave, with the
       wave count checked.
     - passed, F2

The same reading found sound: dropping the close at a second draw start, one draw
of each slot in a wave, clearing the window at a draw start with the first group's
compares masked, the beat formats and the kind bit, binding across waves, a state
beat on ``wave_data`` in cycle 4, the descriptor port order, the sustained rate,
wave ids named in early state beats, zero-lane waves, the reset of the new
registers, and the unchanged triangle records, return map, wave table and
retirement.
