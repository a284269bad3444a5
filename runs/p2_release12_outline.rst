Run P2: synthesis and placement of release 1.2
==============================================

Run P2 is the first synthesis of the release 1.2 RTL, in which consecutive draws
share a wave, taken through the floorplan and placement to fix the new outline and to
compare placed timing with release 1.1 before routing. It ran ``make floorplan``,
``make outline``, then ``make floorplan``, ``make power-sources`` and ``make place``
again with the outline that ``make outline`` printed, on the RTL of commit 3553fd6,
with the flow at 8 threads. Clocks are ideal at this stage. Placed timing was read
with ``scripts/setup_classes.tcl`` on wires estimated at placement, at SS at the
850 MHz period of 1.176 ns, on this run's ``3_place.odb`` and on the ``3_place.odb``
of run R19 (release 1.1.1, whose layout is release 1.1's).

.. image:: images/p2_placed.png
   :width: 200

Outline
-------

``make outline`` on the floorplan database after the scan swap:

.. code-block:: text

   outline: 46471 cells (8810 flops) of 6938.5 um2 with their scan twins, macros 7261.8 um2
   outline: core (6938.5 + 7261.8) / 0.56 = 25357.7 um2, 90 steps of 2.16 um by 2416 sites of 0.054 um
   outline: die 133.056 x 198.720 um (26440.9 um2), aspect 1.494

The same script on run R19's floorplan database gives 44,621 cells (8,208 flops) of
6,586.9 um² and the outline of releases up to 1.1.1, 131.220 um by 196.560 um, so the
script reproduces the earlier derivation. The new RTL adds 602 flops (the per-lane
slot stores, the state beat register and the slot register, less the draw tags) and
5.3% of cell area. The outline therefore moved. Both edges grew by one step of the
formula (one 2.16 um step in height, 34 sites in width), and the die went from
25,792.6 um² to 26,440.9 um², within the limits' 25,530 to 26,600 um².

What moved with it, all found by query in the same scripts: every macro keeps its
corner or edge, so the north and south rows and the wave table shift with the core
(``u_pending_bank2`` now at x = 84.294 um, ``u_wave_table`` at 59.238, 23.760 um),
the pins spread over the longer edges, and the grid keeps 8 straps on M8 and 6 on
M9, the same count for both rails, with the first strap centred 9.700 um (M8) and
2.732 um (M9) into the core in place of 8.620 and 1.814 um. ``make power-sources``
wrote the new bump feed points into the sign-off settings.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R19 (release 1.1)
     - Run P2 (release 1.2)
   * - Die
     - 131.220 x 196.560 um
     - 133.056 x 198.720 um
   * - Placed instances, taps included
     - 48,198
     - 50,349
   * - Utilization (``make check-floorplan``)
     - 56.4% of 24,727 um² (cells 6,685 um²)
     - 56.4% of 25,362 um² (cells 7,052 um², macros 7,262 um²)
   * - Setup WNS / TNS at SS, 1.176 ns (flow report)
     - -26.5 ps / -2,850 ps
     - -13.0 ps / -822 ps

The floorplan check passed every item on the placed database (outline, utilization,
macros, channels, pins, layers, chains).

Placed setup at SS by endpoint class, mode ``func``, worst slack in ps (the ``bist``
mode gives the same worst path):

.. list-table::
   :header-rows: 1

   * - Class
     - R19
     - P2
   * - ``u_pending/record_space``
     - -15.7
     - -13.0
   * - ``u_pending/record_total[*]``
     - -12.8
     - -12.8
   * - ``u_input/skid_word[*][*]``
     - -26.5
     - -11.2
   * - ``u_descriptors/loaded[*]``
     - -15.0
     - -6.0
   * - ``u_pending/record_valid[*]``
     - -22.1
     - +10.8
   * - ``u_reuse/gen_entry[*].stored_index[*]`` (the loop)
     - +12.6
     - +24.4
   * - ``u_wave_out/wave_data[*]``
     - +29.9
     - +32.4
   * - ``u_allocator/buffer_lane_count[*]`` (new below 60 ps)
     - over 100
     - +44.0
   * - ``u_allocator/buffer_id[*]`` (new below 60 ps)
     - over 100
     - +49.4

No class is worse by more than the placer's own spread, and the worst path is the
same in both, the run-record read pointer's fanout into ``record_space`` in the
pending-batch buffer, which the tree and repair close in every earlier run. The loop
gained 11.8 ps from the loss of the draw tag compares. The new logic (the slot
register lookup, the next-group registers and the state beat) has no endpoint
within 44 ps. No RTL change for timing was called for, and the flow went on with
release 1.1's closure settings.

Not checked in P2: the clock tree, routing, hold, parasitics and every sign-off check;
those come from the release run R20.
