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

# Edits ahead of the repairs
export ECO_EDIT_TCL = $(TOP_FLOW)/eco_grid.tcl $(TOP_FLOW)/eco_clock.tcl

# Slew at the bank inputs
# The bank's views hold each data input to the cells' limit of 320 ps
# (scripts/view_tables.py), and the bank's delays from a pin grow with its
# slew, so the ECO reads copies of them that hold each data input under
# 100 ps (made by the make recipe).
ECO_BANK_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco/bank_views
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PUB_LIB) $(ECO_BANK_VIEWS)/vce_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PUB_LIB) $(ECO_BANK_VIEWS)/vce_bank_fast.lib
