Run R17: the Vt swap on run R16's flow layout, and the chain after it
=====================================================================

Run R17 takes run R16's flow layout (variant ``base``, commit 7e548b5) as it is and runs
the release chain after it with the new Vt swap stage: ``make vt-swap``, then
``make views SIGNOFF_ARGS=--record`` (the base database's sign-off, the IR ECO and the
views) and ``make -j3 signoff SIGNOFF_ARGS=--record``, in a clone of the commit that adds
the stage, whose build folder held a copy of run R16's flow results and their content
stamps. Make was told to take the flow's layout as it was (``-o`` on its GDS and its
floorplan database), so no flow stage ran again. It is not a release run from an empty
build folder: the flow's layout is run R16's, whose inputs have not changed since. The
flow was pinned at 8 threads and the IR ECO at 4. The chain started at 12:55, the base
database's sign-off ended at 13:36 and the views at 14:02. The machine was shut down at
about 14:50, while the sign-off runs at 850 MHz and the ``--release`` runs were still
going; their results, and every database of the run, were lost with it. What this
record gives of them is only what had been read before.

Why the timing ECO was not used
-------------------------------

The first attempt at the 850 MHz setup margin on the routed layout was the timing ECO
(``make timing-eco TIMING_ECO_HOLD_MARGIN=8 TIMING_ECO_SKEW_TARGET=70``). With the
OpenROAD on this machine its repair stopped three times, each at the first move of
``repair_timing``:

- As written: signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
  ``odb::dbInst::swapMaster`` in ``rsz::SizeUpMove``. The resizer marks the nets of a
  resized cell dirty in a global router that holds no routes in that session.
- With ``global_route -start_incremental`` ahead of the repair: ``RSZ-0074 Failed to
  build tree from global routes for pin 'u_allocator/_08507_/Y' and net 'net927': found
  route to 1 pins, expected 2``.
- With ``estimate_parasitics -placement`` ahead of reading the extracted parasitics:
  ``EST-0104 inconsistent parasitics state``.

A fourth session, not committed, routed the database globally anew, read the extracted
parasitics again and repaired for three moves: the worst slack fell from +5.6 to
-49.7 ps on the re-estimated nets, and the repair stopped on the same RSZ-0074. None of
these changes was kept; ``flow/timing_eco_repair.tcl`` is as it was, and the timing ECO
stays out of the chain.

The Vt swap
-----------

Run R16's worst setup paths at 850 MHz pass low and regular Vt cells between
``u_pending/group_indices[*]`` and the reuse entries' stored indices. The kit's LVT,
RVT and SLVT cells of one function have the same pins and outline; only the implant
layers differ (the three LEF files compared cell by cell, with the Vt layer names made
equal: each of the 212 LVT and 212 RVT cells is identical to its SLVT twin). The new stage ``make vt-swap`` (``flow/vt_swap.mk``, ``flow/vt_swap.tcl``)
chooses cells on the extracted parasitics of a sign-off run of the parasitics check
alone on the flow's layout, and writes variant ``vt``:

.. code-block:: text

   Vt swap select: worst setup 5.6 ps before, target 22 ps, 0 cells excluded, SLVT 20.9%
   Vt swap select: round 1, 179 endpoints below the target, worst 5.6 ps; 20 cells swapped, worst now 24.8 ps
   Vt swap select: no path below the target
   Vt swap hold: worst hold 2.6 ps in func at FF; 7 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap hold: worst hold 14.4 ps in shift at FF; 0 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap hold: worst hold 2.6 ps in bist at FF; 7 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap: 20 cells swapped to SLVT, SLVT 20.9% of the cells

The 20 cells are 9 AO22x1 (RVT) in the reuse unit ahead of the stored-index registers,
8 buffers (LVT, 5 of them BUFx6f) on the broadcast of the pending indices and on the
stored-index nets, an INVx2 (LVT) in ``u_pending``, an XNOR2x2 (RVT) of a reuse compare and an
OAI21x1 (RVT) in ``u_allocator``. The choice settled in its first round: no swapped cell
lies on a hold path below 8 ps in any mode. The hold session reads the port paths of
``done_wave[*]`` at 2.6 ps in ``func`` and ``bist``, where sign-off reads 12.3 ps: its
mean clock arrival, which the port budgets count from, falls on another register than
sign-off's. Its floor is therefore pessimistic for port paths, and no swapped cell is on
them. ``make vt-swap-fails-on-bad-input`` reverses the first swap and gives it to a
hold session, which must stop on it; it did:

.. code-block:: text

   VT SWAP FAIL: u_pending/_09858_ is a INVx2_ASAP7_75t_L, not the INVx2_ASAP7_75t_SL that build/vt_swap_spoiled/swaps.txt swaps
   vt swap stopped on the spoiled swap of u_pending/_09858_, as it must

Setup classes at 850 MHz, before and after
------------------------------------------

``make setup-classes`` with ``CORE_PERIOD_PS=1176`` on run R16's base database (its
sign-off parasitics) and on the Vt-swapped base database of this run (its own sign-off
parasitics), ``func`` at SS, in ps; endpoints within 60 ps of their requirement:

.. list-table::
   :header-rows: 1

   * - Class
     - R16 endpoints
     - R16 worst
     - R17 endpoints
     - R17 worst
   * - ``u_reuse/gen_entry[*].stored_index[*]`` D
     - 918
     - +5.6
     - 683
     - +27.8
   * - ``u_reuse/gen_entry[*].u_gate`` enable
     - 32
     - +13.7
     - 32
     - +24.8
   * - ``u_descriptors/loaded[*]`` D
     - 64
     - +27.7
     - 64
     - +27.7
   * - ``u_wave_out/wave_data[*]`` D
     - 192
     - +29.3
     - 192
     - +29.3
   * - ``u_pending/gen_record[*].ended`` D
     - 32
     - +30.6
     - 32
     - +30.6
   * - ``u_pending/gen_record[*].slot[*]`` D
     - 63
     - +32.5
     - 63
     - +32.5
   * - ``u_pending/u_pending_bank*`` ``addr_in``
     - 1
     - +38.8
     - 1
     - +38.8

The ``bist`` mode gives the same worst slack. The highest clock without negative setup
slack at SS on the base database is 868.7 MHz (run R16: 854.4 MHz).

Sign-off
--------

Each verdict below is the last line of a ``signoff run`` of this run, read when it ended.

- Base database (variant ``vt``), ``signoff/addax_vwp.toml --record``: SIGNOFF OPEN,
  27 checks passed, ``ir`` open alone (static drop 3.48% on VDD). Setup +98.8 ps at SS
  at 800 MHz, hold +9.2 ps in ``shift`` and +12.3 ps in ``func`` and ``bist`` at FF,
  clock skew 56.7 ps, clock slew 39.5 ps, 47,782 cells, 7,067.5 um2 of cells,
  72.675 mW. The own checks on it (``build/checks/vt/summary.txt``): 0 failed.
- IR ECO on it: 27 straps and 177 vias, no signal net displaced, no resize. The hand-off
  views written from the ECO database (Liberty models, abstract, pins) are identical to
  the committed views of run R16: ``git diff`` showed no change.
- ECO database, ``signoff/addax_vwp_eco.toml --record``: SIGNOFF PASS, 30 checks. Setup
  +98.6 ps at SS, hold +8.5 ps in ``shift`` and +12.1 ps in ``func`` and ``bist`` at FF,
  skew 56.6 ps, clock slew 39.5 ps, static drop 1.61%, 72.68 mW.

Not known, because the machine stopped first: the verdicts of ``signoff/addax_vwp_850.toml``
and of the two ``--release`` runs, the 850 MHz power and drop with the workload at
1.176 ns, the own checks of the ECO database at both clocks, and the worst paths on the
ECO database. The record runs of this run wrote ``runs/signoff.csv`` on the lost machine
only; the committed file keeps run R16's figures. The pictures of the ECO database,
``runs/images/r17_eco_routed.png`` and ``runs/images/r17_eco_clock_tree.png``, were
made from its reports before the stop.

.. image:: images/r17_eco_routed.png
   :width: 400
   :alt: ECO database of run R17, all layers

.. image:: images/r17_eco_clock_tree.png
   :width: 400
   :alt: Clock tree of the ECO database of run R17

What stays open
---------------

The 850 MHz verdicts of this layout; they need the release run from an empty build
folder, which builds the flow's layout again. The 850 MHz configuration cannot end in
SIGNOFF PASS while its locked limits give no workload period for the power and drop
checks (pending rows ``addax_vwp_850:power:*`` and ``addax_vwp_850:ir:*``). The timing
ECO stays out of the chain on the repair crash above.
