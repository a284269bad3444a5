Addax-VWP flow
==============

The flow builds the block from its RTL to the two databases that are signed off,
with make. It runs the OpenROAD flow scripts (``FLOW_HOME``) with the settings in
``flow/``, and the project's own scripts in ``flow/`` and ``scripts/``. Every stage
writes into ``build/``, and each reruns only when the content of its inputs changes.
The flow runs with 8 threads, so that two runs of one stage give the same database.


Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Variant
     - What it holds
   * - ``base``
     - The flow's layout to GDS, closed at the 850 MHz period of 1.176 ns.
   * - ``vt``
     - The base database. The cells of the slowest paths of ``base`` are swapped to
       their SLVT twins, without moving a cell or a wire.
   * - ``eco``
     - The ECO database, handed over. The IR ECO adds supply straps and vias on
       ``vt``, port buffers and stronger drivers.

``signoff/addax_vwp.toml`` signs off the base database at 800 MHz, and
``signoff/addax_vwp_eco.toml`` and ``signoff/addax_vwp_850.toml`` sign off the ECO
database at 800 MHz and 850 MHz.


Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``,
       ``make route``, ``make final``
     - The flow's stages to GDS, variant ``base``.
   * - ``make vt-swap``
     - The Vt swap (``flow/vt_swap.mk``). On sign-off's extracted parasitics of
       ``base`` it swaps the low and regular Vt cells of the paths below 22 ps of
       setup slack at SS at 1.176 ns to their SLVT twins, which have the same pins
       and outline. It leaves out any swapped cell on a hold path below 8 ps at FF
       in any mode, swaps one low Vt cell on each hold path still below 8 ps to its
       regular Vt twin where setup allows, stops if that lowers the worst setup
       slack at SS, and writes variant ``vt``.
       ``make vt-swap-fails-on-bad-input`` and ``make vt-guard-fails-on-bad-input``
       show that the stage stops on a swap list that does not match the database and
       on regular Vt swaps that cost setup.
   * - ``make eco``
     - The IR ECO on the base database (``IR_ECO_BASE``, default ``vt``). It adds
       supply straps and vias where the virus drop maps show drop, port buffers
       where an input port meets logic directly, and stronger drivers where the
       base sign-off's parasitics show a load within 3% of a slew limit
       (``build/eco/resizes.txt``), and writes variant ``eco``. It then runs
       ``make eco-net-compare``.
   * - ``make eco-net-compare``
     - Compares the base and ECO databases net by net (shapes and rule marks). It
       fails on any rule mark, on a clock net changed outside the rerouted nets, and
       on any other changed net more than 5 um from them, and names the signal nets
       that the router rewired within that reach.
   * - ``make ir-eco-maps``
     - Draws the drop maps before and after the IR ECO on one scale.
   * - ``make views``, ``make views-check``, ``make views-commit``
     - The hand-off views of a routed variant (``VIEWS_VARIANT``, default ``eco``)
       into ``build/views/``: GDS, LEF, netlists, SPEF, a Liberty model per corner,
       an SDC per mode and corner, and the pin order. The check compares each model
       with the block's own timing. ``views-commit`` copies the LEF, the Liberty
       models and the pin order into ``views/``.


Release run
-----------

``make signoff`` is the release run. It builds the flow's layout to GDS, extracts it
in a sign-off run of the parasitics check alone, runs the Vt swap and signs the base
database off at 800 MHz. It then runs the IR ECO and the hand-off views, and signs
the ECO database off at 800 MHz and at 850 MHz, each plainly and with
``--release``. It measures power and drop of the base database at 850 MHz
(``make signoff-850-vt``) for the maps before the IR ECO, runs the own checks at both
clocks, and prints each verdict (``scripts/release_verdicts.sh``), ending in its pass
line or naming each miss.

``SIGNOFF_ARGS=--record`` records the base, ECO and 850 MHz runs into
``runs/signoff.csv``. ``make -j3 signoff`` runs up to three steps side by side, and a
run from a clean checkout takes about three hours. The 850 MHz steps can be run
alone with ``make signoff-850``, ``make signoff-850-release``,
``make signoff-850-vt`` and ``make own-checks-850``.


Own checks
----------

The own checks cover what the sign-off command does not measure.
``scripts/own_checks.sh [--clock-only] VARIANT RUN CONFIG [BEFORE]`` runs them on one
signed database, at the period that the configuration's modes give, and writes a
summary into ``build/checks/``. ``--clock-only`` runs only the checks whose result
depends on the clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it checks
   * - ``make check-floorplan``
     - Outline, utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed database against the floorplan.
   * - ``make vt-share``
     - The SLVT share of the final cells.
   * - ``make skew``
     - Clock skew and insertion delay over every register and macro clock pin at
       both corners. ``SKEW_PARASITICS`` names a sign-off run's extracted
       parasitics.
   * - ``make scan-sim``
     - A shift simulation of every scan chain on the newest netlist.
   * - ``make reset-sim``
     - A four-state simulation in which no control output may be unknown after
       reset, on the RTL and the newest netlist.
   * - ``make bist-faults``
     - March C- on the RTL and the newest netlist, once without a fault and once
       with a stuck bit planted in each of the ten macros (``+bist_fault`` of the
       macro simulation models). ``bist_fail`` must stay 0 without a fault and rise
       under each.
   * - ``make workload-power``
     - Standard-cell power of the virus and sustained runs on the final netlist,
       with extracted parasitics.
   * - ``make ir-maps``
     - Static IR maps of each rail from a sign-off run, with the bump feed points.

Each own check has a target that shows it failing on a spoiled input, named
``*-fails-on-bad-input``, ``check-fails`` or ``views-fail-on-bad-input``.


Listings
--------

These targets write listings for the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Listing
   * - ``make slew-nearest``
     - The ten nets nearest the slew limit at each corner, on a sign-off run's
       extracted wires.
   * - ``make hold-buffers``
     - The hold cells by the pins they delay, with the scan steps between clock
       leaves.
   * - ``make scan-step-skew``
     - The scan steps by clock skew and by the clock term of their hold check
       at FF.
   * - ``make setup-classes``
     - The setup endpoints by class at SS with the worst three paths, and the
       highest clock without negative slack (``CORE_PERIOD_PS`` sets the period).


Tests and CI
------------

``make test`` is what CI runs: sign-off of the lock, design, bench, coverage and
mutants, synthesis, placement, the early sign-off on the placed database, the
floorplan check, the SLVT count, the scan shift and four-state reset simulations,
and the proof that these own checks fail on spoiled inputs. The layout checks need
the routed database and run outside CI. ``make model`` runs the Murphi models
(``protocol/``), outside CI.

The testbench and the own check benches (scan shift, reset, workload power) make
their stimulus themselves from the test name and seed on their command line, so the
project keeps no test input files, and there is no ``tests/cases/`` or
``tests/fixtures/`` folder.
