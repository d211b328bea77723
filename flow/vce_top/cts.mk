# Clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# The metrics report after the tree took seven minutes at the top, with
# nothing in it that the flow or sign-off reads.
export SKIP_REPORT_METRICS = 1
