# Hold ECO by Vt swaps on the top after its ECO, a flow variant of its own
# (results in eco_hold/). It reads the ECO's result and writes its own.

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

export FLOW_VARIANT = eco_hold
export HOLD_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
