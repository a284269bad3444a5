Run M2: protocol models of release 1.2
======================================

Run M2 is ``make model`` (``protocol/run_models.sh``, rumur 2025.02.02 with 4 threads,
the C compiled with ``-O2 -mcx16``) after the message model gained the state beat and
the binding rule of release 1.2. It took 4 min 32 s. The Addax-VWP protocol results
describe both models, their sizes and what they leave out.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - States
     - Time
     - Result
   * - messages
     - none
     - 31,986,777
     - 148 s
     - no error (pass)
   * - messages_plain_hold
     - early descriptor held, not dropped
     - 1,420
     - 0 s
     - deadlock found (pass)
   * - messages_draws_ahead
     - 2 further draws before a missing descriptor
     - 467
     - 0 s
     - deadlock found (pass)
   * - messages_groups_ahead
     - 4 further groups before a missing descriptor
     - 1,957
     - 0 s
     - deadlock found (pass)
   * - messages_wave_id_freed
     - wave id freed at its own retirement
     - 1,480,765
     - 5 s
     - vertex outputs replaced (pass)
   * - messages_slot_shared
     - no slot close, two draws of one slot in a wave
     - 1,705,673
     - 8 s
     - lane bound to another draw's descriptor (pass)
   * - retire_pipeline and its three variants
     - unchanged
     - 1,505,167 (base)
     - 74 s (base)
     - pass

Before the change the base message run had 29,655,282 states (run M1). The new variant shows the one-draw-per-slot rule at work. Draws 0, 1 and 2 use slots
0, 1 and 0, and draw 2's descriptor is loaded once draw 0's group has released slot
0. Without the slot close, draw 2 joins wave 0, which then goes out as state beats
for draws 0 and 1 and a header for draw 2. The dispatcher then holds draw 2's
descriptor for slot 0 and binds draw 0's lanes to it. With the rule, wave 0 closes
after draw 1 and draw 2 starts wave 1. The bench's ``test=draws`` reuses each slot
two draws after its first use in the open wave, which is this case.

The model decides the close and releases the slot in one step, so it cannot show
finding R12-4 (the compare with the loop input register). ``test=draws`` covers it.
The state counts of a variant can differ between runs, since the threads share the
search and stop at the first error.
