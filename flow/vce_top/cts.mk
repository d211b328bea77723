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
# (-no_insertion_delay) and POST_CTS_TCL balances the tree instead. The flat
# skew of 100 ps is shared between the top's leaves and a bank's own
# registers (about 30 ps), and a window of 60 ps left the flat skew at 115 ps
# and the west crossbar registers 88 ps behind the mean arrival that the
# port budgets count from (hold -10.5 ps at FF, run top_route_01). Every
# sink now lands within 30 ps below the latest one, in steps of one BUFx4f
# (about 20 ps at SS), and a bank is centred in the window by its own spread.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export CLOCK_BALANCE_ROOT = clk
export CLOCK_BALANCE_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_BALANCE_STEP = 20
export CLOCK_BALANCE_WINDOW = 30
export CLOCK_BALANCE_CLUSTER = 20
export CLOCK_BALANCE_BANK_SPREAD = 30
export BANK_CLOCK_VIEW = $(BANK_VIEWS)/vce_bank_slow.lib
# The shift phase generator's flops act on the falling edge and only steer
# the shift clocks, so the balance leaves them where the tree put them.
export CLOCK_BALANCE_SKIP = u_clock_ctrl.u_shift_phase.*
