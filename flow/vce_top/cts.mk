# Clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The top's last hold endpoints after the tree sat 11.5 ps short of a 10 ps
# margin, so the top repairs to 5 ps.
export HOLD_SLACK_MARGIN = 5

# The metrics report after the tree took seven minutes at the top, with
# nothing in it that the flow or sign-off reads.
export SKIP_REPORT_METRICS = 1

# The tree builder's own balancing chained up to 900 ps of delay cells behind
# nested clock gates and the banks' insertion delay, so it is off
# (-no_insertion_delay) and POST_CTS_TCL balances the tree instead: every
# sink within 60 ps below the latest one, in steps of one BUFx4 (26 ps at
# SS). The bank's own registers spread by 55 ps (its clock_skew figure).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export CLOCK_BALANCE_ROOT = clk
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEP = 26
export CLOCK_BALANCE_WINDOW = 60
export CLOCK_BALANCE_BANK_SPREAD = 55
export BANK_CLOCK_VIEW = $(BANK_VIEWS)/vce_bank_slow.lib
# The shift phase generator's flops act on the falling edge and only steer
# the shift clocks, so the balance leaves them where the tree put them.
export CLOCK_BALANCE_SKIP = u_clock_ctrl.u_shift_phase.*
