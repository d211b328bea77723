# Clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
