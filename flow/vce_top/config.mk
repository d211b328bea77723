# vce_top in ORFS, platform asap7

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT)/flow/vce_top
FAKERAM_VIEWS := $(FLOW_HOME)/platforms/asap7
BANK_VIEWS ?= $(PROJECT)/build/vce_bank/results/asap7/vce_bank/eco

export PLATFORM = asap7
export DESIGN_NAME = vce_top
export DESIGN_NICKNAME = vce_top

# Design
# The banks are hardened: the views of the bank stand in for vce_bank, whose
# own file is left out (slang would give the blackbox its local parameters).
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT)/designs/vce_top.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(filter-out rtl/vce_bank.sv,$(TOP_RTL)))
export SDC_FILE = $(PROJECT)/constraints/vce_top_func.sdc
export VCE_SDC = $(SDC_FILE)
export VCE_SCAN_FREE = 1
# The AXI registers are timed on clk in the flow (see the functional constraints).
export VCE_AXI_ON_CLK = 1

PUB_LIB = $(FAKERAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(FAKERAM_VIEWS)/lef/fakeregfile_128x64.lef $(BANK_VIEWS)/vce_bank.lef
# Synthesis reads the bank's RTL files for their modules, so the tag SRAM,
# which only the bank holds, needs its view there too.
export ADDITIONAL_LIBS = $(PUB_LIB) $(BANK_VIEWS)/vce_bank_slow.lib $(FAKERAM_VIEWS)/lib/NLDM/fakeregfile_32x46.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PUB_LIB) $(BANK_VIEWS)/vce_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PUB_LIB) $(BANK_VIEWS)/vce_bank_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PUB_LIB) $(BANK_VIEWS)/vce_bank_typ.lib

# Layers
# Signals stay on M1 to M7. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/scripts/set_rc.tcl

include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
