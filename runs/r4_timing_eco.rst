Run R4: first timing ECO on the routed database
===============================================

Run R4 is ``make eco`` of commit fd37656 on the routed database of run R2, at 8
threads. The stage reads the extracted SPEF of the R2 sign-off run, and its timing
then read what sign-off had read: setup +22.98 ps, the same 29 pins over the slew
limit at FF, and hold +1.9 ps in the functional mode at FF.

.. code-block:: text

   worst slack max 22.98
   worst slack min 1.90
   u_input/_2788_/B                      320.00  326.05   -6.05 (VIOLATED)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   Timing ECO: 2 new or resized cells

``repair_design`` split the 92-pin net with one buffer, and the shift-mode hold path
from ``done_wave[4]`` got a BUFx2 by name. A first version repaired that hold with
``repair_timing`` under the ``shift`` constraints, read into the same session, and
STA crashed on the reference pins of the functional constraints' port budgets
(segmentation fault in ``enqueueRefPinInputDelays``), so the stage buffers the path
by name. Detailed placement moved the two new cells by at most 2.8 um.

Detailed routing did not converge, and the run was stopped in its second
optimization pass: 969 violations after the first pass, 964 after the second, 30
minutes in all. The log shows the cause. The routed database keeps no global
routing, so the incremental global route gave every net new guides, and the
detailed router assigned tracks to all 375,000 wire pieces again, on top of the
wires that were already there, instead of routing the two changed nets. The next
round of the stage keeps the existing routing as it is: it routes the changed nets
alone, with the guides of the untouched nets rebuilt from their own wires, or it
destroys every wire and keeps the new guides. No new database was written, so runs R2 and R3 stand as the
layout of record, with the slew and hold items still open.
