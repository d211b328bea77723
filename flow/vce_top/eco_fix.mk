# Closure ECO on the routed top after its hold stage, a flow variant of its
# own (results in eco_fix/). It reads the hold stage's result and writes its
# own. Its sessions read the bank's views as sign-off does, without the
# slew-limited copies of the ECO.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = eco_fix
export FIX_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_hold
export FIX_DB ?= $(FIX_SOURCE)/6_final.odb
export FIX_SPEF ?= $(FIX_SOURCE)/6_final.spef

# Hold margin at FF, ps. Sign-off asks for 0; the final extraction of the
# stage's own route moves the edited nets by a little.
export FIX_HOLD_MARGIN = 1
# The delay cell: a small buffer of the slowest Vt, which the repairs of the
# flow may use too (the hold cells HB*xp67 are among the cells kept out).
export FIX_DELAY_CELL = BUFx2_ASAP7_75t_R
# repair_design's slew margin on the extracted wires, percent
export FIX_SLEW_MARGIN = 5
# The functional setup slack left on a path that takes a delay cell, ps
export SETUP_SLACK_MARGIN = 10
# A delay cell's delay at SS over its delay at FF, taken high: BUFx2 read
# 25.7 ps at SS and 13.5 ps at FF on the top's input paths (LVT)
export FIX_SS_FACTOR = 3
# The route of the changed nets alone restarted the router over the whole
# top (1,718 violations after its first pass for six new cells) and stopped
# on scan pins without an access point (DRT-1231) in both attempts on the
# clean-checkout top, as the ECO's incremental routes did. The stage
# therefore routes every net again on the guides, as the ECO does, where
# its edits left a net without its wire; otherwise the hold stage's route
# stands.
export FIX_FULL_ROUTE = 1
