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
minutes in all. This record first gave the cause as missing global routing, with
every net given new guides; a later study showed that to be wrong. The routed
database already holds guides for all 50,889 nets, and the router leaves the wires of
untouched nets in place. The stuck violations were M1 and M2 spacing at the pins of
the 351 clock nets that carry the tree's non-default rule: read back from the
database, their pin vias and patches, routed at default spacing, are checked at the
rule's double spacing. A routed copy of the flow's stock example design showed the
same with no edit at all (4 such violations, 0 with the rule taken off), and on this
design the first pass fell from 974 to 26 violations with the rule taken off the
untouched nets. The timing ECO therefore takes the rule off the untouched clock nets
while routing and puts it back after (run R7). No new database was written, so runs R2 and R3 stand as the
layout of record, with the slew and hold items still open.
