Run F1: function checks
=======================

Run F1 is ``signoff run signoff/addax_vwp.toml --only lock,design,bench,mutants,coverage``
on commit 7490e48, with ``WINDOW_DEPTH`` at 32. It is the first run in which every
bench run passed, so it also starts the mutant check of CI.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 118 s
           note: survivor 17 (all): rtl/addax_pending.sv:215: 'opening & (record_write == k[5:0])' stuck at 1, in the logic of u_pending.record_valid
           note: survivor 109 (control): rtl/addax_pending.sv:86: u_pending.pair_enable[0] stuck at 1
   figures: bench_indices_per_kcycle=4000

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - F1
   * - Sustained rate (``test=sustained``)
     - 4,000 indices per 1,000 cycles
     - 4,000
   * - Lines covered
     - 90%
     - 99.8%
   * - Branches covered
     - 90%
     - 99.7%
   * - Mutants caught, of 30 over all modules
     - 85%
     - 96.7%
   * - Mutants caught, of 20 in control logic
     - 70%
     - 95.0%

Before F1 the same check failed twice. The first try stopped at ``test=latency``,
where a double close right behind its descriptor put the second header 9 cycles after
the last index. The descriptor's high half always passed through the skid buffer, so
the draw's first group waited one cycle for its slot. The high half now takes the
same bypass as index groups, with its checks on the staged low half's slot, and the
headers come in cycles 5 and 8. The second try stopped at ``test=bist``, because a
completion report during BIST set ``irq_error``. The retire unit now drops reports
while BIST runs.

The mutant draw of the run before F1 left five survivors. The bench now catches
three of them (the test clock select, the staged low half kept after a high half for
another slot, and a report in the cycle of its header transfer). Two survive, and
they are listed here as a known weakness of the bench. Survivor 17 marks every run
record valid when a draw opens. The bench found no port behaviour that it changes,
with ended records of the same slots left behind and descriptors sent ahead. Survivor
109 keeps pending pair 0 enabled, which only adds reads whose data no output uses.

After F1, a phase of ``test=errors`` was added for survivor 17. It leaves an ended
run record of every slot behind, loads every slot, and sends each slot a second
descriptor before its draw, which must set ``irq_error``. With the mutant the stale
records answer the query, the second descriptor is held, and the link hangs
(``BENCH FAIL cycle 21773: watchdog: no transfer on any link for 20000 cycles``, on a
rebuild of run C1's mutant netlist with the new bench). Survivor 109 remains.
The one branch left uncovered is the ``triangles_open == 2'd1`` arm in the
allocator's cap check (``rtl/addax_allocator.sv``, line 401 at commit 7490e48). Gate-level simulation, equivalence
and the checks of the layout were not part of F1.
