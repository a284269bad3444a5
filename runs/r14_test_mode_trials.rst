Runs R14 and R15: the test_mode port buffer, stopped before routing
====================================================================

Runs R14 and R15 tried to remove the cause of run R12's slew failure at the clock
mux's select inverter from the flow itself, so that the base database would not fail
electrical. Both ran ``make -j3 signoff SIGNOFF_ARGS=--record`` from a clean clone,
beside run R13 on the same machine, and neither reached detailed routing. No figure of
either is signed off.

The cause, from run R12's record: the implementation constraints hold ``test_mode``
at 0 by case analysis. The flow computes no slew on a net that case analysis holds, so
it repairs none there, and ``buffer_ports`` skips an input under case analysis. The
select inverter ``u_clock_mux/_2_`` (INVx1) was left at the ``test_mode`` pin, 91 um
from the mux, at 333.7 ps at SS against 320 ps, which sign-off reads.

Run R14: test_mode left free
----------------------------

Commit 64dcc84 took the case analysis of ``test_mode`` out of the implementation
constraints. It started at 19:33 and stopped in the tree stage after 12 minutes:

.. code-block:: text

   Error: cts.tcl, 90 skew balance: u_allocator/after_double$_DFF_P_/CLK gets no propagated rising edge of clk

The tree stage's skew balance reads each register's clock arrival from the path with
the latest arrival at its clock pin, and takes only a path tagged as the propagated
rising edge of ``clk``. A likely cause, not confirmed: with ``test_mode`` free, a path
through the mux's select input reaches the tree, and the latest arrival at this
register is no longer the clock's. The case analysis stays in the flow; the cause was
not taken further.

Run R15: a port buffer for the inputs that buffer_ports skips
-------------------------------------------------------------

Commit a808da4 keeps the case analysis and gives each input that ``buffer_ports``
skips a BUFx2 of its own, fixed at its pin like the other port buffers. Tried first on
the place stage's input database of run R13 in a session of its own:

.. code-block:: text

   [INFO RSZ-0027] Inserted 154 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 582 BUFx2_ASAP7_75t_L output buffers.
   Port buffers: buffer_ports skipped test_mode, port_buffer_skipped_0 added
   Port buffers: 737 buffers fixed beside their pins, the farthest 2.55 um from its pin

``test_mode`` is the only input that it skips. Run R15 started at 20:29 and reached
global routing (the tree stage's balance: 52.2 ps of late-arrival spread at SS after
it, from 378.3 to 430.5 ps). It was stopped by hand at 22:15 in global routing, so
that run R13, whose detailed routing was then slower than run R12's, had the
machine's cores to itself. Whether the select inverter now stays under the slew
limit, and where the placer puts it, has not been measured. The change stays in the
flow (commit 7771c56 moved the buffer's insertion into one procedure that the IR ECO
shares), and it has not been through a full run.

The same commits also make the IR ECO read its list of drivers to resize from the base
sign-off's parasitics (``scripts/slew_nearest.tcl`` with ``SLEW_RESIZES``), in place of
the two names that run R12's sign-off gave. The listing ran on run R13's base database
and its sign-off parasitics (``make``'s recipe by hand, one session a corner), and
named the two drivers that sign-off failed, and no other:

.. code-block:: text

   Resize u_clock_mux/_2_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R: u_clock_mux/_4_/A2 reads 333.8 ps against 320.0 ps
   Corner SS: 1 drivers to resize
   Resize clkbuf_2_1_0_u_reuse\/gen_entry\[20\].entry_clock from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L:
     u_reuse/gen_entry[20].stored_index[14]$_DFF_P_/CLK reads 60.1 ps against 60.0 ps
   Corner TT: 1 drivers to resize

Sign-off read 333.7 ps and 60.193 ps at the same pins. The listing takes INVx2 for the
select inverter where run R13's ECO took INVx3; whether INVx2 is enough has not been
measured. The IR ECO has not run with the listing.
