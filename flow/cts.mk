# Clock tree settings

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair margins in ps
# Sign-off must keep 15 ps of setup and 5 ps of hold for the IR ECO (specification, Closure). Run R2 repaired with
# 25 ps and 10 ps and signed off with 23.0 ps of setup and 1.0 ps of hold at FF, so detailed routing and extraction
# cost up to 9 ps of hold against the flow's estimate, and 15 ps leaves about 6 ps. A scan step within one clock leaf
# has 15 to 20 ps of hold slack by itself at FF: run R5 repaired with 18 ps and buffered 4,760 endpoints at the tree
# stage, most of them such steps, so the margin stays at 15 ps. The setup margin of 25 ps left 23 ps in run R2, but
# 12.2 ps in run R8, whose worst paths end at the enables of the reuse unit's clock gates and lost 13 ps from global
# route (25.1 ps) to sign-off: 30 ps leaves 17 ps after such a loss.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 15

# Target skew of the tree stage's branch balance, in ps at SS on estimated wires
# The specification's limit is 80 ps and the margin for the IR ECO 10 ps. In run R8 the tree stage's estimate of the
# mean register arrival lay 21 ps above the extracted one; the target leaves 20 ps for such errors.
export CTS_SKEW_TARGET = 50

# Scan chain order by clock leaf, applied once the tree is built
export SCAN_ORDER_TCL = flow/scan_restitch.tcl
