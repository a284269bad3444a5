Run F5: function checks with waves closed in groups that end no triangle
========================================================================

Run F5 is ``signoff run signoff/addax_vwp.toml --only lock,design,bench,coverage,mutants``
on commit f985b7a, in a clean clone with the lock beside it. The RTL is that frozen at
commit 19100c3, as in runs F3 and F4. The bench changes in ``test=errors`` and in the
model.

Why the bench changed
---------------------

A fault of one line in the triangle builder passed every bench run up to run F4:

.. code-block:: text

   rtl/addax_triangles.sv, line 121
   as built:  assign wave_empty = stage_close_middle | ((wave_words == 7'd0) & ~early_word);
   fault:     assign wave_empty = stage_close_middle | ((wave_words == 7'd1) & ~early_word);

The flag decides whether a wave's last close writes one word with both records
invalid. It matters only when the close comes in a group that ends no triangle, and
only a partial triangle at a draw end gives such a group (the Addax-VWP
specification, section Errors and irq_error, rule 2). The bench's partial-triangle
phases each ended a triangle in the closing group or kept a half word, so the flag
was never read with a word count of 0 or 1.

``test=errors`` now adds three phases after the partial-triangle phases:

* a draw of one new index, and then of two, alone in a wave: the wave closes with no
  word written;
* a draw of six new indices followed back to back by a draw of one new index, and
  then of two, with both descriptors loaded first: the two draws share one wave,
  which holds one full word and no half word when the partial draw closes it;
* a draw of 13 new indices at ``TRI_CAP`` 4: ``TRI_CAP`` closes a wave at the third
  group's last index, and the partial triangle in the fourth group opens a wave
  without triangles, which closes at the draw end.

The first phase failed on the RTL as built, before any fault was planted:
``errors draw of 1 indices alone: triangles of wave 13 never retired``. The model
counted no word for a wave without triangles, where the specification gives one
word with both records invalid (section Return map and wave table, word count) and
one triangle beat whose two triangles are all zero (section Errors and irq_error,
rule 2). The model now counts one word for such a wave, and the bench holds that
beat to zero in all 128 bits.

Seen on the fault
-----------------

The twelve bench runs were built with Verilator, as the sign-off bench builds them,
on a copy of the RTL with the fault planted, once with all three phases and once
with each of the last two phases alone (the others removed from a copy of the
bench). ``test=errors`` failed each time, in the phase that was run:

.. code-block:: text

   all three phases          BENCH FAIL cycle 770: triangle beat 00000000000000000000000000000000 with no triangle expected
   two triangles, then one   BENCH FAIL cycle 782: triangle beat 00000000000000000000000000000000 with no triangle expected
   TRI_CAP 4, 13 indices     BENCH FAIL cycle 775: triangle beat 00000000000000000000000000000000 with no triangle expected

With the fault, a wave of one word closed by a partial draw gets a second, empty
word, and a wave without triangles gets none. With the bench of run F4, all twelve
runs passed on the fault. The RTL as built passes all twelve runs of the new bench.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 80 s
   figures: bench_indices_per_kcycle=4000 bench_hold_rate_tri_cap_2_indices_per_hcycle=150
     bench_hold_rate_tri_cap_2_wave_busy_percent=75 bench_hold_rate_tri_cap_3_indices_per_hcycle=160
     bench_hold_rate_tri_cap_3_wave_busy_percent=53 bench_hold_rate_tri_cap_4_indices_per_hcycle=400
     bench_hold_rate_tri_cap_4_wave_busy_percent=100 bench_short_draw_waves=7 bench_short_draw_latency=4
     bench_two_group_draw_cycles=87

The new phases as ``test=errors`` printed them:

.. code-block:: text

   [816] errors draw of 1 indices alone done: 14 waves, 3 state beats, 65 triangles checked
   [908] errors draw of 2 indices alone done: 15 waves, 3 state beats, 65 triangles checked
   [1013] errors two triangles and a draw of 1 indices done: 16 waves, 4 state beats, 67 triangles checked
   [1118] errors two triangles and a draw of 2 indices done: 17 waves, 5 state beats, 69 triangles checked
   [1214] errors partial triangle after a TRI_CAP close done: 19 waves, 5 state beats, 73 triangles checked

Each pair of draws in the second phase made one wave, and the 13-index draw made
two. The bench figures are those of run F4, one for one. Coverage is 100% of lines
(899 of 899) and of branches (376 of 376). The mutants check caught 30 of 30 over
all modules, with 2 more proved equivalent, and 20 of 20 in control logic.

``test=errors`` now holds 122 waves to the latency limit of 8 cycles (run F4: 117),
worst 7; the other eleven runs give the counts of run F4.

Not run or open
---------------

* Gate simulation is not part of this run. It was run apart on commit f985b7a, over
  a build of that commit from a clean clone (``make eco``, 8 threads, 162 minutes),
  as ``signoff run signoff/addax_vwp_eco.toml --only gatesim`` and ``signoff run
  signoff/addax_vwp.toml --only gatesim``: ``PASS gatesim 24 of 24 items passed``
  for the ECO database (170 s) and for the base database (196 s), the twelve runs on
  the synthesized and on the final netlist each. ``test=errors`` went through the new
  phases on all four netlists (``[1214] errors partial triangle after a TRI_CAP close
  done: 19 waves, 5 state beats, 73 triangles checked``). No other sign-off check was
  run on that build, and its databases were not compared with those of run R22.
* The fault was run with the bench as the sign-off bench builds it, not through the
  ``mutants`` check, whose own faults are its choice.
