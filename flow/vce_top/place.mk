# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60

# The placer's routability mode reads the banks' blocked layers as congestion
# and inflated the top's cells by 70%, which spread the PUB logic over the
# north band (setup -1,211 ps after the tree, run top_cts_01). Without it the
# logic stays beside the banks' east pins and global routing still converges.
export GPL_ROUTABILITY_DRIVEN = 0

# The top's own chains run between the scan retiming flops. Once global
# placement is done they are stitched by region round the bank column, and
# the scan enable tree is built (scan_enable.tcl). The fill broadcast gets
# its repeaters ahead of repair.
export SCAN_REGION_MACROS = vce_bank
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_enable.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/fill_repeaters.tcl

# Repair aims 20% under the slew limit. Without a margin it counted seven long
# nets into bank pins (fill data, crossbar outputs, pend_free) as repaired
# while the timer still found them up to 30 ps over the 320 ps limit.
export SLEW_MARGIN = 20
