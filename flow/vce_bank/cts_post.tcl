# Bank tree balance, then the shared steps after the tree

set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]

source [file join [file dirname [info script]] .. scripts cts_post.tcl]
