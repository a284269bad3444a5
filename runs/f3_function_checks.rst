Run F3: function checks of the latency change
=============================================

Run F3 is ``signoff run signoff/addax_vwp.toml --only lock,design,bench,coverage,mutants``
on the RTL frozen at commit 19100c3 and the bench of commit 3e29c4c, with the limits
that add the goal ``bench_short_draw_latency`` of at most 8 cycles. It follows a
bench change that holds every wave to 8 cycles from its last index to its first
beat, and two RTL changes made to meet it.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_indices_per_kcycle=4000 bench_short_draw_waves=7 bench_short_draw_latency=4

Coverage is 100% of lines (899 of 899) and of branches (376 of 376). The mutants
check caught 30 of 30 over all modules, with 2 more proved equivalent, and 20 of 20
in control logic.

With the bench of commit 49f0f56 one mutant had survived: the term of two closed
waves in the backlog hold, stuck at 0. Streams of new indices at ``TRI_CAP`` 4 and 5
did not need it, since without state beats the wave link then needs at most one beat
a cycle on average. ``test=latency`` now sends draws whose cap close falls at the
first index of their last group, each followed by a draw that brings its
descriptor, so that every draw closes two waves in its last group and both wave
buffers wait with no state beat (``TRI_CAP`` 7 with eight-triangle draws, and
``TRI_CAP`` 5 with sixteen). With that term cut on a copy of the RTL, the run fails:

.. code-block:: text

   BENCH FAIL cycle 1038: wave id 41 left open at the end of the draw in group 347 (cycle 1026) although the next group was not loaded

The run was made in a clone without the lock's folder beside it, so ``lock`` read
N/A there. The layout run R21 runs every check, ``lock`` and ``gatesim`` included.

The latency check
-----------------

The bench's latency check had counted a wave whose groups reached the loop more than
4 cycles after they were accepted from its loop turn instead of from its last index,
so the queueing of one-group draws behind the draw-start spacing could fail no run.
That exemption is gone. Every wave whose draws had their descriptors loaded before
their groups came, while ``wave_ready`` stayed high and the loop had wave ids and
return-map words, is held to 8 cycles from its last index's acceptance to its first
beat (a state beat or the header). Only backpressure and descriptors not yet loaded
leave a wave out, and each run prints how many waves it held.

On the RTL before the change, the check failed in ``test=short_draws`` (124 cycles),
``test=draws``, ``test=errors``, ``test=latency``, and in the ``TRI_CAP`` 2 streams
of ``test=reuse`` and ``test=completion``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``short_draw_latency``
     - ``TRI_CAP`` 2 streams
     - Runs failing the check
   * - eefd35c, one draw start every three cycles
     - 124 (first beats -2, 18, 38, 58, 78, 98, 124)
     - 10
     - six
   * - 4289fe1, a draw start every cycle
     - 14 (-4, -2, 0, 2, 4, 6, 14)
     - 10
     - four
   * - 651033b, hold on a wave link backlog
     - 4
     - 9 to 11
     - two
   * - 19100c3, hold at a ``TRI_CAP`` of 3 or less
     - 4
     - 7
     - none

With a draw start every cycle, the short-draw stream needs 78 beats for 64 cycles of
input, and its last wave's first beat came 14 cycles after its last index, behind
the 72 beats of the six waves before it. The backlog hold lowers ``idx_ready`` while
a state beat or a second closed wave waits, so the groups wait at the link. At
``TRI_CAP`` 2 the six groups accepted before the first close fill four waves, which
the backlog hold sees too late. The second hold keeps about two groups between the
link and the loop at a ``TRI_CAP`` of 3 or less. A first trial of it also held the
link while the loop waited for wave ids, which stopped ``test=latency`` in its wave
id case, where the bench sends groups before it reports waves. The hold is now
gated by the wave id and return-map stalls as well as by ``wave_ready``.

Waves held by the check, worst latency, and waves left out:

.. list-table::
   :header-rows: 1

   * - Run
     - Held
     - Worst, cycles
     - Left out for backpressure
     - Left out behind a late descriptor
   * - ``test=sustained``
     - 525
     - 5
     - 0
     - 0
   * - ``test=virus``
     - 384
     - 5
     - 0
     - 0
   * - ``test=reuse``
     - 282
     - 7
     - 0
     - 0
   * - ``test=draws``
     - 473
     - 7
     - 120
     - 386
   * - ``test=backpressure``
     - 14
     - 8
     - 691
     - 90
   * - ``test=completion``
     - 97
     - 7
     - 348
     - 27
   * - ``test=errors``
     - 117
     - 7
     - 0
     - 0
   * - ``test=reset``
     - 18
     - 5
     - 337
     - 64
   * - ``test=latency``
     - 274
     - 8
     - 21
     - 22
   * - ``test=short_draws``
     - 614
     - 5
     - 492
     - 0
   * - ``test=random +seed=1``
     - 60
     - 8
     - 814
     - 404
   * - ``test=random +seed=2``
     - 1
     - 5
     - 1,271
     - 72

The random runs and ``test=backpressure`` hold few waves, because their
``wave_ready`` is random or low by design. Seeds 3 to 7 of ``test=random``,
``draws``, ``backpressure``, ``latency``, ``short_draws``, ``reuse``,
``completion``, ``errors`` and ``reset`` were also run on the same build and passed.

The reference model had bounded the presence of a next group at a draw end with a
loop turn at least 3 cycles after the draw start before it. It now counts a next
group as present for certain only when it is accepted within 2 cycles of the draw's
last group, with no descriptor high half between them and its own high half before
the last group or within those 2 cycles. In the ``TRI_CAP`` 2 streams of
``test=short_draws`` with ``wave_ready`` stalls, the hold keeps a draw's next group
at the link for 4 cycles or more in a few places, and the wave closes after one
draw. The check of those streams accepts 32 to 64 waves and checks the state beats
and beats against the wave count. Every other short-draw stream is held to 7 waves.

Memory BIST with planted faults
-------------------------------

``make bist-faults`` runs March C- on the RTL and on a netlist, once without a fault
and once with a stuck bit planted in each of the ten macros through the simulation
models' ``+bist_fault`` option. On the RTL of 4289fe1 and on a netlist synthesized
from commit 2d45f35:

.. code-block:: text

   BIST FAULTS PASS: RTL run, 10 of 10 planted faults raise bist_fail, fault-free run keeps it at 0, bist_done at cycle 2820 after reset
   BIST FAULTS PASS: netlist run, 10 of 10 planted faults raise bist_fail, fault-free run keeps it at 0, bist_done at cycle 2820 after reset

With one wrapper's mismatch line cut (``u_return_map.u_return_bank2``), both runs
fail and name that macro:

.. code-block:: text

   BIST FAULTS FAIL: spoiled RTL run, 9 of 10 planted faults raise bist_fail, missed u_return_map.u_return_bank2.u_macro
   BIST FAULTS FAIL: spoiled netlist run, 9 of 10 planted faults raise bist_fail, missed u_return_map.u_return_bank2.u_macro

The final netlist's run belongs to run R21.

Not run or open
---------------

* Gate simulation is not part of this run.
* ``TRI_CAP`` 3 to 5 streams of new indices at four a cycle are not in the bench,
  apart from the short draws of ``test=latency`` and ``test=draws``.
