# Clock tree settings

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair margins in ps
# Every scan input needs a few ps of hold, so a wide margin would put a buffer in front of most of them.
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 0
