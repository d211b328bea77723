# Top tree balance, then the shared steps after the tree

# The balance reads propagated arrivals, so the constraints come first. The
# PUB SRAMs rejoin the tree afterwards on copies of their nearest leaf
# buffers, which by then carry the balanced latency.
set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]

# Hold delay cells
# Hold repair after the tree needed over 9,670 buffers, past the resizer's
# limit, so the kit's hold delay cells, which the platform bars with every
# xp cell, are freed for it here. Synthesis and placement still go without
# them: with them, synthesis used them as buffers and placement diverged.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]

# Hold repair stops with an error at the resizer's buffer limit. After the
# tree it reached 9,670 buffers with the last few endpoints stuck 11.5 ps
# short, so a stop there is reported and the stage goes on with the repairs
# made; global routing repairs again.
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
  if {[catch {orfs_repair_timing_helper {*}$args} message]} {
    puts "Repair after the tree stopped: $message"
  }
}

source [file join [file dirname [info script]] .. scripts cts_post.tcl]
