# Timing ECO on the routed bank, a flow variant of its own

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = eco
export ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# The routed bank's own extraction uses the rules that sign-off uses, and
# ASAP7 has one set of them, so both corners read the same file.
export ECO_SLOW_SPEF ?= $(ECO_SOURCE)/6_final.spef
export ECO_FAST_SPEF ?= $(ECO_SOURCE)/6_final.spef

# Margins
# The Liberty slew limit is 320 ps, and the flow built the fill_mshr tree
# right up to it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
