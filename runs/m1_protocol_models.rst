Run M1: protocol models
=======================

Run M1 is ``make model`` (``protocol/run_models.sh``, rumur with 4 threads, the C
compiled with ``-O2 -mcx16``) on the models of commit 8abfe25. It took 4 min 5 s.
The Addax-VWP protocol results describe both models, their sizes and what they leave
out.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - States
     - Result
   * - messages
     - none
     - 29,655,282
     - no error (pass)
   * - messages_plain_hold
     - an early descriptor is held, not dropped
     - 1,307
     - deadlock found (pass)
   * - messages_draws_ahead
     - 2 further draws before a missing descriptor, with 2 run records
     - 195
     - deadlock found (pass)
   * - messages_groups_ahead
     - 4 further groups before a missing descriptor, with 4 groups of buffer
     - 2,196
     - deadlock found (pass)
   * - messages_wave_id_freed
     - a wave id freed at its own retirement
     - 1,421,664
     - vertex outputs replaced (pass)
   * - retire_pipeline
     - none
     - 1,505,167
     - no error (pass)
   * - retire_staged_words
     - words in staging not counted by the loop stall
     - 3,505
     - word allocated before it was read out (pass)
   * - retire_second_buffer
     - no wait for the buffer of a wave opened inside a group
     - 63
     - no wave buffer for that wave (pass)
   * - retire_table_port
     - no stall after a double close
     - 171
     - two wave table writes in one cycle (pass)

The three retire variants showed stalls that the first refinement of the plan did not
state. The specification now has them, in its list of loop stalls and in its section
on protocol model results, and the RTL has them: the loop counts staged words, waits
for the buffer of a wave opened inside a group, and waits one cycle after a double
close. The last of these was added to the allocator after M1, in commit 111f058,
because the first loop RTL lacked it. The models do not cover cycle timing on the
index side, the window, ``TRI_CAP``, BIST or reset. Rumur's liveness check did not
finish within five minutes, so the retire model uses a bounded drain of 40 cycles in
its place.
