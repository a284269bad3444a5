# Clock tree settings

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair margins in ps
# Sign-off must keep 15 ps of setup and 5 ps of hold for the IR ECO (specification, Closure). Run R2 repaired with
# 25 ps and 10 ps and signed off with 23.0 ps of setup and 1.0 ps of hold at FF, so detailed routing and extraction
# cost up to 9 ps of hold against the flow's estimate. A hold margin of 18 ps covers the 5 ps and that loss with 4 ps
# to spare; the setup margin of 25 ps already left 23 ps.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 18

# Scan chain order by clock leaf, applied once the tree is built
export SCAN_ORDER_TCL = flow/scan_restitch.tcl
