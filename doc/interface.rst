Addax-VWP interface
===================

Addax-VWP has three functional links and a completion input. Index fetch sends index
groups and configuration packets on the index/config link. The block sends waves to
the shader dispatcher on the wave link, and triangles to primitive assembly on the
triangle link. The dispatcher reports finished waves on the completion link. This
document gives everything that you can see at these ports and at the control
registers. The design behind them is described in the Addax-VWP specification.


Ports
-----

Budgets are external delays, counted from the mean clock arrival at the block's
registers. An input arrives up to its budget after the rising edge of ``clk``, and
an output is taken by a register outside the block that needs its budget before the
next edge. The budgets hold in the ``func`` and ``bist`` modes. In ``shift`` every
port has 4 ns against ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Port
     - Direction
     - Width
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.25 ns.
   * - ``scan_clk``
     - in
     - 1
     - north
     - Shift clock, 10 ns, used only in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - north
     - Asynchronous, active low, bounded to 1.25 ns into its synchronizer.
   * - ``test_mode``, ``scan_en``, ``bist_en``
     - in
     - 1 each
     - north
     - Static in every mode.
   * - ``scan_in``
     - in
     - 16
     - north
     - 4 ns against ``scan_clk``.
   * - ``scan_out``
     - out
     - 16
     - north
     - 4 ns against ``scan_clk``.
   * - ``idx_valid``
     - in
     - 1
     - west
     - 500 ps
   * - ``idx_data``
     - in
     - 160
     - west
     - 500 ps
   * - ``idx_ready``
     - out
     - 1
     - west
     - 500 ps
   * - ``done_valid``
     - in
     - 1
     - north
     - 500 ps
   * - ``done_wave``
     - in
     - 6
     - north
     - 500 ps
   * - ``wave_valid``
     - out
     - 1
     - east
     - 560 ps
   * - ``wave_data``
     - out
     - 512
     - east
     - 560 ps
   * - ``wave_ready``
     - in
     - 1
     - east
     - 560 ps
   * - ``tri_valid``
     - out
     - 1
     - south
     - 625 ps
   * - ``tri_data``
     - out
     - 128
     - south
     - 625 ps
   * - ``tri_ready``
     - in
     - 1
     - south
     - 625 ps
   * - ``bist_done``, ``bist_fail``, ``irq_error``
     - out
     - 1 each
     - north
     - 500 ps

Every output except ``scan_out`` is driven by a register. Every input is driven by
BUFx2_ASAP7_75t_R and every output loads 10 fF. The module has one parameter,
``WINDOW_DEPTH``, which changes no port.

A transfer on a valid/ready link happens at a rising edge of ``clk`` at which both
valid and ready are high. The sender may raise or lower ``idx_valid`` in any cycle,
and only transfers count. Once the block raises ``wave_valid`` or ``tri_valid``, it
keeps that valid high and its data unchanged until the beat is taken. ``idx_ready``
comes from a register and never depends on ``idx_valid``. It falls while the block's
skid buffer is full, and while the wave link has a backlog or, at a ``TRI_CAP`` of 3
or less, groups are on their way to the loop, with ``wave_ready`` high (the Addax-VWP
specification, section Pipeline), so that index groups wait at the link instead of
inside the block.


Index/configuration link
------------------------

Each transfer carries one 160-bit word, which is either an index group or a
configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:0
     - Payload. In an index group, index 0 (first in API order) is in 31:0,
       index 1 in 63:32, index 2 in 95:64 and index 3 in 127:96.
   * - 133:128
     - Draw slot (index group, descriptor half) or register address (register
       write).
   * - 134
     - End of draw (index group).
   * - 136:135
     - Index count less one (index group).
   * - 137
     - Kind, 0 for an index group and 1 for a configuration packet.
   * - 139:138
     - Configuration operation, 0 for the descriptor's low half, 1 for its high
       half and 2 for a register write. Operation 3 is unknown and an error.
   * - 159:140
     - Reserved, ignored.

Fields that do not belong to the packet's kind or operation are ignored, and so
are the indices beyond the index count.

Index groups and draws
~~~~~~~~~~~~~~~~~~~~~~

A draw is a run of index groups that ends with a group whose end-of-draw bit is
set. The first group after reset, and the first group after an end-of-draw group,
starts a draw, and its slot is the draw's slot. Only triangle lists are accepted,
so each three consecutive indices of a draw, counted across its groups, form a
triangle with its vertices in that order. Configuration packets can come between the
groups of a draw.

Each index becomes a vertex id, the index plus the draw's base vertex modulo 2³²,
and two indices of one draw that are equal name the same vertex.

Descriptors
~~~~~~~~~~~

A descriptor holds the state of one draw in 256 bits. Bits 31:0 are the base
vertex, an unsigned number. The other bits are opaque state that the block passes
to the dispatcher. A descriptor is sent as two configuration packets for one slot,
first the low half (payload = descriptor bits 127:0), then the high half (payload =
descriptor bits 255:128).

A slot is loaded when the high half is written and released when the last group of
the draw that uses it has been read out of the pending-batch buffer. The first
group of a draw waits in that buffer until its slot is loaded.

Registers
~~~~~~~~~

A register write carries the address in bits 133:128 and the data in payload bits
31:0. Payload bits 127:32 are ignored. The registers cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Address
     - Name
     - Reset
     - Function
   * - 0
     - ``TRI_CAP``
     - 128
     - The largest number of triangles in one wave, in payload bits 7:0. Legal
       values are 2 to 128, with payload bits 31:8 zero.
   * - 1
     - ``ERROR_CLEAR``
     - none
     - Payload bit 0 set to 1 clears ``irq_error``. Bits 31:1 are ignored.

A write to any other address, and a write of ``TRI_CAP`` outside its legal values,
sets ``irq_error`` and changes nothing.


Sender rules
------------

Index fetch must keep these rules. Where a rule is broken, the block reacts as the
table states, and it can only hang or give wrong results where the table says so.
``irq_error`` is sticky and falls only on an ``ERROR_CLEAR`` write or a reset.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Rule
     - The sender must
     - Reaction to a breach
   * - 1
     - Send fewer than four indices only in a draw's last group.
     - A short group without end of draw sets ``irq_error`` and is dropped whole.
   * - 2
     - Send whole triangles, so that the index count of a draw is a multiple of 3.
     - ``irq_error`` is set and the partial triangle at the draw end is dropped.
       Its vertices can still take lanes, and the draw end still closes waves as a
       triangle end does. No triangle of that draw then carries end of draw, and a
       wave can be left without triangles. Such a wave is sent if it has lanes, and
       after its report it retires with one triangle beat whose two triangles are
       both invalid (all zero).
   * - 3
     - Name the draw's slot in its first group.
     - Not a breach. The slot bits of later groups are ignored.
   * - 4
     - Send a descriptor's low half and then its high half for one slot, with no
       other descriptor packet between them. Register writes and index groups may
       come between the halves.
     - A low half while another low half is staged sets ``irq_error`` and replaces
       the staged one. A high half with no staged low half, or for another slot
       than the staged one, sets ``irq_error`` and is dropped, and a staged low half
       stays staged.
   * - 5
     - Send a slot's descriptor only after the end-of-draw group of the slot's
       previous draw.
     - A high half for a loaded slot whose owning draw has already ended on the
       link is held, without error, until the slot is released. The input stage
       stops behind it, and ``idx_ready`` falls once the skid buffer is full. If
       the owning draw has not started or not ended on the link, ``irq_error`` is
       set and the descriptor is dropped, low half included.
   * - 6
     - Send descriptors in draw order, each used by exactly one draw.
     - Not detected. Draws take the wrong state.
   * - 7
     - After a draw's first group and before its descriptor is complete, send at
       most 384 further index groups and start at most 48 further draws.
     - Not detected. The link can stop for good.
   * - 8
     - Report only a wave that has been sent (its header transfer completed in an
       earlier cycle) and that has not been reported yet.
     - Any other report sets ``irq_error`` and is ignored. This includes a report in
       the cycle of the header transfer, a report for a zero-lane wave and a second
       report for one wave.
   * - 9
     - Use only configuration operations 0 to 2.
     - Operation 3 sets ``irq_error`` and is ignored.


Wave link
---------

A wave is sent as its state beats, if it has any, then its header, lanes 0 to 15,
and lanes 16 to 31, with no framing. Bit 511 tells the two kinds of first beat
apart: 1 marks a state beat and 0 a header. The two lane beats that follow a header
carry no kind bit. ``wave_valid`` stays high from the header until the third beat
is taken. A state beat is a single transfer, and the next beat can follow it in the
next cycle.

Waves are sent in the order of their ids. Each closed wave takes the next id
modulo 64, and the first wave after reset takes id 0. A wave closed with no lanes is
not sent, so the ids in headers skip its id. When nothing waits ahead of it, a
wave's header comes 5 to 8 cycles after its last index is accepted, as the
Addax-VWP specification, section Latency, states.

Draws and their states
~~~~~~~~~~~~~~~~~~~~~~

Consecutive draws share a wave when the next draw's first group is already in the
block at the previous draw's end (the Addax-VWP specification, section Wave close
rules). While the loop keeps up, this needs at most one cycle between the two groups
on the link. So send the descriptors of a run of draws ahead of its groups. A draw
whose descriptor halves come between it and the draw before starts a new wave. A
wave holds at most one draw of each slot, so a lane's slot names exactly one draw
within its wave. Every draw's descriptor reaches the dispatcher exactly once, in the
wave that holds the draw's first vertex:

* The header carries the latest draw that started in the wave.
* Each earlier draw that started in the same wave is sent as a state beat before
  the header. The state beats of a wave come in the order in which their draws
  started, which is the order of their start lanes.

A wave in which one draw starts, or none, has no state beats. State beats never
come between a header and its two lane beats, and every state beat names the wave
that follows it.

Bind each lane to a descriptor as follows. A lane of slot *s* in wave *w* takes the
descriptor that a state beat or the header of wave *w* gives for slot *s*. If wave
*w* gives none for slot *s*, the lane belongs to a draw that started in an earlier
wave, and it takes the latest descriptor given for slot *s* before wave *w*. Keep
one descriptor per slot, and update it from each state beat and header as it
arrives.

State beat
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - Wave id of the wave that holds the draw's first vertex.
   * - 203:6
     - Zero.
   * - 204
     - One.
   * - 210:205
     - Draw slot.
   * - 215:211
     - Start lane, the lane of the draw's first vertex.
   * - 471:216
     - Descriptor of the draw, descriptor bit *n* in bit 216+\ *n*.
   * - 510:472
     - Zero.
   * - 511
     - One, the state beat kind.

The draw-start fields lie where the header has them, so a state beat is a header
with bit 511 set, no lane count and no lane slots.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - Wave id.
   * - 11:6
     - Lane count, 1 to 32.
   * - 203:12
     - Draw slot of each lane, lane *i* in bits 12+6\ *i*\ +5 to 12+6\ *i*. Lanes at
       or beyond the lane count carry zero.
   * - 204
     - Draw-start valid, set when a draw starts in this wave.
   * - 210:205
     - Draw-start slot of the latest draw that started in this wave.
   * - 215:211
     - Draw-start lane, the lane of that draw's first vertex.
   * - 471:216
     - Descriptor of that draw, descriptor bit *n* in bit 216+\ *n*.
   * - 510:472
     - Zero.
   * - 511
     - Zero, the header kind.

Bits 471:205 are zero when draw-start valid is 0. Lanes of the header's slot below
its start lane cannot occur, since the wave holds one draw of that slot.

Lane beats
~~~~~~~~~~

The second beat carries lanes 0 to 15 and the third lanes 16 to 31. Lane *j*'s
vertex id lies in bits 32(*j* mod 16)+31 to 32(*j* mod 16). Lanes at or beyond the
lane count carry zero, and both lane beats are sent even when the second is all
zero.


Triangle link
-------------

Each beat carries two triangles, triangle 0 in bits 63:0 and triangle 1 in bits
127:64, with triangle 0 earlier in API order. Triangles leave in API order within a
wave, and waves leave in the order of their ids, zero-lane waves included. A wave's
triangles are sent only after its completion report, or at once for a zero-lane
wave, and never before all earlier waves' triangles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits of a triangle
     - Field
   * - 24:0
     - Record, below.
   * - 25
     - Valid.
   * - 31:26
     - Wave id of the triangle's wave.
   * - 63:32
     - Zero.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits of a record
     - Field
   * - 4:0
     - Lane of vertex 0.
   * - 5
     - Wave select of vertex 0.
   * - 10:6
     - Lane of vertex 1.
   * - 11
     - Wave select of vertex 1.
   * - 16:12
     - Lane of vertex 2.
   * - 17
     - Wave select of vertex 2.
   * - 23:18
     - Draw slot.
   * - 24
     - End of draw, set on the draw's last triangle.

Vertices 0, 1 and 2 are the triangle's indices in API order. A wave select of 0
names a lane of the triangle's own wave, and 1 a lane of the wave with the previous
id (id - 1 modulo 64). You must therefore keep a wave's vertex outputs until the
triangles of the wave with the next id have been received.

Each beat carries one word of the wave's triangles. An odd number of triangles
leaves triangle 1 of the wave's last beat invalid, and an invalid triangle is all
zero. Triangle 0 of a beat is always valid.


Completion link
---------------

The dispatcher reports a finished wave by raising ``done_valid`` for one cycle with
the wave's id on ``done_wave``. The link has no ready, and the block can take a
report in every cycle. Reports may come in any order, and the triangles still leave
in wave order. A report that breaks sender rule 8 sets ``irq_error`` and is ignored.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A descriptor write and a draw start on one slot
     - They cannot meet. A draw start needs its slot loaded, and the loaded flag is
       seen from the cycle after the high half is written. The draw start follows
       the write.
   * - A descriptor write and a head read on the descriptor store in one cycle
     - The head read goes first. The write waits a cycle, and its packet stays in
       the input stage meanwhile.
   * - A draw start whose slot already has an index in the open wave
     - The open wave closes after the previous draw's last index, and the new
       draw starts in the next wave. This holds also when the earlier draw of the
       slot has already left the pending-batch buffer and released the slot.
   * - A second draw start in one wave
     - The draw that the open wave's header fields held leaves as a state beat,
       and the new draw takes the header fields. The loop waits while an earlier
       state beat still waits for the wave link.
   * - A return-map write and read on one bank
     - The write goes first, and the read waits a cycle. Triangle order is kept.
   * - Two closes in one group
     - Both waves are sent in order, the second header directly after the first
       wave's two lane beats. The loop waits until a wave buffer is free.
   * - A completion report for the oldest wave in the cycle that its header is
       taken
     - The report breaks rule 8. It sets ``irq_error`` and is ignored, and the
       wave waits for a later report.
   * - A completion report for the oldest wave after its header was taken
     - The wave's done flag is set and its triangles follow. A report for a younger
       wave sets its flag, and its triangles wait for all older waves.
   * - A completion report for a zero-lane wave
     - The report breaks rule 8. It sets ``irq_error`` and is ignored. The wave was
       marked done at close.
   * - A ``TRI_CAP`` write while a wave is open
     - The new value applies from the next triangle end that the loop evaluates,
       which can belong to a group accepted before the write, so the order against
       groups already in the block is free. A wave that already holds as many
       triangles as the new value closes at its next triangle end.
   * - An ``ERROR_CLEAR`` write in the same cycle as a new error
     - The error wins, and ``irq_error`` stays 1.
   * - A high half for a loaded slot
     - As sender rule 5 states. It is held if the slot's owning draw has ended on
       the link, and otherwise it sets ``irq_error`` and is dropped.


Reset
-----

``rst_n`` is asynchronous and active low, and it reaches the logic through a
two-flop synchronizer. Keep ``clk`` running and hold ``rst_n`` low for at least
three clock cycles. Index fetch, the dispatcher and primitive assembly share
``rst_n`` and must reset with the block, because the links carry no framing.
Number the cycles so that cycle 0 ends with the first rising edge of ``clk`` at
which ``rst_n`` is sampled low. Transfers at the edges that end cycles 0 and 1 can
still complete, and the partners' reset discards them. From cycle 2 the ports
behave as the table states.

While the internal reset is active, the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - In reset
   * - ``idx_ready``
     - Low. ``idx_valid`` and ``idx_data`` are ignored.
   * - ``wave_valid``
     - Low. ``wave_data`` is not specified and ``wave_ready`` is ignored.
   * - ``tri_valid``
     - Low. ``tri_data`` is not specified and ``tri_ready`` is ignored.
   * - ``done_valid``, ``done_wave``
     - Reports are dropped without error.
   * - ``irq_error``
     - Low.
   * - ``bist_done``, ``bist_fail``
     - Low, from cycle 3 after ``rst_n`` falls.

Number the cycles after reset so that cycle 1 ends with the first rising edge of
``clk`` at which ``rst_n`` is sampled high. Because ``rst_n`` is asynchronous, that
edge can be one later than the one nearest its rise.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - State
   * - 1 and 2
     - The internal reset is still active.
   * - 3
     - The internal reset has ended. A completion report in this cycle is taken,
       and since no wave has been sent yet, it sets ``irq_error``. ``idx_ready`` is
       still low.
   * - 4
     - ``idx_ready`` is high, and the first group or packet can be accepted at the
       edge that ends this cycle.

The contents of the macros survive a reset, and the block never reads them as valid
after it.


Test and BIST
-------------

The modes and the values of ``test_mode``, ``scan_en`` and ``bist_en`` that select
them are listed in the Addax-VWP specification, section Modes. Change these inputs
only while ``rst_n`` is low, and reset the block after ``shift`` or ``bist`` before
functional use.

In ``shift``, ``scan_clk`` clocks every flop, and chain *i* runs from ``scan_in[i]``
to ``scan_out[i]``. The chains are added after synthesis. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low.

In ``bist`` the test starts in the first cycle in which ``bist_en`` is 1 and the
internal reset is not active, and it runs once. While ``bist_en`` is 1,
``idx_ready``, ``wave_valid`` and ``tri_valid`` stay low, and completion reports
from cycle 4 after reset on are dropped. A report in cycle 3 is taken as in
``func`` and sets ``irq_error``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Behaviour
   * - ``bist_en``
     - 1 runs the test. 0 clears ``bist_done`` and ``bist_fail``.
   * - ``bist_done``
     - Rises when the test ends and stays high while ``bist_en`` stays 1.
   * - ``bist_fail``
     - Valid while ``bist_done`` is high. 1 when any read of any macro returned
       a word other than the expected one.

The test destroys the contents of every macro.
