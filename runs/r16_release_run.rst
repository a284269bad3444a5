Run R16: release run with the leaf buffers brought to their registers
=====================================================================

Run R16 is a release run of commit 7e548b5: ``make -j3 signoff SIGNOFF_ARGS=--record``
from a clean clone with an empty build folder, the lock folder beside it and the flow
pinned at 8 threads (4 for the IR ECO). Its flow differs from run R13's in two steps:
the place stage buffers ``test_mode`` at its pin, which ``buffer_ports`` skips under case
analysis (runs R14 and R15), and the tree stage moves each register leaf buffer that
stands more than 25 um from the centre of its registers to that centre, with the tree
builder's dummy loads, before its branch balance (commit 7e548b5). The IR ECO reads its
drivers to resize from the base sign-off's parasitics. The run started at 03:05 (a first
start of commit 6a254ed at 02:55 was stopped in global placement to take commit 7e548b5);
the tree stage ended at 03:38, global route at 04:15 and detailed routing at 06:35, with
0 violations after its seventh pass. The base database was written at 06:43. A CI run
of commit 7e548b5 shared the machine from 04:15 to 04:43.

The tree stage
--------------

The new step moved 17 leaf buffers, 26 to 64 um, each with its one dummy load: 15 of the
reuse entries' gated branches and the skid buffers' two leaves in the pending unit.

.. code-block:: text

   Clock tree: clkbuf_2_1_0_u_reuse\/gen_entry\[20\].entry_clock moved 64.4 um to its 7 registers on ...
   Clock tree: 17 leaf buffers moved to their registers, farther than 25 um
   Skew balance: 52.2 ps at the slow corner after, from 378.3 to 430.5 ps, 0 buffers out, 3 in front of gates and
     macros, 0 in front of leaves, 0 in front of register pins (new nets unextracted)

On the tree stage's database, a listing of the register clock pins on the estimated
wires at SS (not committed; the flow's wire settings) reads 48.9 ps at the worst leaf,
against 63.1 ps on run R13's tree stage, where the three worst leaves were those of
reuse entries 16, 24 and 20, 62 to 66 um from their registers. The branch balance put
3 buffers in front of gates and macros, against 33 in run R13, since the moved leaves no
longer arrive late: the latest register arrival fell from 437.4 to 430.5 ps.

The base database at 800 MHz
----------------------------

``signoff run signoff/addax_vwp.toml -D variant=base --record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN addax_vwp (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

The base database meets the release's bar: only the static drop stays open, on its
pending row (3.48% on VDD and 2.86% on VSS at the wave table macro). Figures: 47,782
placed cells, 7,067.5 um2 of cells, 376,188 um of wire, 0 router violations, clock slew
39.5 ps at TT (run R13: 60.2 ps), clock skew 56.7 ps (run R13: 77.9 ps), setup +79.6 ps
at SS, hold +9.2 ps at FF in ``shift`` and +12.3 ps in ``func`` and ``bist``, 72.67 mW.
The base database's own checks (skew script): 56.7 ps at SS and 36.4 ps at FF, within
the 70 ps margin.

The worst hold path of each mode at FF (sign-off's reports):

.. code-block:: text

   func   +12.3 ps  u_pending/group_descriptor[131] -> u_allocator/gen_header[0].stored_descriptor[131]
   bist   +12.3 ps  u_pending/group_descriptor[131] -> u_allocator/gen_header[0].stored_descriptor[131]
   shift   +9.2 ps  done_wave[2] (input port) -> u_retire/report_wave[2]

Setup at 850 MHz on the base database
-------------------------------------

``make setup-classes CORE_PERIOD_PS=1176`` on the base sign-off's SS parasitics: worst
slack +5.6 ps in ``func`` and ``bist``, so the highest clock with no negative setup
slack at SS is 854.4 MHz. The 15 ps margin of the specification's Closure section is
missed, by 9.4 ps. The three worst paths:

.. code-block:: text

   +5.6 ps  u_pending/group_indices[82] -> u_reuse/gen_entry[20].stored_index[30] (D)
   +7.7 ps  u_pending/group_indices[82] -> u_reuse/gen_entry[8].stored_index[30] (D)
   +7.7 ps  u_pending/group_indices[82] -> u_reuse/gen_entry[28].stored_index[29] (D)

All three end at registers of reuse entries whose leaf buffers the tree stage moved
(entries 20, 8 and 28). Their capture clock now reaches them over a short leaf wire:
on the worst path the leaf's output reads 16 ps of slew at SS in the flow's final
report, where run R13's leaf read 66 ps at SS on the extracted wires (a listing of the
register clock pins, not committed), and the capture edge comes earlier by about the
delay of the long wire that it no longer has. The late capture that the long wire gave these registers was setup
margin that the paths through the reuse unit's compare tree used. Each of the three also
crosses ``u_reuse/net7607``, a placement buffer's net of 22 loads whose far pins read
284.3 ps of slew at SS (the net nearest the slew limit in the base database's listing),
which costs 130 ps from that buffer's output to the output of the buffer that it drives.

By class, at 1.176 ns at SS (``make setup-classes``, worst slack of each class):

.. list-table::
   :header-rows: 1

   * - Class
     - R10 at 1.176 ns, ps
     - R13 base at 1.176 ns, ps
     - R16 base at 1.176 ns, ps
   * - ``u_reuse/gen_entry[*]`` clock gate enables
     - -52.0
     - +18.2
     - +13.7
   * - ``u_reuse/gen_entry[*].stored_index[*]`` D
     - -25.1
     - +21.9
     - +5.6 (918 endpoints within 60 ps)
   * - ``u_descriptors/loaded[*]`` D
     - -31.7
     - +23.7
     - +27.7
   * - ``u_wave_out/wave_data[*]`` D
     - -14.5
     - +30.6
     - +29.3
   * - ``u_pending`` record writes (gate enables and slots of ``gen_record[*]``)
     - -9.3
     - +28.5 (enables), +43.8 (slots)
     - +48.4 (enables), +32.5 (slots)
   * - ``u_pending/u_pending_bank*`` addr_in
     - -4.1
     - +33.2
     - +38.8

Run R13's figures are run R12's listing, since run R13 built the same base database.
The fix that the worst class points to is in the data path, not the tree: the broadcast
nets of ``u_pending/group_indices[*]`` into the 32 reuse entries' compare trees
(``u_reuse/net7607`` and its like) and the late capture that the leaves no longer give.
No run has tried one.

The IR ECO
----------

The resize listing read no driver within 3% of a slew limit at SS or at TT on the base
sign-off's parasitics, with the clock slew limit of 60 ps at TT for register clock pins
(``Corner SS: 0 drivers to resize``, ``Corner TT: 0 drivers to resize``), and the flow
had buffered ``test_mode`` at its pin, so the ECO found no port without a buffer. It
added its 27 straps and 177 vias over the wave table, displaced no signal net, resized
nothing and routed no net, and wrote the ECO database at 07:20.

.. code-block:: text

   IR ECO: M7 straps at x 64.960 um, displacing 0 signal nets
   IR ECO: 27 straps and 177 vias added
   IR ECO: 0 signal nets displaced:
   IR ECO: 0 drivers to resize

The views
---------

The chain built the views of the ECO database, each Liberty model in a session of its
own. The LEF and the pin list equal release 1.0's; the three Liberty models differ. The
chain has no step that commits views, so a script outside the repository copied the
chain's new models into the clone's ``views/`` at 07:34:51, as soon as the last one was
written. The ECO sign-off at 800 MHz had started a few seconds before, and its
``rebuilt`` check read the FF model before the copy:

.. code-block:: text

   FAIL  rebuilt      4 of 5 items passed, 2 s
           views/addax_vwp_FF.lib: 3676 entries differ from build/views/eco/lib/addax_vwp_FF.lib:
           addax_vwp/bist_done/capacitance (0.5619 against 0.2034), ...
   SIGNOFF FAIL addax_vwp_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels,
     faults, record

The SS and TT models had been copied and passed. Every later sign-off of the ECO
database found the committed models equal to the built ones (``PASS rebuilt 5 of 5``).
The ECO sign-off at 800 MHz was run again by hand with ``--record`` once the 850 MHz
record run had released the record file's lock, on the same database and views.

The ECO database's sign-offs
----------------------------

800 MHz, the second run, ``signoff run signoff/addax_vwp_eco.toml -j 8 --record`` by
hand after the chain's first (started 08:28):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   SIGNOFF PASS addax_vwp_eco: 30 passed; not applicable: antenna, levels, faults, record

800 MHz with ``--release`` (the chain's run, which started after the views were
copied): ``SIGNOFF PASS addax_vwp_eco: 31 passed; not applicable: antenna, levels,
faults``.

Figures of the ECO database at 800 MHz: setup +79.5 ps at SS, hold +8.5 ps at FF in
``shift`` and +12.1 ps in ``func`` and ``bist``, clock skew 56.6 ps, clock slew 39.5 ps at
TT, drop 1.61%, 47,782 placed cells, 72.67 mW, 0 router violations.

The worst hold path of each mode at FF on the ECO database (the second sign-off's
reports). In ``shift`` it is the base database's path, at +8.5 ps against +9.2 ps; in
``func`` and ``bist`` the input path from ``done_wave[2]`` is now the worst as well:

.. code-block:: text

   func   +12.1 ps  done_wave[2] (input port) -> u_retire/report_wave[2]
   bist   +12.1 ps  done_wave[2] (input port) -> u_retire/report_wave[2]
   shift   +8.5 ps  done_wave[2] (input port) -> u_retire/report_wave[2]

850 MHz, the chain's ``signoff run signoff/addax_vwp_850.toml -j 8 --record``:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   OPEN  power        3 of 4 items passed
           period/clk: the workload test=virus runs clk at 1.25 ns, and the mode func signs it off at 1.176 ns
   OPEN  ir           0 of 1 items passed
   SIGNOFF OPEN addax_vwp_850 (not signed off): 28 passed; open: power, ir; not applicable: antenna, levels,
     faults, record

850 MHz with ``--release``: ``SIGNOFF FAIL addax_vwp_850 (not signed off): 29 passed;
failed: power, ir``. A release run allows nothing open, and power and ir are open on
the pending rows of the locked 850 MHz limits, which name the workload without the
bench's 1.176 ns period. Setup +5.5 ps at SS at 1.176 ns (the 15 ps margin missed),
hold +8.5 ps at FF, skew 56.6 ps, clock slew 39.5 ps.

Power and drop at 850 MHz, stand-in: ``signoff run`` of the build copy of the 850 MHz
configuration with the workload at 1.176 ns (``--only power,ir``): 77.14 mW and 1.71%
of drop (11.95 mV) on the ECO database, against 2.4%; 3.69% on the base database.

The own checks
--------------

.. code-block:: text

   OWN CHECKS base: 0 failed             (floorplan, vt-share, skew, scan-sim, reset-sim, workload-power, ir-maps)
   OWN CHECKS eco: 0 failed              (the same, ir-eco-maps, views-check, eco-net-compare)
   OWN CHECKS eco with addax_vwp_850_power: 0 failed   (workload-power, ir-maps, ir-eco-maps at 1.176 ns)

Skew (own script on extracted wires): 56.6 ps at SS and 36.3 ps at FF on the ECO
database. Scan: 16 chains of 513 flops shifted from scan_in to scan_out. SLVT: 20.9%
of 47,782 cells. Views: the FF model within 5 ps of the block at 1,864 values (worst
+0.31 ps, ``wave_data[26]`` clock-to-output fall). The net comparison found no net
whose shapes or rule marks differ (48,152 nets, 1,350 of them clock nets, 5,224 rule
marks in both databases), since the ECO routed nothing.
``make eco-net-compare-fails-on-bad-input``, run by hand on this run's databases after
the chain, failed on each spoiled copy on its one net: ``nets not routed again that lost
or changed rule marks (1): clknet_0_core_clk`` and ``nets not routed again whose shapes
changed away from every routed net (1): bank_lane\[0\]``.

The chain's verdicts
--------------------

``scripts/release_verdicts.sh`` ended the chain with ``RELEASE FAIL``, for three
reasons: the ECO sign-off at 800 MHz that failed ``rebuilt`` (above), the 850 MHz
``--release`` run, and ``build/checks/addax_vwp_850/summary.txt ends without a count of
failed checks``. The own checks at 850 MHz run on the stand-in configuration and write
their summary under its name, ``build/checks/addax_vwp_850_power/``, while the chain's
target named the other folder, so make never saw the file it asked for. The target now
names the folder that the script writes. The verdicts, run again by hand on the same
files with the second ECO sign-off at 800 MHz in place of the first:

.. code-block:: text

   RELEASE: addax_vwp-base: SIGNOFF OPEN (exit status 0)
   RELEASE: OWN CHECKS base: 0 failed
   RELEASE: addax_vwp_eco-rerun: SIGNOFF PASS (exit status 0)
   RELEASE: addax_vwp_eco-release: SIGNOFF PASS with --release (exit status 0)
   RELEASE: OWN CHECKS eco: 0 failed
   RELEASE: addax_vwp_850: SIGNOFF OPEN (exit status 0)
   RELEASE: addax_vwp_850-release: SIGNOFF FAIL with --release (exit status 1)
   RELEASE: OWN CHECKS eco with addax_vwp_850_power: 0 failed
   RELEASE FAIL

``runs/signoff.csv`` holds this run's figures of the base database, of the ECO database
(the second run at 800 MHz) and of the ECO database at 850 MHz.

Pictures
--------

The ECO database, routed, and its clock tree (the flow's own pictures of the eco
variant, scaled to half size). The base database differs from it only by the ECO's
straps over the wave table in the south centre.

.. image:: images/r16_eco_routed.png

.. image:: images/r16_eco_clock_tree.png

What stays open
---------------

- 850 MHz: power and ir open on the pending rows of the locked limits' workload
  misstatement, so no SIGNOFF PASS at 850 MHz, with or without ``--release``.
- 850 MHz setup: +5.5 ps at SS, under the 15 ps margin, at the reuse entries' index
  registers (above). No run has tried a fix.
- The chain commits no views: a release run whose views change needs them copied and
  committed between the views and the ECO sign-offs, which this run did by a script
  outside the repository, and lost once to a race.
- The chain's own checks at 850 MHz were run but not counted by its verdicts (fixed on
  main after this run, not through a run).
