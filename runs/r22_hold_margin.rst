Run R22: hold margin in shift
=============================

Run R22 starts from run R21's routed layout (variant ``base``, RTL of commit 19100c3)
and reruns the stages from the Vt swap on, with the Vt swap of commit 402d5e0. Run R21
had signed off with +3.6 ps of hold at FF in ``shift`` on the base database and +3.7 ps
on the ECO database, under the 5 ps margin of the specification (section Closure,
Sign-off margins).

Diagnosis
---------

The two paths under the margin were port paths in sign-off's ``shift`` report at FF:

.. code-block:: text

   scan_in[14] -> scan_in_buffer_14/Y (BUFx2_ASAP7_75t_L) -> u_allocator/gen_buffer[1].gen_lane[15].stored_vertex[18]$_DFF_P_/SI   slack 0.0036
   scan_in[13] -> scan_in_buffer_13/Y (BUFx2_ASAP7_75t_L) -> u_allocator/gen_buffer[1].gen_lane[11].stored_vertex[11]$_DFF_P_/SI   slack 0.0040

The Vt swap's hold session had read 10.1 ps in ``shift`` on the same extracted
parasitics. Timed with the ``shift`` constraints as written, in a project OpenROAD
session outside sign-off on the vt database, 7,797 of the 9,079 register clock pins had no rising
arrival at FF (``get_property arrival_max_rise`` gave -INF), and ``report_arrival``
showed only the falling edge of ``scan_clk`` at the flops behind clock gates. With
``scan_en`` held at 1 OpenROAD's STA passes no rising edge through a clock gate whose
test enable is held, as the tree stage's shift hold repair already notes, so the
session timed no hold at those registers and counted the port budgets from another
register's clock arrival. With ``scan_en`` left free, the same session reads 3.65 and
4.04 ps on these two paths, as sign-off does. In ``func`` and ``bist`` every register
was clocked.

Each path has one cell, the port buffer. Swapped to its regular Vt twin (same pins and
outline), the session read 8.39 and 8.79 ps, and the worst hold in ``shift`` at FF
became 8.17 ps.

The change (commit 402d5e0)
---------------------------

``flow/vt_swap.tcl`` leaves ``scan_en`` free under the ``shift`` constraints in all
its sessions, and has two more roles. ``slow`` swaps, on each hold path still below
8 ps at FF, the low Vt data cell nearest the endpoint to its regular Vt twin, where
every path through it keeps 300 ps of setup slack at FF. ``guard`` times the worst
setup slack at SS in each mode before and after these swaps and stops the stage if
they lowered it. ``make vt-guard-fails-on-bad-input`` turns the stage's SLVT swaps
into regular Vt cells and shows the guard stopping:

.. code-block:: text

   Vt swap guard: worst setup 25.4 ps in func at SS before 12 regular Vt swaps, -57.1 ps after
   VT SWAP FAIL: the regular Vt swaps lower the worst setup slack in func at SS from 25.4 to -57.1 ps
   vt guard stopped on regular Vt twins of the SLVT swaps, as it must

``make vt-swap-fails-on-bad-input`` still stops on its spoiled list.

The stage's log:

.. code-block:: text

   Vt swap select: round 1, 1 endpoints below the target, worst 21.0 ps; 12 cells swapped, worst now 25.4 ps
   Vt swap hold: worst hold 6.2 ps in func at FF; 2 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap hold: worst hold 3.6 ps in shift at FF; 2 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap hold: worst hold 6.2 ps in bist at FF; 2 endpoints below 8 ps; 0 swapped cells on them newly excluded
   Vt swap slow: scan_in_buffer_14 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   Vt swap slow: scan_in_buffer_13 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   Vt swap slow: worst hold 3.6 ps before in shift at FF; 2 endpoints below 8 ps; 2 cells swapped to regular Vt, 0 endpoints left; worst hold 8.2 ps after
   Vt swap slow: worst hold 8.2 ps before in func at FF; 0 endpoints below 8 ps; 0 cells swapped to regular Vt, 0 endpoints left; worst hold 8.2 ps after
   Vt swap guard: worst setup 25.4 ps in func at SS before 2 regular Vt swaps, 25.4 ps after
   Vt swap guard: worst setup 25.4 ps in bist at SS before 2 regular Vt swaps, 25.4 ps after

The SLVT swaps are the same 12 cells as in run R21: no swapped cell lay on a hold path
below 8 ps in any mode, now with every register timed in ``shift``.

The runs
--------

``make vt-swap`` and then ``make -j2 signoff SIGNOFF_ARGS=--record`` ran in the clone
that holds run R21's build, on the branch of commit 402d5e0, with the flow pinned at 8
threads; the stamps left synthesis to routing as they were. The IR ECO and the views
followed. The first ECO sign-off run failed on ``rebuilt`` alone: the committed views
were run R21's, and the rebuilt Liberty models differ at ``scan_in[13]`` and
``scan_in[14]`` (8 entries each, for example the FF setup constraint of
``scan_in[14]`` 155.75 against 151.19 ps). The chain was stopped, the views were
committed (4255bf0), and the ECO and 850 MHz runs were made again by the same make
command on that commit. The base database's run, its own checks and the 850 MHz
drop run of the base database are those of the first make command, on commit 402d5e0,
whose flow and sign-off inputs equal those of 4255bf0 apart from the committed views,
which the base database's run does not compare (its ``rebuilt`` check is N/A).

The verdicts, as ``scripts/release_verdicts.sh`` printed them at the end of the make
command, and the sign-off lines:

.. code-block:: text

   signoff/addax_vwp.toml -D variant=vt --record    SIGNOFF OPEN   27 passed; open: ir
   signoff/addax_vwp_eco.toml --record              SIGNOFF PASS   30 passed
   signoff/addax_vwp_eco.toml --release             SIGNOFF PASS   31 passed
   signoff/addax_vwp_850.toml --record              SIGNOFF PASS   30 passed
   signoff/addax_vwp_850.toml --release             SIGNOFF PASS   31 passed
   RELEASE: OWN CHECKS vt: 0 failed
   RELEASE: OWN CHECKS eco: 0 failed
   RELEASE: OWN CHECKS eco with addax_vwp_850: 0 failed
   RELEASE DONE: every sign-off run passed or is open only on pending rows, every --release run passed, and every own check passed

The base database is open on its static drop alone (3.50% on VDD and 2.78% on VSS at
800 MHz), which the IR ECO mends. The base database at 850 MHz, run for the drop maps
before the IR ECO (``--only power,ir``), fails on its drop alone (3.71% and 2.95%), as
in run R21. The own checks of the ECO database include the views check (every model
value within 5 ps of the block, worst +0.33 ps) and the ECO net compare (0 nets with
other shapes).

Figures against run R21
-----------------------

From each run's ``report.json`` and the own checks; ECO database unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - Hold at FF, base database
     - +3.6 ps ``shift``, +6.2 ps ``func`` and ``bist``
     - +8.2 ps in every mode
   * - Hold at FF, ECO database
     - +3.7 ps ``shift``, +6.2 ps ``func`` and ``bist``
     - +8.2 ps in every mode
   * - Setup at SS, 800 / 850 MHz
     - +99.3 / +25.3 ps
     - +99.3 / +25.3 ps
   * - Cells swapped to SLVT / to regular Vt
     - 12 / 0
     - 12 / 2
   * - SLVT share
     - 18.6%
     - 18.6%
   * - Clock skew at SS, sign-off; own script at SS and FF
     - 52.2 ps; 52.2 and 34.8 ps
     - 52.2 ps; 52.2 and 34.8 ps (base), 52.3 and 34.9 ps (ECO)
   * - Placed cells, hold cells
     - 51,076, 1,976
     - 51,076, 1,976
   * - Power (virus, TT), 800 / 850 MHz
     - 73.07 / 77.56 mW
     - 73.07 / 77.56 mW
   * - Standard-cell power, virus against ``test=sustained``
     - 19.97 against 8.88 mW
     - 19.97 against 10.86 mW
   * - Drop after the IR ECO, VDD / VSS, 800 / 850 MHz
     - 1.50 / 1.84%, 1.59 / 1.95%
     - 1.50 / 1.84%, 1.59 / 1.95%
   * - Router violations, wire
     - 0, 395,695 um
     - 0, 395,695 um

The ``test=sustained`` power rose because that run now ends with the streams of new
vertices at ``TRI_CAP`` 2 to 4 (run F4); the virus run and its power are unchanged.

The layout pictures of the ECO database are those of run R21 (``images/r21_eco_routed.png``
and ``images/r21_eco_clock_tree.png``): drawn from run R22's ``final_all`` and
``final_clocks`` pictures in the same way, they differ from them in no pixel
(``compare -metric AE`` gives 0), since the two swaps change only implant layers.

Not met or not run
------------------

* The base database's static drop stays over the limit; the IR ECO is its fix, as in
  every release.
* Synthesis to routing were not rerun for the sign-off runs: the stages are run R21's,
  whose inputs are unchanged.

A second build
--------------

``make views`` ran from a clean clone of commit 9c1ce3a with an empty build folder,
the flow pinned at 8 threads, from 00:50 to 03:36. The flow's stages repeated
run R21's byte for byte: ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.v`` and
``6_final.def`` of variant ``base`` have the same MD5 sums in both builds, and the
detailed router gave the same violation counts in each pass (15,951, 2,213, 1,523,
22, 7, 7, 0). The Vt swap chose
the same cells (``swaps.txt``, ``slow.txt`` and ``exclude.txt`` equal), the ``vt``
and ``eco`` databases (``6_final.odb``, ``.v``, ``.def``) have the same MD5 sums as
run R22's, and the hand-off views written from them, ``addax_vwp.lef``,
``addax_vwp_pins.csv`` and the SS, TT and FF Liberty models, equal the committed
views of commit 4255bf0 byte for byte (``cmp``). No sign-off run was made on this
second build.
