# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62

# Scan chains are stitched by location once the cells have a first place,
# with their ports toward the middle of the east edge.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_PORT_EDGE = right
