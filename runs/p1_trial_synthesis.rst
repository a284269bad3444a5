Run P1: trial synthesis and placement
=====================================

Run P1 is ``make test`` from a clean clone of commit 4382975 with an empty home
folder, the same path that CI takes: sign-off of lock, design and bench, synthesis,
floorplan, scan swap and stitch, global and detailed placement at ``WINDOW_DEPTH`` 32,
then ``signoff run --early`` on the placed database, the floorplan check and the Vt
count. It passed in 21 minutes. A second placement at depth 48 (flow variant
``depth48``, RTL of commit 111f058) ran beside it for the choice of depth. Clocks are
ideal at this stage, and the slow corner (SS, 0.63 V, 100 C) carries 5% OCV, 30 ps of
setup uncertainty and the 10% derate on the macros.

.. image:: images/p1_placed.png
   :width: 200

Synthesized cells by unit (macros counted once each, clock gates in their unit):

.. list-table::
   :header-rows: 1

   * - Unit
     - Depth 32
     - Depth 48
   * - ``addax_reuse``
     - 9,679
     - 13,480
   * - ``addax_allocator``
     - 8,519
     - 8,513
   * - ``addax_pending`` (with 4 macros)
     - 8,836
     - 8,836
   * - ``addax_wave_out``
     - 6,921
     - 6,921
   * - ``addax_input``
     - 2,636
     - 2,636
   * - ``addax_retire`` (with the wave table)
     - 2,621
     - 2,554
   * - ``addax_triangles``
     - 1,213
     - 1,213
   * - ``addax_return_map`` (with 4 macros)
     - 1,193
     - 1,193
   * - ``addax_descriptors`` (with its macro)
     - 601
     - 601
   * - ``addax_mbist``, clock mux, reset synchronizer
     - 172
     - 172
   * - Total
     - 44,581
     - 48,325

The figures at placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 32
     - Depth 48
   * - Placed instances, taps included
     - 47,297
     - 51,403
   * - Flops, all scan
     - 8,208
     - not counted
   * - Utilization
     - 56.2%
     - 56.2%
   * - Die
     - 130.84 x 196.56 um
     - larger, same aspect
   * - Setup WNS / TNS, slow corner
     - -7.6 ps / -299 ps
     - -21.8 ps / -1,284 ps
   * - Hold WNS before the clock tree
     - -2.2 ps
     - -2.2 ps
   * - SLVT share
     - 20.5% of 43,578 cells
     - not counted

``WINDOW_DEPTH`` stays at 32. A trial of the clock tree and global route on this
floorplan at depth 32, made while the clock scripts were still changing and not
recorded as a run, reached 51,973 instances with taps, after hold repair. That is
the nearest to the planned 50,000 placed cells. Depth 48 adds 3,750 cells
and three times the negative slack, and ends near 57,000 instances.

The worst setup path at depth 32 starts at the run-record read pointer in
``addax_pending``, selects the head draw's slot over 64 records, looks up its loaded
flag in ``addax_descriptors``, decides the descriptor read and ends in the input
stage's skid buffer through ``desc_port_busy`` (-7.6 ps). The head slot and its
loaded flag can be registered a cycle ahead, which removes two 64-way selections
from this path. That is the next RTL change for timing. Both depths are within the
bar of -62 ps (5% of the period) that the trial netlist was held to.

The early sign-off passed lock, placement (taps), constrained (26 items), exceptions
(3) and sdc (33) in every mode and corner. The floorplan check passed on outline
(aspect 1.502), utilization, all ten macros (orientation, edges, site grid, pins
facing the core), the four channels under soft blockages, 854 pins on their edges,
routing layers, and 16 scan chains of 513 flops with none ending on the reset
synchronizer's first stage.

Not checked in P1: the clock tree, routing, hold at the fast corner after repair,
parasitics, and every check of the whole sign-off run.
