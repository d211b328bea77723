# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl

# Synthesis names the scan enable net after one of its loads, so it is found
# by the drain status clock gate's test enable, which it drives, and renamed.
export SCAN_ENABLE_PIN = u_status_gate.u_icg/SE
export SCAN_ENABLE_NET = scan_enable

# The phase generator and the scan enable retiming flop make or steer the
# shift clocks, so they stay plain flops off the chains.
export SCAN_SKIP_INSTANCES = u_clock_ctrl.u_shift_phase.* u_scan_retime.scan_en_retimed*

# West strip: lanes, hash, crossbar and its output registers. East strip:
# the PUB macros in pairs at its south and north ends with their logic, the
# fill broadcast, the writeback chain, the miss arbiter and the clock
# control. At 35 um the east
# strip overflowed global routing at the upper banks' east edges (over 20,000
# congested cells in x 140 to 200 um, y 160 to 240 um, run top_cts_01), so it
# is 55 um.
export TOP_WEST_STRIP = 15.0
export TOP_EAST_STRIP = 55.0
export TOP_ASPECT = 1.5

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_vias.tcl
export REMOVE_ABC_BUFFERS = 1
