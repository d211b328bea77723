# Closure ECO, second session: the functional setup slack through each pin
# that drives a net of a hold miss of the other mode
#
# Reads FIX_MISSES (fix_find.tcl) and writes FIX_SLACKS: "pin slack" a line,
# the worst setup slack at FIX_CORNER of every path through the pin in
# FIX_MODE, after a first line "__worst__ slack" with the worst of all.
source [file join [file dirname [info script]] fix_session.tcl]

fix_summary before
set out [open $::env(FIX_SLACKS) w]
puts $out [list __worst__ [fix_worst max]]
set done [dict create]
foreach miss [fix_read_misses] {
  foreach name [lrange $miss 2 end] {
    if {[dict exists $done $name]} continue
    dict set done $name 1
    puts $out [list $name [fix_setup_through $name]]
  }
}
close $out
puts "FIX setup slack in $::mode through [dict size $done] pins written to $::env(FIX_SLACKS)"
