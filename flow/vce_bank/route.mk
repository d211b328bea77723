# Routing
# The tag and data SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# The rule manual's spacing at M1 line ends, before pin access
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/m1_line_ends.tcl

# V1 inside the cells' M1 pins: the router puts a V1 pad (M1 18 by 22 nm)
# only where its M1 lies within the pin's shape, at pin access and in every
# detailed route. A pad that stands out of a pin's side or end leaves a
# short edge on the merged M1, between a concave and a convex corner, that
# the line-end rule above does not take for a line end; in front of another
# edge it breaks the rule manual's spacing (section 3.12, M1-M3 design
# rules). The bank of commit 8b2c82b had 24 such gaps between polygons and
# 289 inside one (signoff/checks/edge_gaps.py); ORFS's gcd routed with
# both rules had none of either.
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1
