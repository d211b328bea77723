# Clock tree
# Port budgets follow the tree, so repair waits for POST_CTS_TCL, which reads
# the constraints again once the tree is built.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(BANK_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# The tree builder balances the clock-gated branches (the writeback buffer,
# the queues) against the free ones only coarsely, and the routed bank's
# registers spread by 52 ps at SS (323 to 375 ps). The flat budget of 100 ps
# is shared with the top's leaves, so the bank aims at about 30 ps: the
# balance after the tree delays early subtrees in steps of one BUFx4f
# (about 20 ps) until every register lies within 24 ps of the latest one on
# placement estimates.
export CLOCK_BALANCE_ROOT = clk
export CLOCK_BALANCE_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_BALANCE_STEP = 20
export CLOCK_BALANCE_WINDOW = 24
export CLOCK_BALANCE_CLUSTER = 20
