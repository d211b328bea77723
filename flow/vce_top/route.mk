# Routing
# The PUB SRAMs have no layout of their own; the banks' GDS comes from the
# bank's own flow.
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis: take the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/final_rc.tcl
