# Clock tree settings

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair margins in ps
# Detailed routing cost about 23 ps of setup against global routing on a trial route of this floorplan, and sign-off
# read 4 to 9 ps less hold at the fast corner than the flow did after it, so both margins cover that much.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10
