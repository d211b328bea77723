# Wire parasitics for estimation
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes 51 ohm/um for clock wires, but the tree is routed on M5
# and above, where M5 has 19 ohm/um. Estimate clock nets with M5 instead.
set_wire_rc -clock -layer M5
