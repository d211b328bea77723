# Floorplan
export PRE_FLOORPLAN_TCL = $(BANK_FLOW)/floorplan.tcl
export SCAN_ENABLE_NET = scan_en

# The width lets four banks stack in the top's outline, 1.5 times as tall as
# wide, with the west and east strips beside them.
export BANK_CORE_WIDTH = 149.04
export BANK_UTILIZATION = 54
export BANK_CELL_GROWTH = 0.15
# The height is the plan's measured outline at RTL freeze: 54% of the routed
# bank's cells, taps and macros, 249 rows
export BANK_CORE_HEIGHT = 67.23
export BANK_PIN_CHANNEL = 12.0

export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export IO_CONSTRAINTS = $(BANK_FLOW)/pins.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# Repair before placement sees no wires, and the unbuffered scan enable
# (some 2,400 pins) dominates it, so it is left to placement.
export REMOVE_ABC_BUFFERS = 1
