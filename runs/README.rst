Addax-VWP runs
==============

Each row is one recorded run. Slack is at the slow corner in ps, hold at the fast
corner after repair where the run has a clock tree. The record of each run gives the
tool's lines, the diagnosis and what followed. The file ``signoff.csv`` beside this
one is written by ``signoff run --record``, which later sign-off runs are compared with. It holds
run R22's figures of the base database, of the ECO database and of the ECO database at
850 MHz, with the bench figures of run F4.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells / die), um2
     - Record
   * - F1
     - 7490e48
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run F1: function checks
   * - M1
     - 8abfe25
     - protocol models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run M1: protocol models
   * - P1
     - 4382975
     - detailed placement, depth 32
     - -7.6
     - -299
     - not repaired
     - not routed
     - not routed
     - 6,629 / 25,718
     - Run P1: trial synthesis and placement
   * - C1
     - c396e9f
     - detailed placement, depth 32, CI
     - -20.5
     - -485
     - not repaired
     - not routed
     - not routed
     - 6,622 / 25,793
     - Run C1: CI with the scan and reset simulations
   * - R1
     - cecd8b5
     - global route, detailed route stopped
     - +25.1 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - not routed
     - not measured
     - Run R1: first clock tree and global route
   * - R2
     - dda6a35
     - GDS and the whole sign-off run
     - +23.0
     - 0
     - -1.5 (shift, FF)
     - 0
     - 0
     - 7,234 / 25,793
     - Run R2: first layout to GDS and the whole sign-off run
   * - R3
     - c2dca55
     - the whole sign-off run again, on the layout of R2
     - +23.0
     - 0
     - -1.5 (shift, FF)
     - 0
     - 0
     - 7,234 / 25,793
     - Run R2: first layout to GDS and the whole sign-off run
   * - R4
     - fd37656
     - timing ECO, detailed route stopped
     - +23.0 (before the ECO)
     - 0
     - +1.9 (func, before the ECO)
     - n/a
     - 964, not converging
     - not written
     - Run R4: first timing ECO on the routed database
   * - R5
     - 8d094de
     - clean checkout, stopped after the tree stage (18 ps hold margin)
     - +29.2 (flow)
     - 0
     - +17.9 (flow)
     - not routed
     - not routed
     - not measured
     - Runs R5 and R6: closure flow from a clean checkout
   * - R6
     - 1c12acf
     - clean checkout, GDS and the whole sign-off run
     - +7.1
     - 0
     - -0.36 (shift, FF)
     - 0
     - 0
     - 6,992 / 25,793
     - Runs R5 and R6: closure flow from a clean checkout
   * - R7
     - 05080b1
     - timing ECO on the layout of R6, 24 nets rerouted, the whole sign-off run
     - +7.1
     - 0
     - +1.3 (shift, FF)
     - 0
     - 0
     - 6,995 / 25,793
     - Run R7: timing ECO on the routed database of run R6
   * - T1
     - 05080b1
     - IR ECO and hand-off views on the layout of R2
     - +23.0 (sign-off, unchanged)
     - 0
     - +1.1 (func, FF)
     - n/a
     - 0
     - 7,234 / 25,793
     - Trial T1: IR ECO and hand-off views on the layout of run R2
   * - R8
     - 0774f75 (flow), d456c01 (IR ECO)
     - release run: clean checkout to GDS, the whole sign-off run of the base and the ECO database, views, own checks; the timing ECO stopped on 6 routing violations
     - +12.2
     - 0
     - +7.8 (every mode, FF)
     - 0
     - 0
     - 7,037 / 25,793
     - Run R8: release run, from a clean checkout to the signed base and ECO databases
   * - R9
     - d876df3 (flow), 961c0de (sign-off runs)
     - release run: clean checkout to GDS with the tree stage's skew balance, the whole sign-off run of the base and the ECO database, views, own checks
     - +22.0
     - 0
     - +8.5 (shift, FF)
     - 0
     - 0
     - 7,048 / 25,793
     - Run R9: release run with the tree stage's skew balance
   * - R10
     - 34fdd2d
     - release run without a stop: clean checkout to GDS, the whole sign-off run of the base and the ECO database, views, own checks, verdicts
     - +22.0
     - 0
     - +8.5 (shift, FF)
     - 0
     - 0
     - 7,048 / 25,793
     - Run R10: uninterrupted release run
   * - R12
     - 75eccea (flow), 0f837b9 and its successor (IR ECO)
     - release run of the 850 MHz flow: clean checkout to the base database and its sign-off (FAIL: clock slew at TT, two pins over the slew limit at SS; drop open) and own checks; the IR ECO stopped twice, and its third attempt failed its net comparison, so no ECO sign-off ran
     - +92.2 at 800 MHz, +18.2 at 850 MHz
     - 0
     - +6.6 (shift, FF)
     - 0
     - 0
     - 7,072 / 25,793
     - Run R12: release run of the 850 MHz flow, stopped at the IR ECO
   * - R13
     - eb9bda6
     - release run of the 850 MHz flow: clean checkout to the base database, the same as run R12's (sign-off FAIL: clock slew at TT, two pins over the slew limit at SS; drop open), and the IR ECO, whose database ends in SIGNOFF PASS at 800 MHz; at 850 MHz record failed (run without --record), power and ir open
     - +92.2 at 800 MHz
     - 0
     - +6.6 (shift, FF)
     - 0
     - 0
     - 7,072 / 25,793
     - Run R13: release run of the 850 MHz flow
   * - R14
     - 64dcc84
     - test_mode left free in the implementation constraints: stopped in the tree stage's skew balance
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - n/a
     - Runs R14 and R15: the test_mode port buffer, stopped before routing
   * - R15
     - a808da4
     - a buffer for each input that buffer_ports skips: stopped by hand in global routing
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - n/a
     - Runs R14 and R15: the test_mode port buffer, stopped before routing
   * - R16
     - 7e548b5
     - release run with the far register leaf buffers moved to their registers: base database SIGNOFF OPEN at 800 MHz on its drop alone (clock slew 39.5 ps, skew 56.7 ps); ECO database SIGNOFF PASS at 800 MHz (second run, the first failed rebuilt on a race with the views' copy) and with --release; at 850 MHz SIGNOFF OPEN (power and ir pending), FAIL with --release
     - +79.6 at 800 MHz, +5.6 at 850 MHz
     - 0
     - +9.2 (shift, FF)
     - 0
     - 0
     - 7,067 / 25,793
     - Run R16: release run with the leaf buffers brought to their registers
   * - R17
     - 2a0fd02
     - Vt swap on run R16's flow layout and the chain after it, stopped by a machine shutdown during the 850 MHz and --release runs: base database (variant vt) SIGNOFF OPEN at 800 MHz on its drop alone; ECO database SIGNOFF PASS at 800 MHz; 850 MHz verdicts lost
     - +98.8 at 800 MHz, +24.8 at 850 MHz
     - 0
     - +9.2 (shift, FF)
     - 0
     - 0
     - 7,067 / 25,793
     - Run R17: the Vt swap on run R16's flow layout, and the chain after it
   * - R18
     - 2a0fd02
     - release run with the Vt swap: base database (variant vt) SIGNOFF OPEN at 800 MHz on its drop alone; ECO database SIGNOFF PASS at 800 MHz and with --release; at 850 MHz SIGNOFF OPEN (power and ir pending), FAIL with --release; every own check passed
     - +98.6 at 800 MHz, +24.6 at 850 MHz
     - 0
     - +8.5 (shift, FF)
     - 0
     - 0
     - 7,067 / 25,793
     - Run R18: release run with the Vt swap
   * - R19
     - 8ee2ae2
     - release run of release 1.1.1: base database (variant vt) SIGNOFF OPEN at 800 MHz on its drop alone; ECO database SIGNOFF PASS at 800 MHz and at 850 MHz, each also with --release; every own check passed at both clocks; layout and figures equal to run R18's
     - +98.6 at 800 MHz, +24.6 at 850 MHz
     - 0
     - +8.5 (shift, FF)
     - 0
     - 0
     - 7,067 / 25,793
     - Run R19: release run of release 1.1.1
   * - M2
     - 7fd840a
     - protocol models with the state beat and the binding rule
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run M2: protocol models of release 1.2
   * - F2
     - 7fd840a
     - function checks of release 1.2 (consecutive draws share a wave)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run F2: function checks of release 1.2
   * - P2
     - 3553fd6
     - synthesis, outline and detailed placement of release 1.2
     - -13.0 at 850 MHz
     - -822
     - not repaired
     - not routed
     - not routed
     - 7,052 / 26,441
     - Run P2: synthesis and placement of release 1.2
   * - R20
     - fb3afd8
     - first layout of release 1.2 in the working build, sign-off chain without --record: every check passed but record and rebuilt (release 1.1.1's figures and views) and the base database's drop; clock skew 75.0 ps over the 70 ps margin
     - +101.4 at 800 MHz, +27.4 at 850 MHz
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 7,477 / 26,441
     - Run R20: first layout of release 1.2
   * - F3
     - 19100c3
     - function checks of the latency change (strict latency check, a draw start every cycle, two holds on the index link)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run F3: function checks of the latency change
   * - R21
     - 19100c3
     - layout of the latency change from synthesis in a clean clone; sign-off runs on commit e814de8 with its views, --record and --release
     - +99.3 at 800 MHz, +25.3 at 850 MHz
     - 0
     - +3.7 (FF, ``shift``)
     - 0
     - 0
     - 7,600 / 26,441
     - Run R21: layout of the latency change
   * - F4
     - 36e972b
     - function checks with the rate under the index link holds (RTL of 19100c3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run F4: function checks with the rate under the index link holds
   * - R22
     - 4255bf0
     - Vt swap with regular Vt swaps for hold, and the sign-off runs, over run R21's routed layout
     - +99.3 at 800 MHz, +25.3 at 850 MHz
     - 0
     - +8.2 (FF, every mode)
     - 0
     - 0
     - 7,600 / 26,441
     - Run R22: hold margin in shift
   * - F5
     - f985b7a
     - function checks with waves closed in groups that end no triangle (RTL of 19100c3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run F5: function checks with waves closed in groups that end no triangle
