Run R2: first layout to GDS and the whole sign-off run
=====================================================

Run R2 is ``make final`` of commit cae28e4 (whose flow, RTL and constraints are
unchanged in commit dda6a35) on this machine at 8 threads, from the
same placed database as run R1, followed by ``signoff run signoff/addax_vwp.toml -j 8
--record`` on its GDS and database in all three modes (``func``, ``shift``, ``bist``)
at the SS, TT and FF corners. The testbench and the sign-off
configuration are those of commit dda6a35, and the project's own checks below ran
with the scripts of the commit that records this run. The flow took 106 minutes from the clock tree to GDS,
78 of them in the detailed routing step (21.5 GB at its peak), and sign-off took 12.5
minutes. The
verdict was SIGNOFF FAIL, with 23 checks passed and five failed. Two of the five,
``structure`` and ``crossings``, failed on the configuration and passed once it was
corrected (below). The other three stay open in ``signoff/pending``.

.. image:: images/r2_routed.png
   :width: 300

.. image:: images/r2_clock_tree.png
   :width: 300

Both pictures are the flow's own final report images of this run, scaled down with
``magick -resize 400x -colors 64``. The first shows all layers, the second the clock
tree.

Flow
----

The tree was built for the registers alone, and each macro got a branch of two
buffers, one beside the parent buffer of its nearest register leaf and one at its
clock pin. Repair kept 25 ps of setup margin and 10 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Instances
     - Repair
   * - Clock tree, after repair
     - +25.3 ps
     - +9.8 ps
     - 48,963 before repair
     - 199 cells resized, 5,119 hold buffers (+2.6% cell area)
   * - Global route, after repair
     - +25.3 ps
     - +10.0 ps
     - 54,271
     - 154 cells resized, 3 setup and 160 hold buffers, no overflow
   * - Detailed route and fill
     - +23.0 ps
     - 0 violations
     - 54,271 and 71,591 fill
     - none, 0 router violations

The tree repair placed 5,119 hold buffers, against 2,162 in run R1. The macros are
now clocked 30 to 60 ps earlier than in R1, which takes that much hold from the
paths that start at their outputs; the hold endpoints were not counted by start
point, so this cause is not confirmed. Detailed routing cost 2.3 ps of setup
against global routing, where the trial route had lost 23 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass, lines 99.76% and branches 99.72% without exclusions, mutants 30 of 30
       and 19 of 20 in control (survivor 109)
   * - gatesim
     - pass, all 12 runs on the synthesized and the final netlist from three
       random starts and from all ones (``test=bist`` runs BIST on all ten macros,
       and the wave latency assertion holds in every run)
   * - size, equiv, rtl
     - pass, 44,563 synthesized cells, every output, register and macro input of the
       final netlist proved equal to the synthesized netlist and to the RTL
   * - structure
     - fail, 20 unread inputs ``idx_data[159:140]``, not listed
   * - crossings
     - fail, the entry for ``rst_n`` in the ``shift`` mode matched nothing
   * - placement, macros, grid, routing, drc, lvs
     - pass, 50,542 placed cells, 0 router violations, 0 judged DRC markers on the
       deck's 56 sampled windows
   * - corners, parasitics, clocks, constrained, exceptions, sdc
     - pass, clock skew 64.4 ps at SS (signoff's figure), mean insertion 352 ps at
       SS and 203 ps at FF
   * - slack
     - fail, hold -1.5 ps at FF in ``shift``, one endpoint
   * - electrical
     - fail, slew 0.326 ns at FF against 0.32 ns on 29 pins, in every mode
   * - power
     - pass, 72.67 mW on ``test=virus`` at TT, of which 53.0 mW in the macros
   * - ir
     - fail, 3.48% on VDD and 2.87% on VSS against 2.4%

Setup slack is +23.0 ps at SS in ``func`` and ``bist``. Hold slack is +1.0 ps at FF in
``func`` and ``bist``, and -1.5 ps at FF in ``shift``.

The macro power of 53.0 mW is the Liberty power of each macro, about 2.3 mW each at
one access a cycle, with the specification's macro power (3, 5 and 1 mW) added on
top, as sign-off adds it. The specification meant these figures alone (30 mW for
the ten macros), so this analysis counts about 23 mW of macro power twice. The drop
figures are therefore pessimistic. The locked limit stays as it is, and the
IR row of ``signoff/pending`` states the point.

The configuration was then corrected. ``idx_data[159:140]`` is listed under
``[[allow]]`` as reserved bits of the link, and the ``shift`` entry for ``rst_n`` is
gone, because sign-off searches the ``shift`` mode for crossings no further than its
scan chains. ``signoff run --only structure,crossings`` then passed both (run R2,
``build/signoff/r2_config``).

With the pending list in place, ``signoff run --only
structure,crossings,electrical,slack`` passed the first two and marked the other two
OPEN (``build/signoff/r2_pending``). Run R3 then repeated the whole run on the same
GDS and database with commit c2dca55, and ended in SIGNOFF OPEN: 26 checks passed, and
``ir``, ``slack`` and ``electrical`` are open on the listed items alone, with the
same figures as R2 (the ``record`` check passed against ``signoff.csv``). The three open
items, with their cause and the fix planned for each, stand in
``signoff/pending``:

* the 92-pin net behind a BUFx10 placement buffer in ``u_input``, repaired by the
  flow at the slow corner only, whose slew at FF is 6 ps over;
* the hold path from ``done_wave[4]`` into ``u_retire/report_wave[4]`` in the
  ``shift`` mode, which the flow does not time;
* the static drop at the wave table macro, in the south centre gap.

Static IR maps
--------------

``make ir-maps`` draws each rail from the sign-off run's voltage files, with the bump
feed points as white squares and the fed straps as grey lines. The drop peaks at the
wave table macro's pin (24.4 mV on VDD, 20.1 mV on VSS), and the standard cells
reach 12.7 mV on VDD and 13.8 mV on VSS around it.

.. image:: images/r2_ir_VDD.png
   :width: 300

.. image:: images/r2_ir_VSS.png
   :width: 300

The pictures are the script's output, scaled down with ``magick -resize 500x
-colors 64``.

The project's own checks
------------------------

Each ran on the final database or netlist of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Clock skew over 8,218 register and macro clock pins
     - ``make skew SKEW_PARASITICS=build/signoff/addax_vwp-base/parasitics``
     - pass, 65.4 ps at slow and 45.5 ps at fast on the extracted SPEF
       (registers 64.4 ps, macros 51.8 ps at slow)
   * - Scan shift simulation
     - ``make scan-sim``
     - pass, 16 chains of 513 flops shifted from ``scan_in`` to ``scan_out``
   * - Four-state reset simulation
     - ``make reset-sim``
     - pass on the elaborated RTL and on the final netlist, no control output
       unknown from reset cycle 3 on
   * - Utilization
     - ``check_floorplan.tcl`` on the final database
     - 59.1% of 24,727 um² (cells 7,343 um² with taps, macros 7,262 um², 71,591
       fill cells left out)
   * - SLVT share
     - ``make vt-share``
     - pass, 18.9% of 50,542 cells (LVT 30.3%, RVT 50.8%)
   * - Virus against sustained power
     - ``make workload-power``
     - pass, standard cells 19.58 mW on ``test=virus`` against 8.46 mW on
       ``test=sustained`` at TT with extracted parasitics
   * - Static IR maps
     - ``make ir-maps``
     - drawn, both rails

Each of these checks was also run on a spoiled input, and each failed there as it
must. ``make workload-power-fails-on-bad-input`` measured an idle run in place of the
virus, and ``make ir-maps-fails-on-bad-input`` left out the VSS file and then spoiled
one line of the VDD file (the spoils are made in memory, and the sign-off run's
files stay as they are). ``make skew-fails-on-bad-input`` delayed the clock of
``u_allocator/after_double`` by 12 buffers on a copy of the final database and read
271.8 ps at slow. The scan, reset and floorplan checks fail on their spoiled inputs
in every CI run.

The reset simulation now judges only the control outputs. On the final netlist
``scan_out`` follows the last flop of each chain, which holds unreset data in
functional mode, and is unknown until that flop is first written.
