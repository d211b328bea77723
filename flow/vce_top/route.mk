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
