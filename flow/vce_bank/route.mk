# Routing
# The tag and data SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# The rule manual's spacing at M1 line ends, before pin access
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/m1_line_ends.tcl
