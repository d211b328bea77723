# The rule manual's spacing at M1 line ends, before pin access
source [file join [file dirname [file normalize [info script]]] .. scripts m1_line_ends.tcl]
# Slew margin of the repair after global routing
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
