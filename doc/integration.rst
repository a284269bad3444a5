Addax-VWP integration notes
===========================

Addax-VWP is hardened flat as ``addax_vwp`` and placed four times on the chip, once
in the front end of each shader engine. This note gives what you need to place,
connect, clock, power and test a copy. The behaviour at the ports is given in the
Addax-VWP interface, and the design in the Addax-VWP specification.


Outline and pins
----------------

The block is a rectangle of 1.5:1 with its long edges west and east. The die is
133.056 um by 198.720 um (26,441 um²) with the core at (1.296, 2.160) to
(131.760, 196.560) um, fixed in the flow at the RTL freeze of release 1.2 (the
Addax-VWP specification, section Area and outline). Releases up to 1.1.1 had a die
of 131.220 um by 196.560 um. The LEF abstract among the hand-off views
is the reference.

Each link has its pins on the edge that faces its partner.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Edge
     - Pins, in order
     - Direction of order
     - Layers
   * - West
     - ``idx_valid``, ``idx_data[0]`` to ``idx_data[159]``, ``idx_ready``
     - south to north
     - M4 and M6, alternating
   * - East
     - ``wave_valid``, ``wave_data[0]`` to ``wave_data[511]``, ``wave_ready``
     - south to north
     - M4 and M6, alternating
   * - South
     - ``tri_valid``, ``tri_data[0]`` to ``tri_data[127]``, ``tri_ready``
     - west to east
     - M5 and M7, alternating
   * - North, west half
     - ``done_valid``, ``done_wave[0]`` to ``done_wave[5]``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``bist_en``, ``scan_in[0]`` to ``scan_in[15]``
     - west to east
     - M5
   * - North, centre
     - ``clk``
     - at the centre of the edge
     - M5
   * - North, east half
     - ``scan_clk``, ``scan_out[0]`` to ``scan_out[15]``, ``bist_done``,
       ``bist_fail``, ``irq_error``
     - west to east
     - M5

The pins of a group are spread evenly over the free part of the edge between the
macro rows, each on a track of its layer. The flow places them by name, so the
order above holds for every copy. A mirrored copy reverses the order along the
mirrored axis, so place copies so that each link still faces its partner.


Clocks and timing budgets
-------------------------

``clk`` is the core clock and enters at the centre of the north edge. Its period is
1.25 ns in the 800 MHz part and 1.176 ns in the 850 MHz part, and one layout serves
both (see the Addax-VWP specification, section Speed grades).
``scan_clk`` is the shift clock at 10 ns and is used only while ``test_mode`` is 1.
One tree inside the block drives every register and macro clock pin behind the test
clock mux.

Every port budget counts from the mean clock arrival at the block's registers. In
the ECO database the block's own tree takes ``clk`` from the pin to its register and
macro clock pins in 358.7 ps on average at SS and 204.5 ps at FF (own skew script
on the base database's extracted wires, run R21, since the IR ECO moves no cell), and
the timing models count from the pin, so
they include it; the chip's tree balances to the pin with the models' arcs. The
constraint views write each budget as a number against the clock at the pin. The
budgets assume that a BUFx2 drives each input and that each output sees 10 fF, so a
weaker driver or a larger load uses up margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay, ps
     - Output delay, ps
   * - ``idx_*``, ``done_*``, status outputs
     - 500
     - 500
   * - ``wave_*``
     - 560
     - 560
   * - ``tri_*``
     - 625
     - 625
   * - Every port in the ``shift`` mode, against ``scan_clk``
     - 4,000
     - 4,000

The budgets stay in ns at both speed grades. ``rst_n`` is asynchronous and enters a
two-flop synchronizer. Its path into the block is bounded to one core cycle.


Reset and partners
------------------

Index fetch, the shader dispatcher and primitive assembly share ``rst_n`` with the
block and must reset with it, because the links carry no framing. Hold ``rst_n`` low
for at least three cycles of ``clk``. The dispatcher must accept state beats ahead
of a header, keep one descriptor per slot, and bind each lane by its slot and wave
as the Addax-VWP interface, section Wave link, states. Primitive assembly must
keep a wave's vertex outputs until it has received the next wave's triangles,
because a triangle can name the previous wave's lanes. Completion reports may name
only waves whose header was taken in an earlier cycle.

Index fetch must expect ``idx_ready`` to fall for a cycle or more while the wave link
has a backlog and ``wave_ready`` is high. The block then holds index groups at the
link instead of queueing them behind the wave link, and the stream runs at the wave
link's pace or below it (the Addax-VWP specification, section Rate).


Power
-----

The block has signal routing on M1 to M7. M8 and M9 carry the chip's supply from
its bump array. Each rail has straps on both layers at a 50 um pitch, VDD and VSS
interleaved 25 um apart, and a bump sits where two straps of the same rail cross.
The flow centres an even number of straps on the core in each direction, so both
rails have the same number of straps across the block. When you place a copy, align
its M8 and M9 straps with the chip's pattern at that offset, and put bumps only at
same-rail crossings above the block.

The supply pins of the abstract are the block's M8 and M9 straps of each rail
(``VDD`` and ``VSS``), where the chip's bumps reach it; the pin order file lists them
with the edge ``area``. The IR ECO added M8 straps of the other rail beside each
existing one, M8 and M9 straps over the wave table in the south centre and M7
straps over that macro; they lie inside the block and need nothing from the chip.

The block's own static drop at 1.25 times the power-virus power must stay within 3%
per rail, measured with the bumps above it as the supply. That share covers the
block's grid from the bumps down. In the ECO database the drop at virus power is
1.50% on VDD and 1.84% on VSS at 800 MHz and 1.59% and 1.95% at 850 MHz (sign-off,
run R21), so 1.88% and 2.30%, and 1.99% and 2.44%, at 1.25 times virus power; the figures count the specification's macro
power on top of each macro's Liberty power, about 23 mW of macro current twice. The
drop in the package and the bump array outside the block comes on top and is the
chip's.


Test
----

The modes are set by the static inputs ``test_mode``, ``scan_en`` and ``bist_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clock
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk``
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk``

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
balanced within one flop (513 flops each at the current netlist). Each chain holds
the flops of one column of the core, and once the clock tree is built its flops are
ordered by the leaf of the tree that clocks them, so the chain order is a property of
the layout: take it from the hand-off netlist, not from the RTL. The chains invert
at every flop, because the kit's scan flop has only an inverting output, so count
the inversions from the chain table of the hand-off netlist. The memory BIST runs
March C- on all ten macros in 2,818 cycles of ``clk`` and reports on ``bist_done``
and ``bist_fail``. Reset the block after BIST before functional use.

In functional mode each ``scan_out[i]`` follows the last flop of its chain, which
holds data and has no reset. It is therefore unknown in a gate-level simulation of
the block until that flop is first written, and it toggles with that flop. Leave
``scan_out`` unread outside the ``shift`` mode.


Hand-off views
--------------

``make views`` writes the views of the ECO database into ``build/views/eco``; the
LEF abstract, the three Liberty models and the pin order are also kept in the
repository under ``views/``, and the ECO database's sign-off holds those copies to a
fresh build.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - What it is
   * - ``addax_vwp.gds``
     - The layout, streamed by the flow with the kit's cells and the macros
   * - ``views/addax_vwp.lef``
     - Abstract: outline, signal pins, the M8 and M9 supply straps as pins, and
       obstructions on M1 to M9
   * - ``views/addax_vwp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, each
       written in a session with only its corner loaded, from the functional
       constraints without ``set_driving_cell`` and ``set_load``, on the block's
       extracted wires. They carry no derates and count from the clock port at zero
       slew.
   * - ``addax_vwp.v``, ``addax_vwp.pg.v``
     - The netlist, without and with supply pins
   * - ``spef/addax_vwp_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of each corner, extracted with the kit's rules
   * - ``sdc/addax_vwp_MODE_CORNER.sdc``
     - The constraints of each mode (``func``, ``shift``, ``bist``) at each corner,
       with the port budgets written as numbers from the clock arrival at the
       block's registers, and no path into any tool's installation. The core
       clock's period comes from ``CORE_PERIOD_PS`` (1176 for the 850 MHz part)
       and is 1,250 ps without it
   * - ``views/addax_vwp_pins.csv``
     - Pin order read from the database: pin, direction, use, edge, order, layer,
       centre and size of each pin

``make views-check`` times the block at each corner under the model's own
conditions and compares each model's setup, hold and clock-to-output figures at the
port registers with it, within 5 ps.


Open items
----------

- Each port buffer stands at its pin, and none of the ten nets nearest the slew limit
  at SS is a port net (run R19); the budgets still assume a BUFx2 at each input, and a
  weaker driver at the chip uses up margin.
- The block holds 1,976 hold cells (200.1 um², run R21), and in run R19 1,008 of the
  1,366 scan steps between clock leaves passed one: the derates on the parted part of the two
  clock paths need them. A chain order that spares them is not in the flow; each is
  paid for at every instance of the block.
- The drop figures count the macro power twice, as above.

