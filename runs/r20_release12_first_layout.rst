Run R20: first layout of release 1.2
====================================

Run R20 is the first layout of release 1.2, in which consecutive draws share a wave:
``make final`` and then ``make -j3 signoff``, without ``--record``, in the working
build folder on the content of commit fb3afd8 (RTL of commit 3553fd6, bench of commit
7fd840a, run P2's outline of 133.056 x 198.720 um), the flow pinned at 8 threads. It
is not the release run: its folder was not empty (synthesis, floorplan and placement
came from run P2), and the hand-off views in the repository were still release
1.1.1's. The flow ran from 00:45 to 02:48 and the sign-off chain from 02:48 to 04:22,
sharing the machine with a CI run and other work.

.. image:: images/r20_eco_routed.png
   :width: 200

Three edits of the working tree touched the run and are stated here. From 03:17 to
04:05 the floorplan settings and the floorplan check held another outline, which
was then taken back (see below), so the ECO database's own floorplan check failed on
the outline alone; run again afterwards on the same database it passed. At 03:28 the
sign-off settings held the feed points of that outline for about a minute; the ECO
database's 800 MHz sign-off run had started at 03:27:53, and its drop figures agree
with those of the 850 MHz run that started later. At 04:05 the setup listing began to
read the extracted wires before the constraints (see below).

The chain's verdicts
--------------------

.. code-block:: text

   signoff/addax_vwp.toml -D variant=vt          SIGNOFF FAIL   27 passed; failed: record; open: ir
   signoff/addax_vwp_eco.toml                    SIGNOFF FAIL   29 passed; failed: rebuilt, record
   signoff/addax_vwp_eco.toml --release          SIGNOFF FAIL   rebuilt, record
   signoff/addax_vwp_850.toml                    SIGNOFF FAIL   29 passed; failed: rebuilt, record
   signoff/addax_vwp_850.toml --release          SIGNOFF FAIL   rebuilt, record
   signoff/addax_vwp_850.toml -D variant=vt      SIGNOFF FAIL   power passed, ir failed (base database, maps
     --only power,ir                                            before the IR ECO; verdict not judged)
   OWN CHECKS vt: 0 failed
   OWN CHECKS eco: 1 failed (floorplan, the outline edit above; passes when run again)
   OWN CHECKS eco with addax_vwp_850: 0 failed

Each failure was expected of this run. ``record`` compares the figures with
``runs/signoff.csv``, which holds release 1.1.1's: the die, the cells, the wire and
the endpoints moved beyond its bounds, and the new figure ``bench_short_draw_waves``
is not in the file; the release run's ``--record`` writes them. ``rebuilt`` compares
the committed views with the ones built here, and the netlist and the outline are new.
No other check failed. The base database is open on its static drop alone, as before.

Figures against run R19
-----------------------

From each run's ``report.json`` and the own checks; ECO database unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.1.1)
     - R20
   * - Die
     - 131.220 x 196.560 um
     - 133.056 x 198.720 um
   * - Placed cells (sign-off and own Vt check)
     - 47,782
     - 50,230
   * - Utilization (sign-off)
     - 58.4%
     - 58.5%
   * - SLVT share
     - 20.9% (20 cells swapped)
     - 20.7% (16 cells swapped)
   * - Hold cells
     - 1,474 (149.4 um²)
     - 1,665 (168.2 um²)
   * - Setup at SS, 800 MHz
     - +98.6 ps
     - +101.4 ps
   * - Setup at SS, 850 MHz
     - +24.6 ps
     - +27.4 ps
   * - Hold at FF
     - +8.5 ps ``shift``, +12.1 ps ``func``
     - +12.0 ps in every mode
   * - Clock skew at SS (sign-off; own script)
     - 56.6 ps; 56.6 ps
     - 75.0 ps; 78.0 ps (margin 70 ps: missed)
   * - Clock slew at TT
     - 39.5 ps
     - 52.4 ps
   * - Router violations, wire
     - 0, 376,188 um
     - 0, 395,350 um
   * - Power (virus, TT), 800 / 850 MHz
     - 72.68 / 77.15 mW
     - 73.25 / 77.76 mW
   * - Drop before the IR ECO, VDD / VSS, 800 MHz
     - 3.48% / 2.86%
     - 3.50% / 2.78%
   * - Drop before the IR ECO, VDD / VSS, 850 MHz
     - 3.69% / 3.03%
     - 3.71% / 2.95%
   * - Drop after the IR ECO, VDD / VSS, 800 MHz
     - 1.43% / 1.61%
     - 1.50% / 1.84%
   * - Drop after the IR ECO, VDD / VSS, 850 MHz
     - 1.52% / 1.71%
     - 1.59% / 1.95%
   * - Short draws (``test=short_draws``)
     - 64 waves, 192 beats
     - 7 waves, 78 beats

The IR ECO added 27 straps and 178 vias and displaced no signal net. The scan chains
hold 550 to 551 flops each (8,810 flops), and the shift simulation, the four-state
reset simulation and the views check passed.

Setup at 850 MHz and the port budgets' reference
------------------------------------------------

The Vt swap read the base database's worst setup at SS at 1.176 ns as +13.2 ps on
``wave_ready`` to the wave output's clock gate enable, swapped 16 cells and stopped at
+14.9 ps, because every cell on that path was already SLVT. The setup listing read
the same. Sign-off read that path at +29.7 ps and the worst at +27.4 ps, on
``u_pending/group_indices[76]`` to ``u_reuse/gen_entry[13].stored_index[0]``.

The difference lies in the own scripts. The port budgets count from the register
whose clock arrival is nearest the mean (``at_mean_arrival`` in the constraints), and
it is chosen from the arrivals that the timer has when the constraints are read. The
Vt swap and the setup listing read the constraints before the extracted wires, so
the chosen register (``u_allocator/gen_buffer[1].gen_lane[4].stored_slot[0]``) sat
43 ps after the mean once the wires were read, and every input budget shrank by as
much. In run R19 the register chosen in this way happened to lie near the mean. Both
scripts now read the wires first. The Vt swap then reads +19.5 ps before the swap,
swaps 14 cells and reaches +27.6 ps, and the listing agrees with sign-off. A change
of the wave output's enable (commit f8ec185), made on the wrong figure, was taken back
together with the outline derived from it.

Clock skew
----------

Skew is 75.0 ps at SS in sign-off and 78.0 ps in the own script, within the 80 ps
limit but over the 70 ps margin, and clock slew rose to 52.4 ps. One pin makes the
difference. The latest register is ``u_reuse/gen_entry[9].stored_lane[1]`` at
437.7 ps against a mean of 382.1 ps, and the next latest,
``u_reuse/gen_entry[25].stored_lane[*]``, is at 412.8 ps. Without that one pin the
registers' skew would be 412.8 - 362.7 = 50.1 ps, and 53.2 ps with the macros.

Window entry 9's gated clock feeds four leaf buffers, and one leaf net spans 85 um of
half-perimeter, from the entry's index flops near the pending-batch macros
(y = 158 um) to its lane flops near the allocator (y = 90 um). At the tree stage the
far end of that leaf had 55.3 ps of estimated slew, over the 55 ps bound of the
balancing script's slew step, which therefore put a buffer of its own
(``clkbuf_balance_1000``) in front of that one clock pin:

.. code-block:: text

   Skew balance: u_reuse/gen_entry[9].stored_lane[1]$_DFF_P_/CLK had 55.3 ps of clock slew, a buffer in front of it

The buffer cured the slew at that pin and added its own delay to it alone, about
25 ps. In run R19 the step placed no buffer. The window entries place their index
and lane flops further apart than in release 1.1, since the draw tag no longer ties
them, so the leaf is longer. The flow's own extraction of the base database
(``6_final.spef``) gives the same 78.1 ps in the own skew script as sign-off's
parasitics, so a fix can be judged on the flow's database.

A trial capped the leaf clusters at 25 um (``CTS_CLUSTER_DIAMETER``) and ran the flow
again from the tree stage in a variant of its own. The tree stage then read 108.9 ps
before its balancing and 73.2 ps after, against 87.5 ps and 57.5 ps in run R20,
already over the margin before routing. The trial was stopped there and the setting
taken back.

.. code-block:: text

   R20:   Skew balance: 87.5 ps at the slow corner before, from 370.6 to 458.1 ps (late arrival)
          Skew balance: 57.5 ps at the slow corner after, from 400.6 to 458.1 ps, 0 buffers out, 53 in front of
          gates and macros, 12 in front of leaves, 1 in front of register pins (new nets unextracted)
   trial: Skew balance: 108.9 ps at the slow corner before, from 361.0 to 470.0 ps (late arrival)
          Skew balance: 73.2 ps at the slow corner after, from 371.6 to 444.9 ps, 1 buffers out, 46 in front of
          gates and macros, 19 in front of leaves, 2 in front of register pins (new nets unextracted)

The skew margin stays open. The fix belongs in the slew step: a leaf whose far end
is slow should be split, so that every pin of it keeps the same number of buffers,
rather than one pin taking a buffer alone. The slew step now does so
(``flow/skew_balance.tcl``). When a buffer drives the slow pin's net, the pins nearer
the slow pin than the driver move to a copy of that buffer, driven from the driver's
own input net. Run again from the tree stage on run R20's placement, the step moved
5 pins of the leaf to a copy of its driver, and the tree stage's balance ended at
57.5 ps as in run R20:

.. code-block:: text

   Skew balance: u_reuse/gen_entry[9].stored_lane[1]$_DFF_P_/CLK had 55.3 ps of clock slew, 5 pins of its net
     moved to a copy of clkbuf_2_3__f_u_reuse\/gen_entry\[9\].entry_clock
   Skew balance: 57.5 ps at the slow corner after, from 400.6 to 458.1 ps, 0 buffers out, 53 in front of gates
     and macros, 12 in front of leaves, 1 in front of register pins (new nets unextracted)

That run had not reached routing when this record was written, so the routed skew
with the new step is not known yet.

Not done in R20
---------------

The views were not committed, since the Vt swap's fix alters the layout and the skew
margin is still missed. The release run of release 1.2 has not been made.
