Run F4: function checks with the rate under the index link holds
================================================================

Run F4 is ``signoff run signoff/addax_vwp.toml --only lock,design,bench,coverage,mutants``
on commit 36e972b, in a clean clone with the lock beside it. The RTL is that frozen at
commit 19100c3, as in run F3. The bench adds three measurements that the
specification quotes (sections Rate and Latency):

* ``test=sustained`` ends with one draw of 9,000 new indices at ``TRI_CAP`` 2, 3
  and 4, each after the block has gone idle, with its descriptor loaded first, one
  group of four indices offered every cycle, ``wave_ready`` and ``tri_ready`` high
  and each wave reported 1 to 3 cycles after its header. It counts the indices
  accepted and the wave beats over 600 cycles after the first 200.
* ``test=short_draws`` offers 40 draws of six new indices (two groups each), one
  group a cycle, with the descriptors loaded first, and counts the cycles from the
  first group accepted to the last, and from the first wave beat to the last.
* ``test=latency`` offers, at ``TRI_CAP`` 3 with both descriptors loaded and the link
  idle, a draw of nine new indices and a draw of twelve back to back, and prints the
  cycles in which their groups are accepted and the headers come, counted from the
  first draw's last group.

These print lines; they check nothing of their own. The bench's latency assertion
holds every wave of these streams to 8 cycles, as in every other stream.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 66 s
   figures: bench_indices_per_kcycle=4000 bench_hold_rate_tri_cap_2_indices_per_hcycle=150
     bench_hold_rate_tri_cap_2_wave_busy_percent=75 bench_hold_rate_tri_cap_3_indices_per_hcycle=160
     bench_hold_rate_tri_cap_3_wave_busy_percent=53 bench_hold_rate_tri_cap_4_indices_per_hcycle=400
     bench_hold_rate_tri_cap_4_wave_busy_percent=100 bench_short_draw_waves=7 bench_short_draw_latency=4
     bench_two_group_draw_cycles=87

The bench's lines:

.. code-block:: text

   [27801] rate under the holds, TRI_CAP 2: 900 indices and 450 wave beats in 600 cycles
   [33505] rate under the holds, TRI_CAP 3: 960 indices and 321 wave beats in 600 cycles
   [35838] rate under the holds, TRI_CAP 4: 2400 indices and 600 wave beats in 600 cycles
   [582] short draws of two groups: 80 groups taken in 87 cycles, 56 wave beats in 88 cycles
   [1384] latency: TRI_CAP 3 example: groups accepted in cycles -5 -4 0 1 5 6; headers in cycles 5 11 14

.. list-table:: Rate of one draw of new vertices, one group offered a cycle
   :header-rows: 1

   * - ``TRI_CAP``
     - Indices accepted a cycle
     - Wave link busy
     - The wave link alone allows
   * - 2
     - 1.50
     - 75% of the cycles
     - 2 indices a cycle
   * - 3
     - 1.60
     - 53.5% of the cycles
     - 3 indices a cycle
   * - 4
     - 4.00
     - 100% of the cycles
     - 4 indices a cycle

At ``TRI_CAP`` 2 and 3 the second hold of ``idx_ready`` (a group readable in the
pending-batch buffer, or two in the read stage) keeps about two groups between the
index link and the loop, so the loop waits for groups while the wave link has room.
At ``TRI_CAP`` 4 and above the hold is off and the stream runs at four indices a
cycle. In the two-group draws, ``idx_ready`` falls for one cycle in each wave while a
state beat waits behind the previous wave's lane beats: 80 groups take 87 cycles, 11
for every 10 groups, and the wave link carries 56 beats in 88 cycles.

In the ``TRI_CAP`` 3 example the first draw's groups are accepted in cycles -5, -4
and 0 and the second's in cycles 1, 5 and 6; the headers of W-1, W and W+1 come in
cycles 5, 11 and 14, so 5 and 8 cycles after the second draw's last index.

Coverage is 100% of lines (899 of 899) and of branches (376 of 376). The mutants
check caught 30 of 30 over all modules, with 2 more proved equivalent, and 20 of 20
in control logic.

Waves held by the latency check and the worst latency, per run, as the bench printed
them (left out: after backpressure, behind a descriptor not yet loaded):

.. list-table::
   :header-rows: 1

   * - Run
     - Held
     - Worst, cycles
     - Left out for backpressure
     - Left out behind a late descriptor
   * - ``test=sustained``
     - 3,775
     - 7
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
     - 277
     - 8
     - 21
     - 22
   * - ``test=short_draws``
     - 622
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

The ``TRI_CAP`` 2 stream of ``test=sustained`` gives 7 cycles at most, as the
``TRI_CAP`` 2 streams of ``test=reuse`` and ``test=completion`` do.

The figures that the bench adds were written into ``runs/signoff.csv`` with
``signoff run signoff/NAME.toml --only bench --record`` for ``addax_vwp``,
``addax_vwp_eco`` and ``addax_vwp_850`` on commit 81ee531; without them the
``record`` check failed on 7 figures not in the file. The layout figures there stay
those of run R21.

Not run or open
---------------

* Gate simulation is not part of this run. It was run apart, as ``signoff run
  signoff/addax_vwp_eco.toml --only gatesim`` on commit fc012e8 over the build of
  run R21, whose netlists come from the same RTL: ``PASS gatesim 24 of 24 items
  passed, 253 s`` (the twelve runs on the synthesized and on the final netlist).
* The three measurements print figures and are not compared with the
  specification's; a change in the block's rate shows in the figures of the next
  run, not as a failure.
* Random streams of draws of one to three groups at a ``TRI_CAP`` of 11 or more were
  not measured for the cycles that the state-beat hold costs them.
