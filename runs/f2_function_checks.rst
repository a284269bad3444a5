Run F2: function checks of release 1.2
======================================

Run F2 is ``signoff run signoff/addax_vwp.toml --only lock,design,bench,coverage,mutants``
on the RTL and testbench of release 1.2 (RTL of commit 3553fd6, bench of commit
7fd840a), in which consecutive draws share a wave. The limits are the corrected ones
with the goal ``bench_short_draw_waves`` of at most 7.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 134 s
           note: survivor 109 (control): rtl/addax_pending.sv:87: u_pending.pair_enable[0] stuck at 1
   figures: bench_indices_per_kcycle=4000 bench_short_draw_waves=7

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - F1 (release 1.0 RTL)
     - F2
   * - Sustained rate (``test=sustained``)
     - 4,000 indices per 1,000 cycles
     - 4,000
     - 4,000
   * - Short draws (``test=short_draws``), waves
     - at most 7
     - not run (64 waves by the old close rule)
     - 7, with 57 state beats and 78 beats
   * - Lines covered
     - 90%
     - 99.8%
     - 100% (893 of 893)
   * - Branches covered
     - 90%
     - 99.7%
     - 100% (373 of 373)
   * - Mutants caught, of 30 over all modules
     - 85%
     - 96.7%
     - 100% (2 more proved equivalent)
   * - Mutants caught, of 20 in control logic
     - 70%
     - 95.0%
     - 95.0%

The bench's reference model and its dispatcher bind state to each lane by slot and
wave, as the Addax-VWP interface, section Wave link, states, and check every lane's
descriptor, at the header and again from the triangles. Every state beat is checked
field by field, in draw-start order, and every draw's state must arrive exactly once.
The 8-cycle latency assertion stays in every run. Its bound allows for the wave's own
state beats under ``wave_ready`` stalls, and for one-group draws that queue for the
draw-start spacing it holds the header to 6 cycles after the group's loop turn
(specification, section Latency).

The sign-off command takes at most twelve bench runs, so the new cases went into
existing runs, and the BIST and ``test_mode`` steps moved from ``test=bist`` to the end
of ``test=reset``. ``+test=bist`` still runs alone on the command line.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - C-4 and R12-1, with the figure and the beat count
     - ``test=short_draws``
   * - R12-2: ``wave_ready`` low for 1 to 3 cycles at every phase, ``TRI_CAP`` 2 so
       that the wave buffers stop the loop, wave id stalls, 16 random slot orders
     - ``test=short_draws``
   * - R12-3, alone, after a pause and behind one-group draws
     - ``test=latency``
   * - R12-4, R12-5 (wave count checked), slot reuse within a wave's span, every
       slot reused two draws after its first use, descriptor writes during a burst
       of draw-start reads
     - ``test=draws``
   * - State beats under random and stopped ``wave_ready``, a full pending-batch
       buffer and all 64 run records with the wave link stopped
     - ``test=backpressure``
   * - A reset while a state beat waits, and an access in the first cycle after it
     - ``test=reset``

One mutant survives, as in every run since F1: pending pair 0 always enabled
(``u_pending.pair_enable[0]`` stuck at 1). It only adds reads of bank pair 0 that no
output uses, and no run or further random seed (3 to 22) shows it at the ports. A
control mutant that removed the loop's wait after a double close survived the first
version of the new bench, and a slot-reuse double close right after a wave id stall
now catches it. Further mutant seeds (2 to 6) were run to probe the new logic. Their
gaps in the slot register, the next-group presence, a full pending-batch buffer and
the run records each got a test that catches them. What still survives there cannot
be seen at the ports under legal use: faults inside the BIST's compare, which need a
faulty macro, an inverted shift clock, extra pending-batch reads like survivor 109, the
reset term of the wave output's clock gate enable (it leaves ``wave_data`` stale only
while ``wave_valid`` is low), and the BIST term of the wave output's load condition
(it matters only if BIST starts with a wave waiting, which the interface forbids).

Not checked in F2: gate simulation, equivalence and every layout check; those come
from the release run R20. The bench ran at the 800 MHz period only.
