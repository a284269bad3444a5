Run R1: first clock tree and global route
=========================================

Run R1 is ``make final`` of commit cecd8b5 on this machine at 8 threads, started from
the placed database of the committed synthesis, floorplan and placement (unchanged
since run C1). It built the clock tree with the macro clock pins taken off the tree,
hung each macro on a buffer beside its macro pin, moved that buffer up the tree while
the macro was clocked after the mean register, and repaired timing with 25 ps of setup
margin and 10 ps of hold margin. Global routing finished, and detailed routing was
stopped in its first optimization pass, once the clock skew of this tree was known to
be over the limit. Run R2 replaced it.

Figures in the flow's own timing (slow corner for setup, fast for hold, placement or
global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Repair
   * - Clock tree, after repair
     - +24.9 ps
     - +9.8 ps
     - 158 cells resized, 2,162 hold buffers (+2.7% cell area)
   * - Global route, after repair
     - +25.1 ps
     - +10.0 ps
     - 188 cells resized, 8 setup and 148 hold buffers

Global routing ended with no overflow (21.6% of the resources used, 455,058 um of
wire) and 50,661 cells.

Clock skew
----------

``make skew`` on the tree database (placement estimate) read 94.7 ps at the slow corner
and 63.6 ps at the fast one, over the limit of 80 ps:

.. code-block:: text

   registers  8208 pins  insertion min  333.4  mean  369.9  max  428.1 ps  skew  94.7 ps
   macros       10 pins  insertion min  359.2  mean  379.6  max  404.3 ps  skew  45.1 ps
   latest pins
      428.1 ps  register  u_input/skid_word[0][123]$_DFFE_PP_/CLK
      422.6 ps  register  u_reset_sync/capture$_DFF_P_/CLK
   CLOCK SKEW FAIL: 94.7 ps at slow, 63.6 ps at fast, above the limit of 80 ps at slow

The macros themselves had come within 15 ps of the mean register, but the registers'
own skew rose from 75 ps (the earlier tree) to 95 ps. The arrivals along each macro
branch showed the cause. A single BUFx12 at the leaf level, beside the nearest
register leaf, drives the macro pin's 25 fF over up to 70 um, which costs 30 to 50 ps
of wire. Moving that buffer up the tree then stretched the upper tree nets to the
buffer's place and delayed every register below them, the reset synchronizer and the
north skid buffer among them.

Run R2 gives each macro two buffers: one beside the parent buffer of the nearest
register leaf, fed from the net above it, and one at the macro pin. On this same tree
that read 67.6 ps at the slow corner and 43.4 ps at the fast one (placement estimate),
so R2 rebuilt the tree from the same placement with it.
