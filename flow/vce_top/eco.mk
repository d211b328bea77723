# Timing ECO on the routed top, a flow variant of its own

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = eco
export ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export ECO_SLOW_SPEF ?= $(ECO_SOURCE)/6_final.spef
export ECO_FAST_SPEF ?= $(ECO_SOURCE)/6_final.spef

# Margins
# Global routing counted the fill broadcast and the scan enable branches
# repaired at a 20% slew margin, and extraction found 206 pins over the
# 320 ps limit on them (run top_signoff_01).
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
