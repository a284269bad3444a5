Trial T1: IR ECO and hand-off views on the layout of run R2
==========================================================

Trial T1 ran the IR ECO stage (``make ir-eco IR_ECO_BASE=r2``, ``flow/eco.tcl`` with
``flow/eco_grid.tcl``) and the hand-off views (``make views VIEWS_VARIANT=r2``,
``make views-check``, ``make views-fail-on-bad-input``) on the routed layout of run
R2, kept under the variant name ``r2``, at 4 threads, with the scripts of the commit
that records this trial. Neither stage has yet run on a timing-closed database, which
is where they belong.

IR ECO
------

The drop of run R2 was split by layer with OpenROAD's own grid analysis fed at the
bump points (it gave sign-off's figures), taking each layer's resistance to zero in
turn. At the wave table macro on VDD, M7 carried 1.57% of the 3.48%, since the M8
straps of one rail lie 50 um apart; M6 0.72%, M5 0.50% (the macro's M5 straps stopped
0.3 um short of the second M6 strap), the pin access below M5 about 0.38%, and the
spreading on M8 and M9 0.30%. VSS followed the same pattern.

The stage adds 27 straps and 177 vias, each of a kind that the grid already uses: an
M8 strap of the other rail 1.2 um above each existing M8 strap (halving each rail's
M8 pitch, over the reuse unit and the macro edges), six M8 straps over the south
centre gap, four M9 feeders there from the bumps' M8 straps, seven M5 extensions that
join the macro's M5 straps to the second M6 strap, and an M7 pair over the macro.
Its own check found no signal wire or via within 0.1 um of a new shape on the same
layer, so no net was rerouted; the DEF's nets, components and pins were byte-equal
before and after.

.. list-table:: Virus drop, sign-off ``--only power,ir``
   :header-rows: 1

   * - Rail
     - Run R2
     - After the IR ECO
   * - VDD
     - 3.48% at the wave table pin (65.64, 26.88)
     - 1.42% at ``u_pending/_10071_`` (80.89, 151.47); wave table 1.26%
   * - VSS
     - 2.87% at the wave table pin (65.64, 26.50)
     - 1.61% at the wave table pin (65.64, 26.50)
   * - Worst standard cell
     - 1.81% VDD, 1.97% VSS
     - 1.42% VDD, 1.48% VSS

.. image:: images/t1_ireco_VDD.png
   :width: 300

.. image:: images/t1_ireco_VSS.png
   :width: 300

The maps are ``make ir-eco-maps`` of the trial, scaled with ``magick -resize 400x
-colors 64``. In a further sign-off run of the trial's database grid, routing, LVS,
DRC, parasitics and clocks passed, skew stayed at 64.4 ps and slack moved by at most
0.2 ps; the judged DRC markers stayed at 0, and the stock markers rose by 2,710, all
of one rule (``V7.M8.AUX.2``) that the grid's own M7-to-M8 via already gives. The
clock buffers along the macro edges were the worst cells before the ECO (1.81% and
1.97%) and stood at 0.65% and 1.18% after it, so none was moved. The stage's reroute
path, which shares the timing ECO's routing, was forced once on one net and stopped
in detailed routing for memory; it has not run to the end.

Hand-off views
--------------

``make views`` wrote, from the layout of run R2: the GDS, the LEF abstract (856 pins,
with VDD and VSS as three M9 straps each), the netlist with and without supply pins,
SPEF per corner from OpenROAD's extraction with the platform's rules (one process
model, so the three files are the same extraction), a Liberty model per corner (167
setup, 166 hold and 598 clock-to-output arcs, each written in a session with only
that corner loaded, from the functional constraints without ``set_driving_cell`` and
``set_load``), an SDC per mode and corner with the budgets as numbers, and the pin
order. The clock-to-output tables that ``write_timing_model`` writes left out the
wire to each output pin and missed the block's own timing by up to 49.9 ps at SS, so
each is measured again on the extracted wires.

``make views-check`` compares each model with the block timed under the model's
conditions, with a tolerance of 5 ps: the largest difference was 0.3 ps at every
corner (1,864 values each). ``make views-fail-on-bad-input`` shifts the ``idx_valid``
setup arc of the SS model by 30 ps, and the check fails on that arc alone.

Open in the views: the models carry no on-chip-variation derate, so the block's own
setup and hold constraints at the ports are 25 to 43 ps tighter with sign-off's
derates than the models state; the clock-to-output arcs are the late paths only (the
early path of ``idx_ready`` is 267 ps shorter at SS); ``rst_n``'s bound is not in the
models; only the functional mode has models.
