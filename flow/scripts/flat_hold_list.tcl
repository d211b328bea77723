# Flat hold misses of the top's registers, in sta on both levels' netlists
# and one joined SPEF (scripts/flat_hold_targets.py runs it once a mode at
# FF)
#
# Prints every endpoint of a top-level register (not one inside a bank)
# whose flat hold slack is under FLAT_HOLD_MARGIN, one line each, and the
# count of bank endpoints under it, which the top cannot mend.
source [file join [file dirname [info script]] .. .. signoff checks session.tcl]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set margin $::env(FLAT_HOLD_MARGIN)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$margin - 1e-6}]]
set top 0
set inside 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[string first / [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]] >= 0} {
    incr inside
    continue
  }
  puts [format "FLATHOLD miss %s %.4f" $endpoint [get_property $path slack]]
  incr top
}
puts [format "FLATHOLD worst %.4f top %d inside %d" [sta::worst_slack -min] $top $inside]
puts "FLATHOLD done"
