# vce_bank in ORFS, platform asap7

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW := $(PROJECT)/flow/vce_bank
FAKERAM_VIEWS := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = vce_bank
export DESIGN_NICKNAME = vce_bank

# Design
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT)/designs/vce_bank.json'))['files']))"))
export SDC_FILE = $(PROJECT)/constraints/vce_bank_func.sdc
export VCE_SDC = $(SDC_FILE)
export VCE_SCAN_FREE = 1

MACRO_LIBS = $(FAKERAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(FAKERAM_VIEWS)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(FAKERAM_VIEWS)/lef/fakeregfile_128x64.lef $(FAKERAM_VIEWS)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
# Synthesis maps at SS. Placement and repair see SS and FF together, and the
# SRAMs' one typical view stands in at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/scripts/set_rc.tcl

include $(BANK_FLOW)/synth.mk
include $(BANK_FLOW)/floorplan.mk
include $(BANK_FLOW)/place.mk
include $(BANK_FLOW)/cts.mk
include $(BANK_FLOW)/route.mk
