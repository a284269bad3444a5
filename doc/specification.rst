Addax-VWP specification
=======================

Addax-VWP is the vertex wave packer in the geometry front end of the GPU. It takes
the index stream of each draw from index fetch, four 32-bit indices a cycle, and
packs the vertices that these indices name into waves of 32 lanes for the shader
dispatcher. A new vertex takes the next lane of the open wave, and an index that a
recently packed vertex already covers reuses that vertex's lane. Each closed wave
goes to the dispatcher as a header and two lane beats. The block keeps the
triangles of every wave in flight as triples of lanes, and when the dispatcher
reports a wave done, it sends that wave's triangles to primitive assembly in API
order, up to two a cycle.

The block is hardened flat as one level, ``addax_vwp``, in ASAP7 at 800 MHz, and
the same layout also serves an 850 MHz part (see Speed grades). The chip has four
shader engines, and each front end holds its own copy of the block.
This specification is the reference for the design. Everything that you can see at
the ports and registers is given bit by bit in the Addax-VWP interface, and this
document refers to it rather than repeating it.

The size of the block is set by one parameter, ``WINDOW_DEPTH``, the number of
recent vertices that the reuse unit compares against. It may take a multiple of 4
from 24 to 48, and trial synthesis set it to 32 (see Area and outline). A deeper
window raises reuse, not the cycle rate.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``addax_input``
     - Two-entry skid buffer on the index/config link, packet decode, descriptor
       half staging, control registers and error flags.
   * - Pending-batch buffer
     - ``addax_pending``
     - FIFO of 512 index groups in four macros, 64 draw run records in flops, and
       the head, which waits until its draw's descriptor is loaded.
   * - Descriptor store
     - ``addax_descriptors``
     - One macro of 64 draw states, with a loaded flag per slot, read once at each
       draw start.
   * - Reuse unit
     - ``addax_reuse``
     - The window of ``WINDOW_DEPTH`` recent vertices, four compares per entry, the
       six compares between the indices of a group, and the hit encoding.
   * - Allocator
     - ``addax_allocator``
     - Lane counter, close decision, the open wave's slot register, the crossbar
       from four indices to 32 lanes, and two wave buffers with their header fields
       and a draw slot per lane.
   * - Wave output
     - ``addax_wave_out``
     - Sends the state beats of each wave's earlier draws, then its header and two
       lane beats.
   * - Triangle builder
     - ``addax_triangles``
     - Forms lane triples in index order and stages two records a word.
   * - Return map
     - ``addax_return_map``
     - Circular buffer of 1,024 words in four macros.
   * - Retire unit
     - ``addax_retire``
     - Wave table, done flags, in-order retirement and the triangle output.
   * - Memory BIST
     - ``addax_mbist``
     - March C- on all ten macros in parallel at core clock.
   * - Wrappers
     - ``addax_sram_256x64``, ``addax_sram_64x256``, ``addax_sram_64x28``,
       ``addax_clock_gate``, ``addax_clock_mux``, ``addax_reset_sync``
     - Every macro, clock gate, the test clock mux and the reset synchronizer
       stand behind these.

Index fetch sends groups of up to four indices on the index/config link, and the
same link carries configuration packets. The input stage writes each index group
into the pending-batch buffer and keeps configuration packets for itself. It stages
descriptor halves and writes whole descriptors into the descriptor store, and it
writes the control registers.

The head of the pending-batch buffer is read when its draw has already started or
when its draw's slot is loaded. At a draw's first group the descriptor store is read
as well. Two descriptor registers keep the descriptors of the draws between the
read and the loop in draw order, so a draw start can follow another every cycle,
and the latest gives the base vertex of its draw's later groups. The group then
enters the loop that the reuse unit and the allocator form together. The loop
resolves each index against the window, gives each new vertex a lane, inserts the
new vertices into the window, and decides where waves close. Consecutive draws
share a wave, one draw of each slot at most. The allocator writes the lanes and
their draw slots into a wave buffer, and the wave output sends each closed wave on
the wave link, with a state beat ahead of the header for each draw but the latest
that started in the wave.

The triangle builder turns each complete triangle into a record of three lanes and
writes the records into the return map. At each close the retire unit writes the
wave's place in the return map into the wave table. When the dispatcher reports the
wave done, the retire unit sets the wave's done flag and, in wave order, reads the
wave's words out of the return map onto the triangle link.


Pipeline
--------

Cycles are counted from cycle 0, the cycle in which a group is accepted on the
index link (``idx_valid`` and ``idx_ready`` are high at the rising edge that ends
cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - The group is on the link. If the skid buffer is empty and the pending-batch
       buffer can take the group, it is decoded and written into its bank pair at
       the end of this cycle (the skid bypass). Otherwise it enters the skid buffer
       and is written from there later.
   * - 1
     - The head read is issued to the bank pair that holds the group. The
       descriptor store read is issued if the group starts a draw.
   * - 2
     - Read data arrives, the base vertex is added, and the group is registered
       into the loop input register, from which it is replicated toward the window.
   * - 3
     - The loop (compare, hit and neighbor resolution, lane assignment, window
       insert and close decision).
   * - 4
     - Crossbar write into the wave buffer, triangle records staged. A state beat
       made in the loop is registered on ``wave_data``.
   * - 5
     - Header registered on ``wave_data``, ``wave_valid`` high.

Group *k* is stored in bank pair *k* mod 2 at address (*k*/2) mod 256. Pair 0 is
``u_pending_bank0`` and ``u_pending_bank1``, pair 1 the other two, and each pair
holds a whole group in one 128-bit word. In a steady stream the group being written
and the head being read lie in different pairs. When a write and the head read meet
on one pair, the write goes first and the head read waits a cycle. After this
bank-pair bubble the occupancy stays odd while both sides move every cycle, so
writes and reads keep to different pairs.

The skid bypass exists for the double close, where one group closes two waves and
the second header must follow the first wave's two lane beats. Without the bypass
every group would spend cycle 0 in the skid buffer, the first header would come in
cycle 6 and the second in cycle 9, beyond the limit of 8 cycles. The bypass costs a
path from the west input pins into the pending-batch macros within one cycle, which
the port budgets below allow for.

``idx_ready`` is a register, low in reset. It is high when the skid buffer is not
full and no hold for the wave link applies (see Latency). There are two holds. One
applies while a state beat or a second closed wave waits, and the other, at a
``TRI_CAP`` of 3 or less, while a group is on its way to the loop. Neither applies
while ``wave_ready`` is low, and the second not while the loop waits for wave ids
or return-map words. The dispatcher then holds the waves back, and the
pending-batch buffer takes the groups. The loop stalls from registered state only, so no stall signal enters the
one-cycle loop. It stalls when more than 60 wave ids are held (see Waves in flight),
when more than 1,018 return-map words are in use, counting those still in staging,
when no wave buffer is free for the open wave, for a draw start that would make a
state beat while another state beat waits, and for one cycle after a double close, because the wave table takes the
second close of that group a cycle late. A
wave opened by a close inside a group may find its buffer still sending the wave
before it. Its first lanes then wait in the crossbar registers until the buffer is
free, and the loop waits with them.


The window and its hit rules
----------------------------

The window holds ``WINDOW_DEPTH`` entries, filled in circular order with the new
vertices of each group in API order. Each entry holds a valid bit, the 32-bit index,
the 5-bit lane and a 2-bit wave tag.

A draw start clears the window. Every entry becomes invalid at the end of the loop
cycle of the draw's first group, apart from the entries that this group inserts,
and the first group's compares against the window are masked. An index hits an
entry when the entry is valid and the index is equal. Entries of an earlier draw
can never hit, which matters because a slot is reused as soon as its previous draw
has left the pending-batch buffer, and the new draw can repeat the old indices with
another base vertex. Nothing is lost by the clear, since an index of one draw never
names a vertex of another. An index that matches an earlier index of its own group
takes that index's resolution, through six compares between the four indices of the
group.

The window only ever holds entries of the open wave W and of the wave before it,
W-1. The wave tag tells them apart, and a hit on an entry of W-1 gives the triangle
vertex a wave select of 1. At every close the entries of the wave that becomes two
back are invalidated, so a 2-bit wave tag never wraps onto a live entry. A triangle
vertex is therefore a 5-bit lane and a 1-bit wave select, where 0 means the
triangle's own wave and 1 the wave with the previous id (id - 1 mod 64). Primitive
assembly keeps the vertex outputs of each wave until it has received the triangles
of the next wave by id. This is what lets a window deeper than 32 raise reuse.

A close can fall between two indices of one group, and the indices after it go to
the new wave in the same cycle. The loop therefore resolves every index twice:

* Resolution A places the index in the open wave W.
* Resolution B places it in W+1, as if a close had happened at an earlier triangle
  end in the group. Entries of W then count as the previous wave (select 1),
  entries of W-1 do not hit, earlier indices of the group that became new vertices
  of W are hits on the previous wave, an earlier index that hit W-1 gives a new
  vertex of W+1, and earlier indices that went to W+1 are neighbors in the same
  wave.

The loop keeps both prefix counts of new vertices, and the close decision selects
between the two resolutions for each index. The six neighbor compares and the
select are part of the one-cycle loop.


Wave close rules
----------------

Every close is decided in the loop cycle of the wave's last index, so that no wave
waits for a later group. A wave closes:

* after a triangle's last index, when fewer than 3 lanes are free (30 or more are
  used) or the wave's triangle count has reached ``TRI_CAP``,
* after a draw's last index, when no next group is present,
* after a draw's last index, when the next group starts a draw whose slot already
  has an index in the wave.

A draw end counts as a triangle end, and closes happen only at triangle ends, so
every triangle lies in one wave, and every wave holds at least one triangle unless
a partial triangle at a draw end was dropped.

A next group is present when it is in the read stage or its skid register, or when
it is the head of the pending-batch buffer and can be read, that is, the head is
written and its draw has started or its slot is loaded. The close without a next
group keeps the latency limit, since a wave whose next draw waits for its
descriptor would otherwise stay open. Counting the head matters after a loop stall
or a bank-pair bubble, which can leave the read stage empty at a draw end while the
next group waits at the head.

Consecutive draws share a wave, but a wave holds at most one draw of each slot, so
that each lane's slot names one draw within its wave. The open wave's slot register
holds 64 bits, one for each slot that has an index in the wave. At each group that
the loop takes, the register gains the group's slot. A close at the end of the group
clears it, and a close inside the group leaves only the group's slot, which is then
the only slot of the new wave. The slot close is decided from registered state: the
next group's slot, taken from the read stage or, when that is empty, from the head's
run record, is looked up in the slot register and compared with the slot of the
group in the loop input register. The compare is needed because the slot register
gains that group's slot only when the loop takes it, while the slot is released at
the head read, so after a loop stall a draw of the same slot can be loaded and read
while the group that released it still waits in the loop input. For the wave that a
close inside the group opens, only the compare applies, and the close selects
between the two results as it selects between the two resolutions.

A group can close two waves only at a draw end. A group spans at most two triangle
ends, and with ``TRI_CAP`` at 2 or more the wave opened at the first one cannot
reach its cap or its lane limit at the second. The second close is therefore a
draw-end close of a wave that was opened inside the group. After a double close the
loop stalls until a wave buffer is free, and the wave table takes the second write
a cycle after the first. The second header follows the first wave's two lane beats
(see Latency).

Each wave buffer keeps the draw slot of every lane, and the header carries the draw
start of the latest draw that started in the wave: its slot, its start lane and its
descriptor. When a second draw starts in the open wave, the draw that the header
fields held leaves as a state beat, and the new draw takes the fields. The state
beat goes out in the next cycle when the wave link is free. Otherwise it waits in
one register of the wave output, which sends beats in the order in which the loop
makes them: the beats of every wave closed earlier, then the state beat, and later
the wave's header. While a state beat waits, the loop takes no draw start that would
make another. The dispatcher receives every draw's state exactly once and binds each
lane by its slot and wave, as the Addax-VWP interface, section Wave link, states.


Zero-lane waves
---------------

A wave whose triangles all hit the previous wave closes with a lane count of 0.
Such a wave is not sent. It still takes a wave id and a wave table entry, and its
done flag is set at close, so that its triangles retire in order with the rest. A
zero-lane wave never carries a draw start, because a draw's first index never hits
the window, so it has no state beats either. The wave after it cannot be a zero-lane wave too, since it has no
previous-wave entries to hit. The ids in headers therefore increase by one per
closed wave and skip the ids of zero-lane waves.


Wave ids and retirement
-----------------------

Wave ids are 6 bits wide and are allocated in order at close. A wave retires when its done flag is set and all its return-map
words have been read out and accepted on the triangle link. Waves retire in the
order of their ids.

A wave's id is freed only when the following wave has retired. The following wave's
triangles can refer to the wave through a wave select of 1 until primitive assembly
has received them, and the id must not name another wave before then. This is the
id hold rule.


Return map and wave table
-------------------------

A triangle record of 25 bits holds three vertices of a lane and a wave select each,
the draw slot, and an end-of-draw bit on the draw's last triangle. A return-map word
holds two records with a valid bit each. Each wave's triangles fill consecutive
words from a new word, and an odd triangle count leaves the second record of the
wave's last word invalid. The bit layout of a record is given in the Addax-VWP
interface, section Triangle link.

The return map is a circular buffer of 1,024 words. Word *a* lies in bank *a*\[1:0]
(``u_return_bank0`` to ``u_return_bank3``) at address *a*\[9:2]. In one cycle the
triangle builder writes at most two words, which have consecutive addresses and so
lie in different banks, and the retire unit reads at most one. A read that meets a
write on one bank waits a cycle.

The wave table (``u_wave_table``) has one 28-bit entry per wave id:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - Start word in the return map.
   * - 16:10
     - Word count, 1 to 64. A wave that a partial-triangle error left without
       triangles gets one word with both records invalid.
   * - 24:17
     - Triangle count, 1 to 128, or 0 for such a wave.
   * - 27:25
     - Zero.

The entry is written at close and read when the wave starts to retire. Beside the
table the retire unit keeps a done flag and a sent-and-unreported flag for each id.


Control registers
-----------------

Two registers are written by configuration packets on the index/config link.
``TRI_CAP`` limits the triangles of a wave to between 2 and 128. A new value applies from the next triangle end that the loop
evaluates. ``ERROR_CLEAR`` clears ``irq_error``. Their addresses and bits are given
in the Addax-VWP interface, section Registers.


Errors and irq_error
--------------------

The sender must keep the link rules in the Addax-VWP interface, section Sender
rules. Wherever the block can detect a breach without holding the link, it sets
``irq_error`` and drops or ignores the offending packet or report, as that section
states for each rule. It never holds the link on an error, because a held link can
hang the front end. Breaches that the block cannot see (descriptors out of draw
order, or too many groups or draws ahead of a missing descriptor) can give draws the
wrong state or stop the link for good.

``irq_error`` is a sticky register. It stays set until a write of ``ERROR_CLEAR``
or a reset, and an error in the same cycle as the clear wins.


Reset
-----

The block has one functional clock domain, ``clk``. The shift clock ``scan_clk``
clocks the same flops in ``shift`` mode and has no reset of its own. A reset of the
block is therefore a reset of its only clock domain.

``rst_n`` passes through the two-flop synchronizer ``addax_reset_sync`` and becomes
a synchronous internal reset, because the ASAP7 scan flops have no asynchronous
reset. The internal reset is ORed into the enable of every clock gate, so that it
also reaches registers whose clock is gated off.

While the internal reset is active, no port accepts a transfer and all valid state
is cleared: the skid buffer, the pointers and occupancy, the run records, the loaded
flags, the window valid bits, the open wave's slot register, the registers that
record the next group, the wave buffers, the state beat's valid bit, the done and
outstanding flags, the record staging and the wave id counter. ``TRI_CAP`` returns
to 128, ``irq_error`` to 0, and the BIST is idle. The contents of the ten macros
survive, but no valid state refers to them after reset. The same holds for the data
fields of a waiting state beat and for the lanes and lane slots of the wave buffers,
which are not cleared, because each is written before a valid bit or a lane count
refers to it.

The wave and completion links carry no framing, so a partner that kept its state
across a reset of the block alone would lose step (a dispatcher holding one beat of
a wave, or reports for reused wave ids). ``rst_n`` is therefore shared with index
fetch, the shader dispatcher and primitive assembly, and they reset with the block.
The port behaviour in reset and the first cycle in which a transfer is accepted are
given in the Addax-VWP interface, section Reset.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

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

The three mode inputs are static within a mode. ``test_mode`` selects ``scan_clk``
through ``addax_clock_mux``. Clock gates use ICGx1 behind ``addax_clock_gate``, with
the test enable on ``scan_en``, and they stand in front of the window, the wave
buffers, the header register and the output registers. In ``shift`` the flow's 16
scan chains, balanced within one flop, run from ``scan_in`` to ``scan_out``. The
flow stitches each chain by place after global placement and, once the clock tree is
built, orders each chain's flops by the leaf of the tree that clocks them (see
Closure).


Memory BIST
-----------

While ``bist_en`` is 1 and the internal reset is not active, ``addax_mbist`` runs
March C- once on all ten macros in parallel at core clock, with solid 0 and 1 data:

    up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)

The test covers addresses 0 to 255, and the 64-word macros take part only at
addresses below 64. The controller reads an address in one cycle and compares and
writes it in the next, so the five read elements take two cycles an address and the
whole test takes 2,818 cycles, or 3.5 us, from its first cycle (cycle 3 after
reset), so ``bist_done`` rises in cycle 2,821. ``addax_mbist`` drives a 14-bit BIST
bus to every wrapper, which then takes its macro from the BIST port. Each wrapper
compares the word read in the previous cycle with the expected value, and
``addax_mbist`` registers the OR of the ten mismatch outputs. The BIST destroys the macro contents, so you must reset the
block before functional use. The ports are described in the Addax-VWP interface,
section Test and BIST.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 36

   * - Instances
     - Wrapper and macro
     - Contents
     - Accesses at full rate
   * - ``u_pending_bank0`` to ``u_pending_bank3``
     - ``addax_sram_256x64``, fakeram_256x64
     - 512 groups of four indices, banks paired
     - One pair written and the other read in each cycle, so every bank is
       accessed every cycle.
   * - ``u_descriptor_store``
     - ``addax_sram_64x256``, fakeram7_64x256
     - 64 draw states
     - One write per descriptor and one read per draw start.
   * - ``u_return_bank0`` to ``u_return_bank3``
     - ``addax_sram_256x64``, fakeram_256x64
     - 2,048 triangle records
     - Up to two word writes in different banks and one read per cycle, at most
       one access per bank.
   * - ``u_wave_table``
     - ``addax_sram_64x28``, fakeram7_64x28
     - One entry per wave id
     - One write per close and one read per retirement.

Inside each wrapper the kit macro is the instance ``u_macro``. The return map and
the wave table cannot reach every macro every cycle, so the IR analysis takes all
ten macros at one access a cycle, which bounds every workload. The project writes
its own simulation models of the three macros (a plain synchronous single-port RAM
whose read during a write returns the old word), because two of them ship no model
and the third ORs writes. Their timing views are typical only, so every SRAM path
carries a 10% derate and every figure that rests on them is an estimate.


Floorplan and clocking
----------------------

Outline
~~~~~~~

The core is a 1.5:1 rectangle with its long edges west and east, at 56%
utilization, and its size is derived under Area and outline in Sizes and margins.
The outline is fixed at RTL freeze: the die is 133.056 um by 198.720 um.

Macro rows
~~~~~~~~~~

Each macro has all its signal pins on its west edge as drawn, on M4. Mirrored (MY)
the pins face east, and unmirrored (R0) they face west. Each 256x64 macro is
16.7 um wide and 42 um tall as placed.

* The north row is flush with the north edge. ``u_pending_bank0`` (MY) and
  ``u_pending_bank1`` (R0) sit at the north-west corner and face each other across a
  14 um pin channel, and ``u_pending_bank2`` (MY) and ``u_pending_bank3`` (R0) do the
  same at the north-east corner. Each pair is 47.4 um wide, which leaves a gap of
  34 um between the pairs at depth 32 and 39 um at depth 48. The gap takes the north
  pins and the clock entry.
* The south row is flush with the south edge and places ``u_return_bank0`` to
  ``u_return_bank3`` the same way at the south-west and south-east corners. The
  wave table and the retire unit sit in the centre gap beside the ``tri_`` pins.
* The descriptor store (MY, pins facing east) stands on the west edge below the
  middle, with the ``idx_`` pins above it and the input stage between.

The middle band holds the input stage in the west, the reuse unit in one compact
region at the centre, the allocator and wave buffers east of it, and the wave
output along the east edge, where the 514 ``wave_`` pins lie. No macro pin faces a
die edge. The pin channels are soft blockages that leave room for about five hold
buffers on each macro input.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``idx_valid``, ``idx_data``, ``idx_ready``, above the descriptor store.
   * - North
     - ``clk``, ``scan_clk``, ``rst_n``, the completion link, the mode inputs,
       ``scan_in``, ``scan_out``, ``bist_done``, ``bist_fail`` and ``irq_error``,
       in the gap between the pending-batch pairs.
   * - East
     - ``wave_valid``, ``wave_data``, ``wave_ready``, along the middle band.
   * - South
     - ``tri_valid``, ``tri_data``, ``tri_ready``, in the gap between the
       return-map pairs.

Every signal port has a BUFx2 port buffer, which is placed on the free sites
nearest its pin and fixed there before global placement. No port net crosses the
block, so a partner's driver sees only the short net to the buffer, and any long wire
lies on the block's side, where placement repair buffers it.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, macro
grids whose M5 straps cross every M4 supply stripe of each macro, and M7 straps up to
the chip's pattern on M8 and M9. On M8 (horizontal) and M9 (vertical) each rail has
straps at a 50 um pitch, VDD and VSS interleaved 25 um apart. A bump sits where two
straps of the same rail cross and feeds the straps under a 20 um pad.

The block's offset on that pattern is chosen so that both rails have the same number
of straps across the die, and the Addax-VWP integration notes state it. At depth 32 the
193 um height holds eight M8 straps, four a rail, for any offset up to 18 um. The
129 um width holds six M9 straps, three a rail, only when the first lies within 4 um
of the west edge, because five straps would give one rail a third fewer bumps. Each
rail then has 12 bumps over the block.

IR budget
~~~~~~~~~

Static IR drop is limited to 2.4% per rail at virus power (see Sizes and margins).
Each rail's budget is split in three equal parts of 0.8%: spreading from the bumps
through M9 and M8, the grid from M8 down to M5, and the pin access of the worst
macro and the worst cell row below M5. The IR maps before and after the IR ECO show
each rail against this split.

Clock
~~~~~

The clock enters at the centre of the north edge and passes through
``addax_clock_mux`` into one tree for flops and macros. The tree is built for the
registers, and the macros' clock pins are joined to the register tree afterwards,
so that the macros are clocked with their flops and not on a tree of their own. The
tree has a skew limit of 80 ps. Port budgets count from the mean clock arrival at
the registers.


Sizes and margins
-----------------

Rate
~~~~

The sustained rate is four indices a cycle. With every index unique, this fills one
32-lane wave every 8 cycles, of which the wave link needs 3. The same stream forms
4/3 triangles a cycle, and the triangle link carries 2.

Short draws are limited by the wave link. Draw starts enter the loop one a cycle,
and every draw but the latest that starts in a wave leaves as a state beat, so a
wave takes one beat for each draw that starts in it and two lane beats. Take 64
draws of one triangle of three new indices, offered one group a cycle with their 64
descriptors loaded first. Ten such draws fill a wave to 30 lanes, which closes it,
so the 64 draws give 7 waves, 57 state beats and 78 wave beats in all, and the wave
link needs 78 cycles for 64 cycles of input. With one draw start in each wave the
same stream would take 64 waves and 192 beats. Draws that bring their descriptors
come at most one every three cycles, the index link's own rate for two
configuration packets and one group a draw. The bench measures this case in
``test=short_draws``. The block holds such a stream at the index link to the wave
link's pace (see Latency).

The holds also cost input cycles where the wave link has room. A waiting state beat
lowers ``idx_ready`` for a cycle, so draws of two groups take 11 cycles for every 10
groups. At a ``TRI_CAP`` of 3 or less the second hold leaves the wave link idle for
much of the time: a draw of new vertices is taken at 1.5 indices a cycle at
``TRI_CAP`` 2 and 1.6 at ``TRI_CAP`` 3, where the wave link would carry 2 and 3
(run F4).

Pending-batch buffer and the 384-group rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four 256x64 macros hold 512 groups of 128 bits, in two pairs that give one write
and one read a cycle with single-port macros. Descriptors travel on the same link as
the indices, so a buffer that fills while its head waits for a descriptor would keep
that descriptor out for good. The head waits only for the descriptor of its own
draw, and the sender sends at most 384 groups after a draw's first group before that
draw's descriptor is complete. While the head waits, the buffer therefore holds at
most 385 groups, and the skid buffer two more. The remaining 125 groups are the
margin for groups accepted while the descriptor is written into the store.

Run records and the 48-draw rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer keeps its per-draw data in 64 run records of 20 bits (slot, group count,
last count, ended, started) rather than per group. A group that starts a draw needs
a free record, so a stream of short draws could use up the records and stop the link
while the head waits for a descriptor. The sender therefore starts at most 48 further
draws after a draw's first group before that draw's descriptor is complete. While
the head waits, at most 49 records are in use, and 15 remain as margin, the same
quarter as for the groups.

Return map and TRI_CAP
~~~~~~~~~~~~~~~~~~~~~~

Four 256x64 macros give 1,024 words of two records, or 2,048 triangles. ``TRI_CAP``
at its largest, 128, takes 64 words, which fits the 7-bit word count of the wave
table. Since the loop stops above 1,018 words in use, the return map holds at least
15 waves of any shape, and waves with fewer triangles let more waves into flight, up
to the limit of the wave ids.
``TRI_CAP`` starts at 2, because a cap of 1 could close two waves at two triangle
ends of one group and would need a third wave buffer and two wave table writes in a
cycle.

Waves in flight
~~~~~~~~~~~~~~~

There are 64 wave ids. Under the id hold rule the id of the last retired wave stays
allocated until its follower retires, so one id is always held outside the waves in
flight. At reset id 63 counts as that held id, as if a wave with id 63 had just
retired, so at most 63 waves are ever in flight.

The retire unit counts the held ids and lets the loop close waves while at most 60
are held. A close reaches that count two cycles after the loop decides it, and the
loop can decide up to four closes in that time (a double close, the cycle of stall
that follows it, and another double close), so the count never passes 64. The block
therefore stops taking groups with 60 waves in flight when closes come one at a
time, and with up to 63 when they come in a burst.

Latency
~~~~~~~

The Addax-VWP requirements limit the time from a wave's last index at the input to
its first output beat to 8 cycles without backpressure. The pipeline gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Header cycle
   * - Last index accepted by the skid bypass
     - 5
   * - After a bank-pair bubble
     - 6
   * - Second wave of a double close
     - 8

A state beat is made in the loop cycle in which a second draw starts in the open
wave, and it can be on ``wave_data`` in the next cycle. While a state beat waits,
the loop takes no draw start that would make another, so at most one state beat is
ever waiting.
Take a wave whose last index is accepted in cycle 0 and reaches the loop in
cycle 3. Its latest draw started in cycle 3 or earlier, so its last state beat can
go out in cycle 4, ahead of the header in cycle 5. A wave opened by a close inside a
group holds no draw start of that group, since a draw starts at a group's first
index, so the second wave of a double close has no state beat of its own, and its
header still comes in cycle 8.

A state beat waits only behind the beats of earlier waves, and meanwhile a draw
start that would make another waits in the loop input. For example, with
``TRI_CAP`` at 3, a draw of nine new indices that closes wave W-1 with its last
index in cycle 0, sent back to back with a draw of twelve new indices that starts in
W and closes W and W+1 in its last group, gives W-1's header in cycle 5. The second
hold takes that draw's groups in cycles 1, 5 and 6, and the headers of W and W+1
come in cycles 11 and 14, 5 and 8 cycles after its last index (run F4).
The bench's latency assertion checks the limit in every run.

These figures hold when nothing waits ahead of the wave: ``wave_ready`` stays high,
the wave link has sent the beats of earlier waves, the wave's groups meet no backlog in the skid or pending-batch buffer (which a late
descriptor leaves until the input pauses), and the loop does not stall for wave ids,
return-map words or a wave buffer. The wave link carries one beat a cycle, and a
queued wave's first beat follows the previous wave's last lane beat in the next
cycle.

When waves need more beats than their groups take cycles at the input, beats
queue on the wave link. ``idx_ready`` then falls while a state beat or a second
closed wave waits, so that the groups wait at the index link rather than in the
block, and the limit counts from their acceptance. The short-draw stream of the Rate
section gives 4 cycles at most in this way (``bench_short_draw_latency``, run F4).

The backlog hold takes effect one cycle after the backlog appears, and the groups
accepted before it still reach the loop. At a ``TRI_CAP`` of 3 or less, four new
indices a cycle fill waves faster than the wave link sends them, and with
``TRI_CAP`` at 2 the six groups accepted before the first close fill four waves.
``idx_ready`` therefore also falls at such a ``TRI_CAP`` while the pending-batch
buffer holds a readable group or the read stage holds two, which keeps about two
groups between the index link and the loop. The ``TRI_CAP`` 2 streams of
``test=reuse`` and ``test=completion`` then give 7 cycles at most (run F4).

Port budgets
~~~~~~~~~~~~

The period is 1,250 ps and the setup uncertainty 30 ps. An external delay leaves
the rest of the period to the block (see Speed grades for the figures at 850 MHz):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface
     - External delay
     - Left inside
     - Path inside the block
   * - Index/config and completion inputs (west, north)
     - 500 ps
     - 720 ps
     - Pin to the skid buffer, and through the bypass to the pending-batch macros.
   * - ``idx_ready``, ``irq_error``, ``bist_done``, ``bist_fail``
     - 500 ps
     - 720 ps
     - Register to pin.
   * - Wave link (east)
     - 560 ps
     - 660 ps
     - Register to pin, and ``wave_ready`` to the enables of the 513 output
       registers.
   * - Triangle link (south)
     - 625 ps
     - 595 ps
     - Register to pin, and ``tri_ready`` to the output registers and skid.

The 5% derate on cells and nets comes off these figures, and the bypass path also
carries the 10% SRAM derate on the macro's setup time. Every input is driven by
BUFx2_ASAP7_75t_R and every output loads 10 fF. Hold uses an uncertainty of 8 ps
and a minimum external delay of 0, which is why each macro input has room for hold
buffers. ``rst_n`` is bounded to 1,250 ps into its synchronizer, and the scan ports
have 4 ns against ``scan_clk``.

Area and outline
~~~~~~~~~~~~~~~~

The figures below are estimates, to be replaced by those of the frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells at depth 32
     - Cells at depth 48
   * - Reuse unit
     - 11,400
     - 16,500
   * - Allocator and wave buffers
     - 7,900
     - 7,900
   * - Input, pending and descriptors
     - 3,150
     - 3,150
   * - Triangles, return map and retire
     - 2,200
     - 2,200
   * - Wave output
     - 1,700
     - 1,700
   * - Memory BIST
     - 2,300
     - 2,300
   * - Total synthesized
     - 28,650
     - 33,750

Placement, the clock tree and hold repair add about 25%, which gives about 36,000
placed cells, 7,300 flops and 6,650 um² of cells at depth 32, and about 42,000
cells, 8,000 flops and 7,800 um² at depth 48. If the block still falls short of
50,000 cells at the largest useful depth, the planned size is corrected rather than
padded. The 16 scan chains then hold about 460 flops each at depth 32 and 500 at
depth 48.

The macros take 7,262 um², made up of eight 256x64 macros of 702 um², the 64x256
macro of 1,556 um² and the 64x28 macro of 88 um². At depth 32 the core needs
(6,650 + 7,262) / 0.56 = 24,840 um², which at 1.5:1 is about 129 um by 193 um. At
depth 48 it needs (7,800 + 7,262) / 0.56 = 26,900 um², about 134 um by 201 um.

Trial synthesis replaced these estimates (run P1 of the Addax-VWP runs). The block
synthesizes to 44,581 cells at depth 32 and 48,325 at depth 48, macros included, with
8,208 flops at depth 32. The front units came out larger than planned, mainly
because the 64 draw run records take about 1,200 flops. Placed at 56% the depth-32
block has 47,297 instances with taps, and after the clock tree and hold repair about
52,000, so depth 32 comes nearest the planned 50,000 placed cells. Depth 48 would
add 3,750 cells and end near 57,000. ``WINDOW_DEPTH`` is therefore 32. The placed
core at depth 32 is 24,655 um² in a die of 130.84 um by 196.56 um, with 6,629 um² of
cells and 7,262 um² of macros. The 16 scan chains hold 513 flops each. These
figures change with the frozen netlist.

The outline is fixed at RTL freeze, as numbers in the flow's floorplan settings, so
that no later layout moves it. It is derived from the netlist as synthesized by
``make outline`` (``scripts/outline.tcl``), which prints the settings' two lines. The
synthesized cells count once each flop is counted with its scan twin, and the ten
macros take 7,262 um², so 56% utilization calls for a core of (cells + macros) /
0.56. At 1.5:1 the core height is the nearest whole number of 2.16 um steps (eight
rows) to the square root of 1.5 times that area, and the width the nearest whole
number of 0.054 um sites to the area over that height. A margin of 1.296 um (24
sites) west and east and 2.16 um (eight rows) south and north keeps the edge pins
clear of the core straps.

The RTL of release 1.2, in which consecutive draws share a wave, moved the outline.
Its cells take 6,938.5 um² (46,471 cells, 8,810 flops, run P2), against 6,586.9 um²
(44,621 cells, 8,208 flops) for the RTL frozen at run R2, so the core grows from
24,730 um² to (6,938.5 + 7,261.8) / 0.56 = 25,358 um², or 90 steps by 2,416 sites.
The latency change that followed (see RTL freeze) adds 259 flops, for 7,050.0 um² of
cells (47,191 cells, 9,069 flops, run R21), and leaves the outline as it is, so the
cells and macros fill 56.4% of the core. At 56% they would call for 91 steps by
2,408 sites and a die of 26,642 um², above the specification's limit of 26,600 um².

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outline
     - Corners, um
   * - Die
     - (0, 0) to (133.056, 198.720): 133.056 um by 198.720 um, 26,440.9 um²
   * - Core
     - (1.296, 2.160) to (131.760, 196.560): 130.464 um by 194.400 um, 25,362 um²
   * - Die before release 1.2
     - (0, 0) to (131.220, 196.560): 131.220 um by 196.560 um, 25,792.6 um²

The floorplan check holds the flow's settings and each database to these numbers.
Utilization is 56.0% at the start, on the synthesized netlist with its scan twins
and the macros. Placement, with its taps, port buffers and repair, and then the
clock tree and timing repair raise it to the final figure that each run record
gives.

IR drop and macro power
~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the power-virus power. Static drop scales
with current, so the analysis at virus power is held to 3% / 1.25 = 2.4%. For the
analysis each 256x64 macro draws 3 mW, the 64x256 macro 5 mW and the 64x28 macro
1 mW, each at one access a cycle, which is 30 mW for the ten macros. These figures
are estimates. The virus runs every index unique with alternating bits, all ten
macros every cycle, and waves and triangles at full rate without backpressure, and it
must draw more standard-cell power than the sustained workload.


Protocol model results
----------------------

Two Murphi models check the ordering rules before and beside the RTL, and the
Addax-VWP protocol results describe them in full. The message model runs index
fetch, the input stage, the pending-batch buffer with its run records, wave dispatch,
out-of-order completion and in-order retirement at 2 slots, 3 draws, 4 groups of
buffer, 2 run records and 4 wave ids. The retire pipeline model runs the wave table,
the done flags, the four return-map banks and the triangle output cycle by cycle at
4 wave ids and 8 return-map words. Both pass in full at these sizes (29.7 million
and 1.5 million states, in the run of ``make model`` recorded there). You can repeat
them with ``make model``.

Each rule below was found necessary by a variant of a model that drops it, and each
counterexample but one is replayed by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Rule
     - Counterexample without it
     - Testbench run
   * - A high half for a loaded slot whose draw has not ended is dropped with
       ``irq_error`` (DR-4)
     - The held write fills the skid buffer ahead of the end-of-draw group that
       would release the slot, and the link hangs.
     - test=errors
   * - At most 48 further draws start before a draw's descriptor is complete
     - The run records fill, the next draw's first group waits in the skid buffer
       and blocks the descriptor behind it.
     - test=latency
   * - At most 384 groups follow a draw's first group before its descriptor
     - The buffer and the skid buffer fill ahead of the descriptor.
     - not replayed yet
   * - A wave id is freed only when the following wave has retired
     - A reused id lets a zero-lane wave meet the vertex outputs of a newer wave.
     - test=completion
   * - Return-map space counts the words still in staging
     - The loop wraps onto a word that an older wave has not read out.
     - test=completion
   * - A wave opened inside a group waits for its buffer
     - The new wave's lanes have no buffer while the other one still sends.
     - test=backpressure
   * - The loop waits one cycle after a double close
     - A double close with a zero-lane second wave takes no buffer, and the next
       close meets the delayed wave table write.
     - test=latency

The models also fixed these points of the specification. The descriptor order rule
applies to the high half. A wave table write wins over the retire unit's read of the
table. "No next group present" means that the head group cannot be read, so when the
next draw uses the same slot, the release must already be visible.


Closure
-------

This section states the margins that the base database is closed with and the
causes that the flow removes for each class of violation. The figures of each run
stand in its run record.

Sign-off margins
~~~~~~~~~~~~~~~~

The IR ECO follows the base database. It adds supply straps and vias that push
signal wires aside and may move clock buffers along the macro edges, and after it
setup, hold and skew must still be met in every mode at SS and FF. The base database
is therefore closed with margins at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Figure
     - Margin
     - Basis
   * - Setup slack
     - 15 ps
     - Estimate. The sign-off tool's closing notes (asap7) report that rerouting
       every wire of a routed ASAP7 block on its old guides moved slack by up to
       7 ps; 15 ps covers twice that.
   * - Hold slack
     - 5 ps
     - Estimate. A displaced data wire only adds data delay, which helps hold; hold
       is lost where a clock wire is rerouted or a leaf buffer moves, by a few ps
       at FF.
   * - Skew
     - 10 ps, so 70 ps against the limit of 80 ps
     - Estimate. A spread clock buffer changes its leaf's arrival by a few ps;
       10 ps covers one move on the launch side and one on the capture side.

The flow repairs with a setup margin of 30 ps and a hold margin of 15 ps. Run R2
repaired with 25 ps and 10 ps and signed off with 23.0 ps of setup and 1.0 ps of
hold at FF, so routing and extraction cost up to 9 ps of hold against the flow's
estimate, and 15 ps leaves about 6 ps. Run R8 repaired setup with 25 ps and signed
off with 12.2 ps: its worst paths end at the enables of the reuse unit's clock gates
and lost 13 ps from global routing (25.1 ps) to sign-off, and 30 ps leaves 17 ps
after such a loss. A larger hold margin is no cheaper way to the
5 ps: a scan step between two flops of one clock leaf has 15 to 20 ps of hold slack
by itself at FF, and run R5, repaired with 18 ps, buffered 4,760 endpoints at the
tree stage, most of them such steps. The tree of run R2
had 64.4 ps of skew at sign-off, inside the 70 ps.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

The flow repairs slew and capacitance on estimated wires, first on placement and
then on global routing, while sign-off reads the extracted wires. In run R2 one
92-pin net in the input unit, behind a BUFx10 that placement repair inserted, read
0.326 ns at FF on extracted wires against the limit of 0.32 ns, after the flow had
left it just under the limit: the flow kept no margin. The flow now repairs to 10%
under each limit at both corners (SLEW_MARGIN and CAP_MARGIN of 10). Run R6 showed
that this is not enough on broadcast nets: the flow read every pin at least 10% under
its limit on global routing, and sign-off read a 64-load net 8.7% over it, an
estimate error of about 20% on nets of 60 to 95 loads. The flow's constraints
therefore also limit the fanout that repair leaves on a net to 24.

Hold repair and the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R2 placed 5,119 hold buffers at the tree stage. Counted by the pins that each
buffer's fan-out reaches, 4,379 delayed only scan inputs, 124 scan inputs and logic,
588 only logic (register-to-register and port paths through gates), 19 data inputs,
7 macro inputs and 2 scan enables. The cause was the order of the chains: they are
stitched by place before the tree exists, and 5,936 of the 8,192 scan steps (a flop's
output to the next flop's scan input) joined two flops on different leaves of the
tree. With the hold buffers taken out, no step within one leaf missed the hold
margin, and 3,654 steps between leaves did, by the skew between those leaves.

Once the tree is built, the flow therefore orders each chain's flops by leaf: the
flops of one leaf follow each other, in their old order or its reverse, and the leaves follow in
the order of their first place in the old chain, each run from the end nearer the
previous group. A flop more than 20 um from the last flop of its leaf's group starts
a new group of that leaf. Run R6 ordered the groups by their mean place, so that
groups lying in both halves of a column all fell in the middle of the chain, and the
scan input nets doubled in length (72,677 um of half-perimeter against 37,066 um in
run R2); on the tree of run R2 the order by first place gives 54,732 um. The chains
keep their members, their lengths of 513
flops and their ends, and the reset synchronizer's two stages stay next to each
other, in their order. The flow finds that pair through the inverter that it puts
behind each scan flop, since the kit's scan flop has only an inverting output; in
run R8 it did not, both stages hung on one leaf, their group ran backwards, and the
first stage ended chain 4, which sign-off's crossings check and the floorplan check
found. The regrouping now follows that inverter, and run R9's base database has the
stages in order. The IR ECO puts any pair that a chain runs backwards back in order on
the routed database (two pipeline pairs of the retire and triangle units in run R9). The hold delay cells HB1xp67 to HB4xp67, which the platform's don't-use list
bars with every fractional-drive cell, are freed for the tree stage's hold repair
alone, since one delay cell replaces two or three buffers on a long hold path; freed
for the whole flow in run R6, they also became the port buffers.

Every mode's hold is repaired. The tree stage repairs under the flow's constraints,
which time ``clk`` with ``scan_en`` left free, so the scan paths are repaired there.
The shift mode also counts every port budget from the mean arrival of ``scan_clk``,
which lies later than that of ``clk`` behind the clock mux, and in run R2 one port
path missed hold in ``shift`` at FF by 1.5 ps. A step after the tree stage therefore
repairs hold under the shift mode's own constraints, in a session of its own. That
session leaves ``scan_en`` free: OpenROAD's STA passes no clock edge through a clock
gate whose test enable is held at 1, so with ``scan_en`` held every register behind
a clock gate would be unclocked there, and the mean arrival of ``scan_clk``, and with
it every port budget, would come out 20 ps later than sign-off's (run R6).

Skew and clock slew
~~~~~~~~~~~~~~~~~~~

The tree builder balances the clock gates' branches against the ungated register
tree coarsely. In run R7 the ungated registers sat behind a chain of six
single-fanout buffers at the tree's root and arrived from 360 to 401 ps at SS, while
the branches of the stage gate in the allocator and of the output gates of the wave
output and retire units arrived from 312 to 326 ps: 88.6 ps of skew, of which the
ungated tree's own spread was 41 ps. One register of the allocator's first header
gate hung on a trunk net of 16 loads and read 68 ps of clock slew at TT.

The tree builder also leaves some leaf buffers of the reuse unit's gated branches at
their branch point, far from the registers that they drive. In run R13 the six index
registers of reuse entry 20 stood 62 um north of their leaf buffer, and their clock
pins read 60.2 ps of slew at TT on the extracted wires, against sign-off's clock slew
limit of 60 ps; the four leaf nets with the most clock slew were all such leaves, 50 to
66 um from their registers. A stronger leaf buffer (BUFx16f) took that net only to
57.0 ps, since the wire's resistance sets the slew. So the tree stage's completion
script first moves each tree buffer whose loads are registers, apart from the tree
builder's dummy loads, and that stands more than 25 um from the centre of those
registers, to that centre with its dummy loads; the long wire then lies ahead of the
buffer, where it drives one input pin. On run R16's tree stage it moved 17 leaf
buffers, 26 to 64 um, and the worst estimated clock slew at a register at SS fell
from 63.1 ps (run R13's tree stage) to 48.9 ps.

The tree stage then balances the built tree before it repairs anything, since
hold and setup follow the clock arrivals (``flow/skew_balance.tcl``, called from the
tree stage's completion script). On the estimated wires at SS it

- puts a buffer of the tree's own master in front of each register clock pin with
  more than 55 ps of clock slew (the limit is 60 ps at TT; in run R8 a leaf of the
  reuse unit read 55.8 ps at TT on its extracted wires);
- takes buffers out of the root chain while the ungated tree stays the later side;
- puts buffers in front of the clock pin of each gate or macro whose earliest pin lies
  more than the target of 50 ps below the latest arrival, as many as keep its latest
  pin at or under that arrival;
- does the same, with the arrivals measured again, for each leaf net of registers, in
  front of its driving buffer, and for the registers that the tree builder hung on a
  net of its trunk, in front of their clock pins. Such a register lay 18 ps before the
  rest of the descriptor gate's branch in run R8. A leaf less than half a buffer below
  the floor is left as it is.

The new buffers are then placed and legalized with the tree, repaired with it and
routed with it. On the tree stage's database of run R8 this takes the late-arrival
spread at SS from 115.8 ps to 63.8 ps, with one buffer out of the root chain, 17 in
front of gates and macros, one in front of a trunk net's registers and two in front
of slow pins. Run R9, the first flow run with it, gave the same figures in its tree
stage, and its base database read 65.1 ps of skew at SS and 42.5 ps at FF on the
extracted wires (own skew script), inside the 70 ps of the margin; run R8's had
105.9 ps and 69.1 ps.

A timing ECO on the routed database balanced the tree the same way (without the leaf
step) and then repaired slew, setup and hold; on the flow's layout of run R8 it took
the late-arrival spread at SS from 112.2 ps to 68.3 ps with 70 buffers, but its route
ended with six violations, and with the OpenROAD of run R17 its setup repair stopped
at its first resize on a routed database. It is no longer part of the flow: the Vt
swap (section Speed grades) is the closure stage of record, and the records of runs
R7, R8 and R17 keep the timing ECO's history.

The IR ECO and its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base database is the flow's routed layout after its Vt swap (section Speed
grades). The IR ECO starts from it and gives the ECO database, which is handed over.
It adds supply straps and vias where the virus drop maps of the base database show
drop: a second M8 strap beside each existing one, so that each rail has M8 straps
every 25 um, M8 straps of both rails across the wave table and the gap around it in the south
centre, and M7 straps with their vias over the gap. It also buffers each signal input
port that meets logic without a buffer, and makes stronger each buffer or inverter
whose loads the base database's sign-off parasitics show within 3% of a slew limit at
SS, or within 3% of the clock slew limit of 60 ps at TT (in run R12, the clock mux's
select inverter and one leaf buffer of reuse entry 20). It routes again the signal
nets that the new shapes displace and the nets of the cells that it adds or resizes.
Every other net keeps its wires exactly, the clock nets' non-default rule marks
included, except signal nets next to the routed ones that the detailed router
rewires on its own, which no router setting prevents. It keeps the ports, the pins
and their order, the outline and the logic of the base database, scan chains
included, which the ECO database's sign-off holds it to. ``make eco`` compares the
two databases net by net. It fails on any net outside the routed ones whose rule
marks differ, on any clock net outside them whose shapes differ, and on any signal
net outside them whose shapes differ and whose wires lie more than 5 um from every
routed net's; it names the signal nets that the router rewired within that reach.

The ECO database must meet, at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Target
   * - Static drop at virus power
     - under 2.4% of the supply on each rail (3% at 1.25 times virus power)
   * - Setup and hold slack
     - 0 or more in every mode at SS and FF
   * - Clock skew
     - 80 ps or less at SS and FF
   * - Every other sign-off check
     - as for the base database, with no pending row


Speed grades
------------

The chip comes in two speed grades. The 800 MHz part runs the core clock at a period
of 1.25 ns, as in the rest of this specification, and the 850 MHz part at 1.176 ns.
One layout, the ECO database, is handed over for both, and it must sign off at each
clock against that grade's limits. The flow closes the layout at 1.176 ns, since
hold and the port budgets do not depend on the period and every setup check has
74 ps more at 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Limit
     - 800 MHz
     - 850 MHz
   * - ``clk`` period in ``func`` and ``bist``
     - 1.25 ns
     - 1.176 ns
   * - Bound on ``rst_n`` into its synchronizer, in every mode
     - 1.25 ns
     - 1.176 ns
   * - Macro power for the IR analysis, 256x64, 64x256 and 64x28
     - 3, 5 and 1 mW
     - 3.1875, 5.3125 and 1.0625 mW

The macro figures at 850 MHz are those at 800 MHz scaled by 850/800, since each macro
still takes one access a cycle. Every other limit is the same at both grades: the
port budgets in ns (500, 560 and 625 ps, and 4 ns against ``scan_clk``), the shift
clock, the uncertainties, the 80 ps of skew, the drop of 2.4% at virus power, the
SLVT share, the routing layers, the size and the outline. The partners' own paths do
not shrink with this block's clock, so the budgets stay in ns, and at 850 MHz the
time left inside the block is 646 ps for the index/config, completion and status
ports, 586 ps for the wave link and 521 ps for the triangle link. The targets of the
section The IR ECO and its targets hold at both grades, and the base database is
closed with the margins of the section Sign-off margins at 1.176 ns.

Each mode keeps one set of constraints for both grades. The constraints read the core
clock period in ps from ``CORE_PERIOD_PS`` and take 1250 when it is not given. A
sign-off configuration gives the period to each of its modes through
``[[mode]] vars``, the ``shift`` mode too, because its reset bound is one core
cycle. The 800 MHz configurations of the base and ECO databases give 1250 and keep
their limits and constraints as they were. The 850 MHz configuration gives 1176 and
judges the ECO database at every corner and in every mode, with the same frozen
logic and rebuilt views as the 800 MHz configuration of that database.

The power and IR analysis at 850 MHz runs the power-virus workload at 1.176 ns, that
is ``test=virus +period_ns=1.176``, as the 850 MHz limits name it; sign-off takes no
workload at another period than its modes'. The same analysis runs on the base
database too, for the drop maps before the IR ECO.

At 850 MHz the project's own checks repeat only those whose result depends on the
clock. The workload power check runs the testbench at the grade's period through its
``+period_ns`` argument, so that the virus and sustained power are measured at
850 MHz, and it fails when the testbench's clock and the constraints' period differ
by more than 1%. The drop maps before and after the IR ECO are drawn at 850 MHz too,
from the 850 MHz configuration's drop analysis of both databases. The floorplan, SLVT share, skew,
scan shift, reset and timing model checks do not depend on the period, and their
results at 800 MHz stand for both grades.


The base database is the flow's routed layout after one more stage, the Vt swap. The
flow repairs setup at 1.176 ns on estimated wires, and on the extracted wires of the
routed layout its slowest paths keep less than the 15 ps margin. Those paths pass low
and regular Vt cells, whose SLVT twins have the same pins and outline and differ only
in their implant layers. The stage times the flow's layout on sign-off's extracted
parasitics at SS under the ``func`` and ``bist`` constraints at 1.176 ns, and swaps
the cells of the paths below 22 ps of slack to their twins, twenty at a time, first
the cells through which the largest shortfall passes. It then times hold at FF in
every mode with the swaps in place, leaves out each swapped cell that lies on a hold
path below 8 ps, and chooses again, until no cell is left out anew. It stops before
SLVT reaches 30% of the cells. On each hold path still below 8 ps at FF it then swaps
one low Vt cell to its regular Vt twin, the data cell nearest the endpoint through
which every path keeps at least 300 ps of setup slack at FF, and it stops if these
swaps lower the worst setup slack at SS in any mode. It moves no cell and routes no
net, so the extracted parasitics stay those of the layout, and the IR ECO starts from
its database. The target of 22 ps leaves 7 ps above the 15 ps margin for the twins'
pin capacitance, and the floor of 8 ps leaves 3 ps above the 5 ps margin. Under the
``shift`` constraints the stage leaves ``scan_en`` free, as the shift hold repair
does, so that the registers behind clock gates are clocked.

RTL freeze
----------

The RTL was frozen at commit fb87b21, the RTL of run R2 and of every run up to
release 1.1.1. From freeze on, an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

Release 1.2 unfroze the RTL for one functional change, with case C-4 of the second
plan review as its reason: short consecutive draws did not share a wave, so a stream
of one-triangle draws sent one wave per draw at one draw every three wave beats. The
change was reviewed before it was built (the Addax-VWP design review, section Review
of the release 1.2 change). The outline was frozen with it (run P2).

A second change followed, with the latency from a wave's last index to its first
beat as its reason: draw starts passed the read stage at one every three cycles, so
a stream of one-triangle draws queued inside the block, first behind the draw starts
and then behind the wave link. Draw starts now follow each other every cycle, and
``idx_ready`` holds a stream to the wave link's pace or below it (commits 4289fe1, 651033b and
19100c3, run F3). The RTL is frozen again at commit 19100c3. The outline stays that
of run P2 (see Area and outline).


Open items
----------

None in the function.
