# Routing
# The PUB SRAMs have no layout of their own; the banks' GDS comes from the
# bank's own flow.
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis: take the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/final_rc.tcl

# Repair after global routing
# Global routing read the fill broadcast's long parallel wires up to 51%
# faster than extraction (run top_route_01), so repair after it aims 35%
# under the slew limit while placement keeps 20%, and the pins still over
# their limits at global-route parasitics are listed before detailed routing.
export GRT_SLEW_MARGIN = 35
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_margin.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_check.tcl

# V1 inside the cells' M1 pins: the router puts a V1 pad (M1 18 by 22 nm)
# only where its M1 lies within the pin's shape, at pin access and in every
# detailed route. A pad that stands out of a pin's side or end leaves a
# short edge on the merged M1, between a concave and a convex corner, that
# the M1 line-end rule (flow/scripts/m1_line_ends.tcl, which
# route_margin.tcl sources) does not take for a line end; in front of
# another edge it breaks the rule manual's spacing (section 3.12, M1-M3
# design rules). The bank of commit 8b2c82b had 24 such gaps between polygons and
# 289 inside one (signoff/checks/edge_gaps.py); ORFS's gcd routed with
# both rules had none of either.
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1
