Run R8: release run, from a clean checkout to the signed base and ECO databases
==============================================================================

Run R8 is the release chain of ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of the repository with an empty build folder, at 8 threads (4 for the IR ECO
and the own checks), on this machine. It ran in steps, which this record gives
plainly:

- The flow's layout (variant ``base``) was built by ``make signoff
  SIGNOFF_ARGS=--record`` of commit 0774f75, from 10:20 to 12:47 (147 minutes:
  15 minutes of tree stage, 94 minutes of detailed routing at 21.8 GB at the peak).
  That commit's ``signoff`` target had no release chain yet; its sign-off run was
  stopped as it began, and the checkout was brought to the commit of the chain.
  No input of the flow's stages differs between 0774f75 and the chain's commits
  (``git diff`` over the RTL, the constraints and every stage's settings and
  scripts is empty), and the stages' content stamps held, so nothing was rebuilt.
- The chain then ran the timing checks of sign-off on the flow's layout and the
  timing ECO. The ECO's second session stopped twice in detailed routing, and each
  time the route's retry was extended in ``flow/eco_route.tcl``, committed, and
  that session alone was run again with the recipe's own commands, its first
  session's database kept, since nothing that the first session reads had changed.
- From the timing ECO on, the chain ran as ``make -j2`` of its targets at commit
  @@COMMIT@@.

Figures below name the database that they come from: *flow* (variant ``base``, the
flow's routed layout), *base* (variant ``closed``, after the timing ECO: the base
database) and *ECO* (variant ``eco``, after the IR ECO: the ECO database).

The flow's layout
-----------------

The flow's layout already met every timing check of sign-off
(``signoff run signoff/addax_vwp.toml -D variant=base --only timing``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          33 of 33 items passed
   figures: period_ns=1.25 setup_slack_ns=0.01219 hold_slack_ns=0.007765 timed_endpoints=54105

Setup was +12.2 ps at SS (``u_pending/group_indices[13]`` to the enable of the
clock gate of ``u_reuse/gen_entry[13]``), hold +7.8 ps at FF in every mode
(``u_pending/record_valid[23]`` to the scan input of
``u_pending/gen_record[12].ended``), the worst clock slew 55.8 ps at TT, and the
worst pin slew 0.3166 ns at SS. Two figures missed: setup held 12.2 ps against the
15 ps margin, and the own skew script read 105.9 ps at SS and 69.1 ps at FF on the
extracted wires (limit 80 ps, margin 10 ps). The timing ECO is there for both.

@@REST@@
