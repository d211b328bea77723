# Clock tree
# Port budgets follow the tree, so repair waits for POST_CTS_TCL, which reads
# the constraints again once the tree is built.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
