# Hold trim on the routed top after its closure ECO, a flow variant of its
# own (results in eco_trim/). It reads the closure ECO's result and writes
# its own, with Vt swaps only, so that every wire stays. Its sessions are
# those of the closure ECO (fix_session.tcl): the sign-off constraints, one
# mode and one corner a session, the bank's views as sign-off reads them.

include $(dir $(lastword $(MAKEFILE_LIST)))eco_fix.mk

export FLOW_VARIANT = eco_trim
export FIX_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_fix
export TRIM_SOURCE_DB = $(FIX_SOURCE)/6_1_fill.odb
