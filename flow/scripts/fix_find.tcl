# Closure ECO, first session: hold misses of one sign-off mode on the routed top
#
# Lists every endpoint whose hold slack at FF in FIX_MODE is under
# FIX_HOLD_MARGIN, with the pins that drive each net of its worst path, from
# its start point on (an input port or a register's output), into
# FIX_MISSES: "endpoint slack pin pin ..." a line. With FIX_MISSES unset it
# only reports (the check after the route). With FIX_GUARD, the slack file
# of fix_slack.tcl, it fails where the worst setup slack fell under the
# lesser of its first figure and SETUP_SLACK_MARGIN (the guard on the
# edited database).
source [file join [file dirname [info script]] fix_session.tcl]

fix_summary found
if {[info exists ::env(FIX_GUARD)]} {
  set handle [open $::env(FIX_GUARD)]
  set first [gets $handle]
  close $handle
  if {[lindex $first 0] ne "__worst__" || ![string is double -strict [lindex $first 1]]} {
    error "fix: unread first line in $::env(FIX_GUARD): $first"
  }
  set floor [expr {min([lindex $first 1], $::env(SETUP_SLACK_MARGIN))}]
  set now [fix_worst max]
  if {$now < $floor} {
    error [format "fix guard: worst setup %.2f ps in %s at %s, under %.2f ps" $now $::mode $::corner $floor]
  }
  puts [format "FIX guard: worst setup %.2f ps in %s at %s, at least %.2f ps" $now $::mode $::corner $floor]
} elseif {[info exists ::env(FIX_MISSES)]} {
  set out [open $::env(FIX_MISSES) w]
  set count 0
  foreach path [fix_hold_misses] {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq ""} continue
      if {[get_property $pin is_port]} {
        if {[get_property $pin direction] eq "input"} {
          lappend drivers [get_full_name $pin]
        }
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    puts $out [concat [list [get_full_name [get_property $path endpoint]] [get_property $path slack]] $drivers]
    incr count
  }
  close $out
  puts "FIX $count hold misses of $::mode written to $::env(FIX_MISSES)"
}
