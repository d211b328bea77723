# Top tree balance, then the shared steps after the tree

# The balance reads propagated arrivals, so the constraints come first. The
# PUB SRAMs rejoin the tree afterwards on copies of their nearest leaf
# buffers, which by then carry the balanced latency.
set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]

source [file join [file dirname [info script]] .. scripts cts_post.tcl]
